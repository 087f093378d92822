# Staging partition, memory BIST at speed

set clk_period 1176

# BIST runs through the collars with scan and test logic off; the TAP starts it, not a port of ours.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/esp_stage_shared.sdc
