# placed layout for the sign-off command and the open tools
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# placed timing
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
