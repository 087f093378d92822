# Top level, scan shift

set clk_period 10000

# Chains shift with the test logic on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shared constraints
source constraints/esp_top_shared.sdc
