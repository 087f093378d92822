# Staging partition, at-speed capture

set clk_period 1176

# Capture pulses take functional data (scan_en low) with the test logic on (test_mode high).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shared constraints
source constraints/esp_stage_shared.sdc
