# egress registers by the pins
# egress_ready enables each port's output register with the 35% of the period that its budget leaves, so the
# output register, the count, the pointers and the ready and leave flags of port e are placed in the north strip
# under the pins of egress<e> and fixed there, each data bit below its own pin. Global placement then draws their
# selects and the ready buffers up beside them. The six spare entries of a port would need more rows than the
# strip has, and they reach the output register only through its select, so the placer sets them.
set block [ord::get_db_block]
lassign $::env(PARTITION_ROWS) south_y north_y
set side ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_partition"} {
    set side [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    break
  }
}
set strip_bottom [ord::microns_to_dbu [expr {$north_y + $side + $::env(MACRO_ROWS_HALO_Y)}]]

# rows of the strip and what already stands on them, from the top down
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_bottom} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $rows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $strip_bottom && ![[$inst getMaster] isBlock]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {taken y x width} {
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x $high
          set moved 1
        }
      }
    }
  }
  return $x
}

# Each flop goes under its pin (the data pin of its bit, or the port's valid or first pin). Flops are laid in
# columns of as many rows as the port needs at half density, so that a select fits beside every flop.
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
for {set port 0} {$port < 8} {incr port} {
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_egress$port.* $name] || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[regexp {\.spare_(data|first)\M} $name]} {
      continue
    }
    if {[regexp {\.egress_data\\?\[(\d+)\\?\]} $name -> bit]} {
      set pin egress${port}_data\[$bit\]
    } elseif {[regexp {\.egress_first\M} $name]} {
      set pin egress${port}_first
    } else {
      set pin egress${port}_valid
    }
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "no pin $pin for $name"
    }
    set box [$bterm getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set low [lindex $flops 0 0]
  set high [lindex $flops end 0]
  set flop_width [[[lindex $flops 0 1] getMaster] getWidth]
  set columns [expr {max(1, int(($high - $low) / (2 * $flop_width)))}]
  set depth [expr {int(ceil(double($count) / $columns))}]
  if {$depth > [llength $rows]} {
    error "egress$port needs $depth rows in the north strip, which has [llength $rows]"
  }
  set index 0
  foreach entry $flops {
    lassign $entry pin_x inst
    set row [lindex $rows [expr {$index % $depth}]]
    set width [[$inst getMaster] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    set y [[$row getBBox] yMin]
    set x [free_x $taken $y $x $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr index
  }
  puts "egress$port: $count registers under the pins in $depth rows"
}
