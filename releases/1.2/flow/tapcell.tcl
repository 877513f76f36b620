set block [ord::get_db_block]

# The macro placer leaves soft halos around the fixed macros, which would keep
# the read data registers away from the macro pins.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] != "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# row pieces left in the macro slots' channels
set removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 941 "removed $removed row pieces inside macro slots"

tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
