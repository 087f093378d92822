# Staging partition, at-speed capture

set clk_period 1176

# The capture pulses run with the test logic on and the chains in functional order.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/esp_stage_shared.sdc
