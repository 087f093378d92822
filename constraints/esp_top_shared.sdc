# Top level, all modes (ps, fF)

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock, asynchronous to clk
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# The TAP and the BIST controller meet only through synchronizers. Each direction gets one clk period
# as a bound, and hold is not checked across.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories have only a typical view, so they take 10% where cells take 5%. The partitions'
# memories are loaded only when the whole block is timed flat.
foreach memory {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

# Drivers and loads. Timing views are written without drivers, because the model would count them
# into every arc.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 150 [all_outputs]

# Budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget {outside time inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $time $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $time $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Index stream
budget $outside 530 [get_ports -filter "direction == input" s_axis_*] [get_ports -filter "direction == output" s_axis_*]

# Memory fabric
budget $outside 640 [get_ports -filter "direction == input" m_axi_*] [get_ports -filter "direction == output" m_axi_*]

# Pooling lanes
budget $outside 470 [get_ports -filter "direction == input" pool*] [get_ports -filter "direction == output" pool*]

# Scan chains and controls keep 4,000 ps outside the block on the way in and 3,000 ps on the way out
# in shift, and 400 ps each way at speed. A chain's tail leaves the top segment's closing lockup
# latch half a period after the edge, so the outside keeps less of the period on the way out.
set scan_delay [expr {$clk_period > 5000 ? 4000 : 400}]
set scan_out_delay [expr {$clk_period > 5000 ? 3000 : 400}]
budget $outside $scan_delay [get_ports {scan_in* scan_en test_mode}] {}
budget $outside $scan_out_delay {} [get_ports scan_out*]

# TAP on tck
set tap [at_mean_arrival tck]
budget $tap 4000 [get_ports {tms tdi}] [get_ports tdo]

# Resets. rst_n falls asynchronously into its synchronizer and onto every valid and ready port, and
# trst_n clears the TAP and the counter snapshot's acknowledge at once. Each gets one bound from an
# input delay of 0 and no hold check. The bound on rst_n also counts the ports' output delays, so the
# forcing gets a whole period inside the block.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$tap 0 [get_ports trst_n]
set_max_delay [expr {1176 + 640}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
