# Staging partition, functional mode

set clk_period 1176

# Scan and test logic are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Shared constraints
source constraints/esp_stage_shared.sdc
