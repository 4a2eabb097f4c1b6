# no overflow
# The incremental routes after the repairs get a few passes only, and the congestion report of a clean route can
# keep the markers of an earlier one. The design is routed again whole, and the overflow is read from the total
# of that route's congestion table.
with_output_to_variable route_log {
  global_route -congestion_iterations 100 -verbose
}
puts $route_log
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} { set overflow $total }
}
if {$overflow eq ""} {
  error "global route printed no congestion table"
}
puts "gcell edges over capacity: $overflow"
if {$overflow > 0} {
  error "global route left $overflow gcell edges over capacity"
}
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# routed layout for the open tools
write_def $::env(RESULTS_DIR)/5_1_grt.def

# timing after global route
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 > $::env(REPORTS_DIR)/5_1_grt_timing_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
