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

# scan_en tree
# The clock tree stage keeps the scan_en tree's nets from later repairs, and the scan hold pass pads the SE pins by
# the placement's estimate of the wires. At the top the routed wires then left an SE pin short of the margin
# (u_crossbar.out_data[1014]/SE at 11.2 ps in r23), which the repair could not pad and which stopped it there
# (RSZ-0064), and flat timing read that pin 7.7 ps short at FF in scan_capture. Where MCR_ECO_SCAN_EN_NETS is 1,
# the repair may buffer on the tree's nets; the tree's own cells stay kept. The scan mode loaded here times
# scan_en free, so each such buffer is held to that mode's setup as well.
if {[info exists ::env(MCR_ECO_SCAN_EN_NETS)] && $::env(MCR_ECO_SCAN_EN_NETS)} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm scan_en] getNet]]
  set released 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  puts "scan_en tree: $released nets open to the routed repair"
}

# repair on extracted wires
# Each round extracts again and keeps only what gained, so a round that routes badly is taken back. The repair
# prints the routed slack before its first round (RCX-0910).
remove_fillers

# registers behind the input ports
# Where MCR_PORT_HOLD_MARGIN is set (no level sets it now), each register data pin that an input port reaches and
# whose routed hold is under it is padded before the repair: on each input pin of its driver that is under the
# margin, or else on the data pin itself, one buffer for each 10 ps short and at most three, as far as the setup
# through that pin keeps MCR_PORT_SETUP_FLOOR at 30 ps a buffer. An egress data register takes both senses of its
# port's ready on different inputs of its driver, and the one that sets its setup is then left alone. The repair
# then routes the buffers with its own changes.
proc pad_port_pin {pin} {
  set hold [get_property $pin slack_min]
  if {$hold >= $::env(MCR_PORT_HOLD_MARGIN)} { return 0 }
  set setup [get_property $pin slack_max]
  set count [expr {min(3, int(ceil(($::env(MCR_PORT_HOLD_MARGIN) - $hold) / 10.0)), \
    int(floor(($setup - $::env(MCR_PORT_SETUP_FLOOR)) / 30.0)))}]
  if {$count < 1} { return 0 }
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name port_hold_$::port_buffers \
      -net_name port_hold_net_$::port_buffers
    incr ::port_buffers
  }
  puts [format "port hold: %s hold %.1f ps, setup %.1f ps, %d buffers" [get_full_name $pin] $hold $setup $count]
  return 1
}
if {[info exists ::env(MCR_PORT_HOLD_MARGIN)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set ports [get_ports -quiet [lsearch -all -inline -not -regexp \
    [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_en|rst_n|trst_n|test_mode)$}]]
  set ::port_buffers 0
  set port_pins 0
  set endpoints {}
  foreach pin [get_fanout -from $ports -endpoints_only] {
    if {[get_property $pin direction] ne "input" || ![regexp {/D$} [get_full_name $pin]]} continue
    if {[get_property $pin slack_min] >= $::env(MCR_PORT_HOLD_MARGIN)} continue
    lappend endpoints $pin
  }
  foreach pin $endpoints {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inputs {}
    if {[llength $driver] == 1} {
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    set padded 0
    foreach input $inputs { incr padded [pad_port_pin $input] }
    if {!$padded} { incr padded [pad_port_pin $pin] }
    if {$padded} { incr port_pins }
  }
  puts "port hold buffers: $::port_buffers at $port_pins endpoints"
  detailed_placement
}

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $drc_report
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $drc_report]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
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
