set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set middle [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# macro pins are all on the west edge (M4); MY turns them to face east

# cell banks
# Bank A stands against the west edge and bank B against the east edge, each a column of two
# with the low half at the bottom, pins facing the logic between them.
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 4} {
  error "expected four fakeram_256x64, found [llength $banks]"
}
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
foreach inst $banks {
  set name [$inst getName]
  # the upper macro of a column stands one row pitch off the lower one, because a wire into the
  # upper macro's lowest pin otherwise lands against the lower macro
  set y [expr {[string match *ram_hi* $name] ? $core_bottom + $bank_height + 2.16 : $core_bottom}]
  if {[string match *bank_a* $name]} {
    place $inst $core_left $y MY
  } elseif {[string match *bank_b* $name]} {
    place $inst [expr {$core_right - $bank_width}] $y R0
  } else {
    error "cannot tell the bank of $name"
  }
}

# group table and descriptor ram
# Back to back at the middle of the south edge: the table's pins face the west logic, which
# holds the header, and the descriptor ram's face the class lists in the east logic.
set table [instances_of fakeram7_256x32]
set descriptors [instances_of fakeregfile_128x64]
if {[llength $table] != 1 || [llength $descriptors] != 1} {
  error "expected one fakeram7_256x32 and one fakeregfile_128x64"
}
set table_width [ord::dbu_to_microns [[[lindex $table 0] getMaster] getWidth]]
place [lindex $table 0] [expr {$middle - $table_width}] $core_bottom R0
place [lindex $descriptors 0] $middle $core_bottom MY
