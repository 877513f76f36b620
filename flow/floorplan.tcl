set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The stock floorplan step repairs timing without the cells barred from use.
set_dont_use $::env(DONT_USE_CELLS)

# cell and macro area
# Flops are counted at their scan twin's area, because the swap comes before
# placement and the starting utilization applies to the scan netlist.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    set twin [$db findMaster SDFH$drive$suffix]
    if {$twin == "NULL"} {
      utl::error FLW 901 "flop $name has no scan twin"
    }
    set master $twin
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCoreAutoPlaceable]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# L outline
set utilization $::env(START_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt(4.0 / 3.0 * $l_area / $aspect)}]

# The height is a multiple of two rows and the width of two sites, so that the
# notch edges fall on the row and site grid. The core margin is a whole number
# of rows and sites too.
foreach lib [$db getLibs] {
  set site_master [$lib findSite $::env(PLACE_SITE)]
  if {$site_master != "NULL"} {
    break
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set height [expr {round($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {round($aspect * $height / (2 * $site_width)) * 2 * $site_width}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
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

set outline_area [expr {0.75 * $width * $height}]
utl::info FLW 902 [format "outline %.3f x %.3f um, L %.0f um2, cells %.0f um2 (%d flops as scan), macros %.0f um2, utilization %.2f%%" \
  $width $height $outline_area $cell_area $flop_count $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]
