set block [ord::get_db_block]
set tap_master $::env(TAP_CELL_NAME)

# rows around macros
cut_rows -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows under hard blockages
# The channels and margins carry hard blockages, and a tap or end cap placed under one stops legalization,
# so each row is split around them.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set cut [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$cut xMin] || [$box xMin] >= [$cut xMax] || [$box yMax] <= [$cut yMin] || [$box yMin] >= [$cut yMax]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set left_sites [expr {([$cut xMin] - $origin_x) / $spacing}]
    set right_x [expr {$origin_x + (([$cut xMax] - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set right_sites [expr {([$box xMax] - $right_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_b $site $right_x $origin_y $orient HORIZONTAL $right_sites $spacing
    }
  }
}

# short rows
# A row piece under 14 um gets no tap within reach of its cells, so it is removed and a hard
# placement blockage keeps the placer off the area it covered.
set min_width [ord::microns_to_dbu 14.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_width} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbRow_destroy $row
  }
}

# taps and end caps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# cells that a level places by hand once the taps stand
if {[info exists ::env(MCR_PLACE_AFTER_TAPS)]} {
  source $::env(MCR_PLACE_AFTER_TAPS)
}
