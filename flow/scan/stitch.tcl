source $::env(MCR_FLOW)/scan/clock_branch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# scan flops by clock branch
set branches [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set branch [[lindex [scan_clock_branch [[$inst findITerm CLK] getNet]] 1] getName]
  dict lappend branches $branch [list $inst $x $y]
  incr total
}
if {$total < $chain_count} {
  error "scan: $total scan flops, too few for $chain_count chains"
}

# A serpentine over a group's bounding box, in bands whose height balances the run along a
# band against the steps across it. The corner it starts from is the one nearest the end of
# the group before.
proc scan_serpentine {flops from_x from_y} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($right - $left)) * max(1.0, double($top - $bottom))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]

  set best {}
  set best_distance -1
  foreach corner {{1 1} {1 0} {0 1} {0 0}} {
    lassign $corner from_top from_left
    set keyed {}
    foreach flop $flops {
      set y [lindex $flop 2]
      set row [expr {int(($from_top ? $top - $y : $y - $bottom) / $band)}]
      set x [lindex $flop 1]
      set along [expr {($row % 2 == 0) == $from_left ? $x - $left : $right - $x}]
      lappend keyed [list $row $along $flop]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
    set head [lindex $order 0]
    set distance [expr {abs([lindex $head 1] - $from_x) + abs([lindex $head 2] - $from_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $order
      set best_distance $distance
    }
  }
  return $best
}

# order
# Each clock branch is walked as a whole, so that a chain changes branch, and needs a lockup
# latch, only where one branch ends. Branches follow one another by the nearest centroid,
# starting from the north-east corner, near the scan pins of both levels.
set die [$block getDieArea]
set at_x [$die xMax]
set at_y [$die yMax]
set centroids [dict create]
dict for {branch flops} $branches {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  dict set centroids $branch [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}
set ordered {}
set remaining [dict keys $branches]
while {[llength $remaining]} {
  set next ""
  set next_distance -1
  foreach branch $remaining {
    lassign [dict get $centroids $branch] x y
    set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
    if {$next_distance < 0 || $distance < $next_distance} {
      set next $branch
      set next_distance $distance
    }
  }
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  foreach flop [scan_serpentine [dict get $branches $next] $at_x $at_y] {
    lappend ordered [list {*}$flop $next]
  }
  set at_x [lindex $ordered end 1]
  set at_y [lindex $ordered end 2]
}

# split
# Chains take consecutive stretches of the order and differ in length by one flop at most.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# port buffers
# The ports are buffered before global placement, when scan_in has no load and scan_out is tied, so neither gets
# a buffer there. Each gets one here, on the row nearest its pin.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc scan_port_buffer {block master port_name input output} {
  set name [string map {[ _ ] ""} $port_name]
  set box [[$block findBTerm $port_name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [$master getWidth]
  set best ""
  set best_distance -1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box dx] < $width} {
      continue
    }
    set dx [expr {max(0, [$row_box xMin] - $pin_x, $pin_x + $width - [$row_box xMax])}]
    set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$best_distance < 0 || $dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set row_box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set origin_x [lindex [$best getOrigin] 0]
  set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
  set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setOrient [$best getOrient]
  $buffer setLocation $x [$row_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer getFirstInput] connect $input
  [$buffer getFirstOutput] connect $output
  return $buffer
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch
# A lockup latch, open while its clock is low, takes the last flop of a branch and holds its
# value across the next rising edge, so the first flop of the next branch may be clocked late.
# It is clocked by the branch it leaves and placed on that flop.
set record {}
set lockup_total 0
set wire 0
set tied {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_name "scan_in\[[expr {$first_port + $chain}]\]"
  set out_name "scan_out\[[expr {$first_port + $chain}]\]"
  set in_net [scan_port_net $block $in_name]
  set previous ""
  foreach iterm [$in_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      set previous [[$load getFirstOutput] getNet]
    }
  }
  if {$previous eq ""} {
    set previous [odb::dbNet_create $block "[string map {[ _ ] ""} $in_name]_buffered"]
    scan_port_buffer $block $port_buffer_master $in_name $in_net $previous
  }
  set previous_branch ""
  set previous_flop ""
  set lines {}
  set lockups 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y branch
    if {$previous_flop ne "" && $branch ne $previous_branch} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set box [$previous_flop getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      foreach supply {VDD VSS} {
        [$latch findITerm $supply] connect [[$previous_flop findITerm $supply] getNet]
      }
      $latch setDoNotTouch 1
      set clock_net [string map {\\ ""} [[[$previous_flop findITerm CLK] getNet] getName]]
      lappend lines [list lockup $name [$lockup_master getName] clock $clock_net]
      set previous $output
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    lappend lines [list flop [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] inverting]
    if {$previous_flop ne ""} {
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous_x $x
    set previous_y $y
    set previous [[$inst findITerm QN] getNet]
    set previous_branch $branch
    set previous_flop $inst
  }

  # The RTL ties scan_out low. The port leaves the tie's net for a buffer on the last flop's output.
  set output_bterm [$block findBTerm $out_name]
  if {$output_bterm eq "NULL"} {
    error "scan: no port $out_name"
  }
  set old [$output_bterm getNet]
  if {$old ne "NULL"} {
    set driver [scan_driver $old]
    if {$driver ne "" && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "scan: $out_name is driven by [[$driver getInst] getName], not by a tie"
    }
    $output_bterm disconnect
    lappend tied $old
  }
  set out_net [odb::dbNet_create $block "[string map {[ _ ] ""} $out_name]_buffered"]
  $output_bterm connect $out_net
  scan_port_buffer $block $port_buffer_master $out_name $previous $out_net

  incr lockup_total $lockups
  lappend record [list $chain $in_name $out_name [llength [lindex $chains $chain]] $lockups $lines]
}

# ties left without a load
foreach net [lsort -unique $tied] {
  if {[$net getBTermCount] > 0} {
    continue
  }
  set driver [scan_driver $net]
  if {[$net getITermCount] == ($driver eq "" ? 0 : 1)} {
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

global_connect

# chain definitions
set path $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $path w]
puts $stream "design [$block getName]"
puts $stream "chains $chain_count"
foreach entry $record {
  lassign $entry chain in_name out_name length lockups lines
  puts $stream ""
  puts $stream "chain $chain in $in_name out $out_name length $length lockup_latches $lockups"
  foreach line $lines {
    puts $stream [join $line " "]
  }
  puts $stream "end"
}
close $stream

set lengths [lmap entry $record {lindex $entry 3}]
set wire [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]]
puts "scan: $total flops in $chain_count chains of [join $lengths {, }], $lockup_total lockup latches, $wire um from flop to flop, $path"
