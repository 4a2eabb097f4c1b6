# extracted parasitics at every corner
# The flow reads its SPEF once, which leaves the fast corner on estimates for part of the nets.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 > $::env(REPORTS_DIR)/6_final_timing_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# clock
set ::clock_report_file $::env(REPORTS_DIR)/6_final_clock.rpt
source $::env(MCR_CLOCK_REPORT)
report_clock_skew >> $::clock_report_file

# wiring
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.log
report_design_area
