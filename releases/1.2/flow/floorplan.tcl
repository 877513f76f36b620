set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The stock floorplan step repairs timing without the cells barred from use.
set_dont_use $::env(DONT_USE_CELLS)

# fixed L outline on the row and site grid
foreach lib [$db getLibs] {
  set site_master [$lib findSite $::env(PLACE_SITE)]
  if {$site_master != "NULL"} {
    break
  }
}
set row_height [$site_master getHeight]
set site_width [$site_master getWidth]
foreach {name step} [list DIE_WIDTH_UM $site_width NOTCH_X_UM $site_width DIE_HEIGHT_UM $row_height NOTCH_Y_UM $row_height] {
  set value [expr {round($::env($name) * $dbu)}]
  if {$value % $step != 0} {
    utl::error FLW 901 "$name $::env($name) is off the placement grid"
  }
}

set width $::env(DIE_WIDTH_UM)
set height $::env(DIE_HEIGHT_UM)
set notch_x $::env(NOTCH_X_UM)
set notch_y $::env(NOTCH_Y_UM)
set margin $::env(CORE_MARGIN_UM)
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
set ::env(DIE_AREA) [lmap value $die {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]

# utilization of this netlist, flops at their scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCoreAutoPlaceable]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
utl::info FLW 902 [format "outline %.3f x %.3f um, notch from %.3f %.3f, L %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $width $height $notch_x $notch_y $l_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
