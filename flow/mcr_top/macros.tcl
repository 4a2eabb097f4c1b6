set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
lassign $::env(PARTITION_ROWS) south_y north_y

# partitions
# Column c holds u_partition<2c> in the south row, upright, and u_partition<2c+1> in the north
# row, mirrored about the x axis, so that the pin edges of both rows face the spine.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  error "expected eight mcr_partition, found [llength $partitions]"
}
set side [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
foreach inst $partitions {
  if {![regexp {u_partition(\d)$} [$inst getName] -> index]} {
    error "cannot tell the place of [$inst getName]"
  }
  set x [lindex $::env(PARTITION_COLUMNS) [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# channels and margins
# Rows in the 10 um channels and the south margin would get no taps, so hard blockages keep
# them empty. The clock branches to the north strip cross the channels as bare wire.
proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
set columns $::env(PARTITION_COLUMNS)
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  keep_out [expr {$left + $side}] $south_y $right [expr {$south_y + $side}]
  keep_out [expr {$left + $side}] $north_y $right [expr {$north_y + $side}]
}
keep_out 0 0 $die_width $south_y
