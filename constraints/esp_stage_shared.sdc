# Staging partition, all modes (ps, fF)

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories have only a typical view, so they take 10% where cells take 5%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Drivers and loads. Timing views are written without drivers, because the model would count them
# into every arc and the top's own drivers would be counted twice.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]
set_max_transition 150 [all_outputs]

# Each input must present a buffer at its pin rather than a wire across the partition, because the
# channels between partitions are too narrow for cells.
set_max_capacitance 5 [all_inputs -no_clocks]

# Budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets from the top floorplan. A path from the west region to partition 3 crosses three
# feedthroughs in one cycle, and its segments add up to exactly the period less the setup
# uncertainty, so no margin is counted twice.
set available [expr {$clk_period - 35}]
set top_launch 250
set feedthrough 160
set channel 20
set own_reach 351
set fill_launch 500
set hop [expr {$feedthrough + $channel}]

# Lane port lists
proc lane {lane args} {
    set ports {}
    foreach {bus width} $args {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            set ports [concat $ports [get_ports "$bus\[$bit\]"]]
        }
    }
    return $ports
}

proc arrive {outside time ports} {
    set_input_delay {*}$outside -max $time $ports
}

# Output budgets are also kept by port, because the flow moves them once the wires are known.
proc budget_out {outside value ports} {
    set_output_delay {*}$outside -max $value $ports
    foreach port $ports { dict set ::output_budgets [get_full_name $port] $value }
}

# Outputs by latest pin arrival
proc leave {outside time ports} {
    budget_out $outside [expr {$::available - $time}] $ports
}

# Fill chain, registered per partition
arrive $outside [expr {$fill_launch + $channel}] [get_ports -filter "direction == input" fill_in_*]
leave $outside $fill_launch [get_ports -filter "direction == output" fill_out_*]

# Eastward lanes and credits
for {set j 0} {$j < 4} {incr j} {
    arrive $outside [expr {$top_launch + (3 - $j) * $hop}] \
        [concat [lane $j idx_in_valid 1 idx_in_row 32 idx_in_set0 7 idx_in_set1 7 idx_in_clear 1] \
            [lane $j pf_out_credit 1]]
}
for {set j 0} {$j < 3} {incr j} {
    leave $outside [expr {$top_launch + (2 - $j) * $hop + $feedthrough}] \
        [concat [lane $j idx_out_valid 1 idx_out_row 32 idx_out_set0 7 idx_out_set1 7 idx_out_clear 1] \
            [lane $j pf_in_credit 1]]
}

# Westward lanes and status
for {set j 0} {$j < 4} {incr j} {
    leave $outside [expr {$own_reach + $j * $hop}] \
        [concat [lane $j pf_out_valid 1 pf_out_row 32 pf_out_slot 7] [lane $j idx_in_credit 1] \
            [lane $j bist_out_done 1 bist_out_pass 7] \
            [lane $j stat_out_idle 1 stat_out_drop_fill 8 stat_out_drop_retire 8]]
}
for {set j 0} {$j < 3} {incr j} {
    arrive $outside [expr {$own_reach + $j * $hop + $channel}] \
        [concat [lane $j pf_in_valid 1 pf_in_row 32 pf_in_slot 7] [lane $j idx_out_credit 1] \
            [lane $j bist_in_done 1 bist_in_pass 7] \
            [lane $j stat_in_idle 1 stat_in_drop_fill 8 stat_in_drop_retire 8]]
}

# The BIST command runs on the same wires through every partition. Its input takes the latest
# arrival (partition 3), and its output only bounds the feedthrough.
set bist_arrival [expr {$top_launch + 3 * $hop}]
arrive $outside $bist_arrival [get_ports {bist_in_run bist_in_step bist_in_elem[*]}]
leave $outside [expr {$bist_arrival + $feedthrough}] [get_ports {bist_out_run bist_out_step bist_out_elem[*]}]

# Pooling lane
arrive $outside 300 [get_ports -filter "direction == input" pool_*]

# The top forms pool_data_ready from its port through one gate, so it arrives after the port
# budget (470 ps) plus 299 ps along the south band, as measured on the placed top in run P5.
arrive $outside 770 [get_ports pool_data_ready]
budget_out $outside 300 [get_ports -filter "direction == output" pool_*]

# Reset, straps and test controls
arrive $outside 450 [get_ports rst_n]
arrive $outside 250 [get_ports {stage_id[*] scan_en test_mode}]

# Scan ports carry data only in shift, with 4,000 ps outside the partition each way. At speed only the
# last lockup latch to scan_out and the return feedthroughs are timed, with 400 ps each way.
set scan_delay [expr {$clk_period > 5000 ? 4000 : 400}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[*] scan_ret_in[*]}]
budget_out $outside $scan_delay [get_ports {scan_out[*] scan_ret_out[*]}]

# Minimum delays for hold
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# The reset falls asynchronously and forces the partition's valid and ready outputs low at once.
# Those paths get a plain bound and no hold check, while the release is timed as data above. The
# bound also counts the reset's input delay and each output's external delay, so a period on top of
# them leaves the forcing gates 500 ps or more inside the partition.
set_max_delay [expr {$clk_period + 600}] -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs]
set_false_path -hold -from [get_ports rst_n] -to [all_outputs]
