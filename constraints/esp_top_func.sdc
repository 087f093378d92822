# Top level, functional mode

set clk_period 1176

# Scan and test logic are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Shared constraints
source constraints/esp_top_shared.sdc

# scan_out carries a chain's tail only in shift, where the tester strobes it. Here scan_en is 0 and
# nothing samples it. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# The scan_in ports and each partition's closing lockup latch feed only the next partition's scan
# input, which reaches nothing but SI pins of scan flops whose SE is scan_en (make scan-in-proof checks
# this on the partition's final layout). scan_en is 0 here, so those paths carry no data. Hold stays
# checked. Timed flat, the partition's pin lies inside the path rather than at its end.
if {[llength [get_cells -quiet u_stage0/*]]} {
    set_false_path -setup -through [get_pins {u_stage*/scan_in[*]}]
} else {
    set_false_path -setup -to [get_pins {u_stage*/scan_in[*]}]
}

# The return lanes come back through all four partitions, more than a period, and reach only SI pins
# of the top's own segments, whose SE is scan_en (make scan-return-proof checks this on the top's final
# layout), so at scan_en = 0 they carry no data either. Hold stays checked.
set_false_path -setup -through [get_pins {u_stage0/scan_ret_out[*]}]
