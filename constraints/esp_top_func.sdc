# Top level, functional mode

set clk_period 1176

# Scan and test logic are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/esp_top_shared.sdc

# scan_out carries a chain's tail only in shift, where the tester strobes it. Here scan_en is 0 and
# nothing samples it, and the tail runs from the last partition's lockup latch back through all four
# partitions, more than a period. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]
