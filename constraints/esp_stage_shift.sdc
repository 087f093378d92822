# Staging partition, scan shift at 100 MHz

set clk_period 10000

# Chains shift with the test logic on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/esp_stage_shared.sdc
