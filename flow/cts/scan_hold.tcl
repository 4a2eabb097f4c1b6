source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# scan beside the at-speed modes
# Hold is repaired with the flow's scan mode and its at-speed constraints loaded as two modes, each at both
# corners, so that no hold buffer takes at-speed setup. Repaired in a scan mode alone, where setup has 10 ns,
# the pass padded the egress_ready paths that the at-speed repair had left short of the margin, and at-speed
# setup fell by 47 ps. The scan mode leaves scan_en free, so the timer keeps the shift arcs of the scan flops,
# whose hold on D is longer than in capture, and the clock gates pass the clock. It clocks every register, the
# reset bypass included, and keeps the chain hold checks.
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
estimate_parasitics -placement
proc at_speed_setup {} {
  set worst [sta::worst_slack -max -scene flow_WC]
  set total [sta::total_negative_slack -max -scene flow_WC]
  return [list $worst $total]
}
lassign [at_speed_setup] before before_total
foreach scene $scenes {
  puts [format "%s before: setup %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}

# hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# scan enable pins that the repair leaves short
# The clock tree stage keeps the scan_en tree's nets from later repairs, so the repair cannot pad a scan enable
# whose hold is short. Such a pin gets buffers of its own, up to three, until it meets the margin, and the new
# net is kept as well.
set block [ord::get_db_block]
set enable_buffers 0
foreach pin [get_pins */SE] {
  for {set round 0} {$round < 3 && [get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
    set tree_net [[sta::sta_to_db_pin $pin] getNet]
    $tree_net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_enable_hold_$enable_buffers \
      -net_name scan_enable_hold_net_$enable_buffers
    $tree_net setDoNotTouch 1
    [[sta::sta_to_db_pin $pin] getNet] setDoNotTouch 1
    incr enable_buffers
    estimate_parasitics -placement
  }
}
puts "scan enable hold buffers: $enable_buffers"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
foreach scene $scenes {
  puts [format "%s after: setup %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}

# at-speed setup must not fall
lassign [at_speed_setup] after after_total
puts [format "at-speed setup before the pass: worst %.1f ps, tns %.1f ps" $before $before_total]
puts [format "at-speed setup after the pass: worst %.1f ps, tns %.1f ps" $after $after_total]
if {$after < min($before, 0.0) - 1.0 || $after_total < $before_total - 1.0} {
  error "the scan hold pass made at-speed setup worse"
}
write_db $::env(RESULTS_DIR)/4_2_scan_hold.odb
