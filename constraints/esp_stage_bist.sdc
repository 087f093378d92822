# Staging partition, memory BIST

set clk_period 1176

# BIST runs through the collars with scan and test logic off. The TAP at the top starts it, so no
# port of the partition selects the mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Shared constraints
source constraints/esp_stage_shared.sdc
