# Final timing, both corners

# Session on the built tree
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}
align_output_budgets

# Stage reports
set reports $::env(RESULTS)/final
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_tns -min >> $reports.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.txt
report_clock_skew > $reports.skew.txt
report_design_area > $reports.area.txt
