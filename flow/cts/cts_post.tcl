set block [ord::get_db_block]

# register leaves
# A leaf is a net that a tree buffer drives and that reaches register clock pins. The walk stops at clock gates
# (ICG), so an SRAM never lands on a gated branch, and a net that feeds only gates is no leaf.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin is_clock]} { set has_register 1 }
      }
    }
    if {$has_register && $net ne $root} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# srams back on the register tree
# Each SRAM gets a buffer of its own, a twin of the nearest leaf buffer and fed from the same net, so that it is
# clocked with the registers around it. Hung on the leaf itself, its 25 fF pin slowed the leaf's edges past the
# slew limit.
set leaves_of {}
set buffers_of {}
foreach entry $::mcr_sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[dict exists $buffers_of $inst_name]} {
    $iterm connect [dict get $buffers_of $inst_name]
    continue
  }
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_nets [$block findNet $root_name]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root_name] {
    set box [[net_driver $leaf] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for $inst_name/$pin_name"
  }
  set twin [net_driver $best]
  set feed ""
  foreach input [$twin getITerms] {
    if {[$input isInputSignal]} { set feed [$input getNet] }
  }
  set suffix [string map {. _ / _ [ _ ] _} $inst_name]
  set buffer [odb::dbInst_create $block [$twin getMaster] clkbuf_sram_$suffix]
  set net [odb::dbNet_create $block clknet_sram_$suffix]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} { $buffer_pin connect $feed }
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
  }
  set macro_box [[$block findInst $inst_name] getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x + $step : $pin_x - $step - [[$twin getMaster] getWidth]}]
  $buffer setLocation $x [expr {$pin_y - $pin_y % [[$twin getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set buffers_of $inst_name $net
  puts "$inst_name/$pin_name on [$buffer getName], fed like [$twin getName]"
}
global_connect
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(MCR_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# scan_en tree
# Every mode holds scan_en by case analysis, which hides the nets of its buffer tree from each repair of slew. The
# tree is repaired here with the port free and a margin for the routed wire, then kept from later repairs. Repaired
# ahead of the timing repair, it was over the slew limit again when the stage ended.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
set_case_analysis 0 [get_ports scan_en]

set queue [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
puts "scan_en tree: $kept buffers and inverters kept"

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
