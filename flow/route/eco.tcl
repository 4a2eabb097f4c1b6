source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# modes
# The at-speed constraints and the scan mode are loaded side by side at both corners, as in the scan hold pass,
# so that the repair of one never takes the slack of the other.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) scan
read_sdc -mode scan $::env(MCR_CONSTRAINTS)
unset ::env(SIGNOFF_MODE)
read_sdc -mode flow $::env(MCR_CONSTRAINTS)
set scenes {}
foreach mode {flow scan} {
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(${corner}_LIB_FILES)
    lappend scenes ${mode}_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc report_scenes {label} {
  foreach scene $::scenes {
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $scene $label [sta::worst_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
}

# repair on extracted wires
# Each round extracts again and keeps only what gained, so a round that routes badly is taken back. The repair
# prints the routed slack before its first round (RCX-0910).
remove_fillers
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $drc_report
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $drc_report]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_scenes after

# zero router violations
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "router violations after the repair: $violations"
if {$violations > 0} {
  error "the repair left $violations router violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
