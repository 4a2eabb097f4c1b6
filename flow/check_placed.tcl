source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set faults {}

# constraints
# Every name in the SDC must match an object. The warnings of the read are taken as faults.
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend faults "sdc: [string trim $line]"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "timing: [string trim $line]"
  }
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name: outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name: origin off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name: orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply: [$net getName] grid: $message"
    }
  }
}

# verdict
set verdict $::env(REPORTS_DIR)/3_3_check_placed.txt
set stream [open $verdict w]
foreach fault $faults {
  puts $stream $fault
  puts "FAULT $fault"
}
puts $stream [expr {[llength $faults] == 0 ? "PASS" : "FAIL [llength $faults] faults"}]
close $stream
puts "check_placed: [llength $faults] faults"
