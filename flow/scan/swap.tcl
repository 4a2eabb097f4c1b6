source $::env(MCR_FLOW)/scan/clock_branch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_clock [expr {[info exists ::env(SCAN_CLOCK)] ? $::env(SCAN_CLOCK) : "clk"}]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan: no scan_en port net"
}
set scan_en [$scan_en_port getNet]

# candidates
# The stock scan_replace crashes on this platform, so the swap is done here in odb. Every
# DFFHQN drive has an SDFH twin of the same drive and threshold. DFFHQx4 has none of the same
# polarity and synthesis bars it, so one here stops the flow.
set swaps {}
set skipped_clock 0
set skipped_name 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx4_* $master]} {
    error "scan: [$inst getName] is $master, which has no scan twin of the same polarity"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [lindex [scan_clock_branch $clock_net] 0] ne $scan_clock} {
    incr skipped_clock
    continue
  }
  set name [$inst getName]
  set hit 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set hit 1
    }
  }
  if {$hit} {
    incr skipped_name
    continue
  }
  lappend swaps $inst "SDFHx${drive}_ASAP7_75t_$flavour"
}

# pin maps
# Every signal pin of the old master must be on the new one with the same direction.
set checked {}
foreach {inst target} $swaps {
  set old [$inst getMaster]
  if {[dict exists $checked "[$old getName] $target"]} {
    continue
  }
  set new [$db findMaster $target]
  if {$new eq "NULL"} {
    error "scan: master $target is not loaded"
  }
  foreach mterm [$old getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [$twin getIoType] ne [$mterm getIoType]} {
      error "scan: $target has no [$mterm getIoType] pin [$mterm getName] of [$old getName]"
    }
  }
  foreach pin {SE SI} {
    if {[$new findMTerm $pin] eq "NULL"} {
      error "scan: $target has no $pin"
    }
  }
  dict set checked "[$old getName] $target" 1
}

# swap
# swapMaster refuses masters with other pin counts, so each flop is made anew under its own
# name and its nets are joined pin by pin. SI loops back to the flop's own QN until the
# stitch, so that no temporary net pulls on global placement.
set count 0
foreach {inst target} $swaps {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $target] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {![dict exists $nets QN]} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_flop findITerm QN] connect $output
    dict set nets QN $output
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr count
}

puts "scan: $count flops swapped to SDFH, $skipped_clock left on other clocks, $skipped_name excluded by name"
