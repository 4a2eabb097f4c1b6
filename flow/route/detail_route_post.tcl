# zero router violations
# The router writes what it could not mend to its report, one marker a violation, and the stage stops on any.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "router violations: $violations"
if {$violations > 0} {
  error "detailed route left $violations violations, see $drc_report"
}

# routed layout for the open tools
write_def $::env(RESULTS_DIR)/5_2_route.def
