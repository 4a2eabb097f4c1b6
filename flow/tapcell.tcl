set block [ord::get_db_block]
set tap_master $::env(TAP_CELL_NAME)

# rows around macros
cut_rows -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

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
