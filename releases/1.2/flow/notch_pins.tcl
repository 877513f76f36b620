# The notch pins stand 96 nm inside the die while the router works, because
# it takes the notch for an obstruction (see pins.tcl). Once the block is
# routed, each pin and its metal are carried out to the notch edge, so that
# the SoC reaches them from inside the notch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set notch_x [expr {round($::env(NOTCH_X_UM) * $dbu)}]
set notch_y [expr {round($::env(NOTCH_Y_UM) * $dbu)}]
set reach [expr {round(0.2 * $dbu)}]

set extended 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set moved 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x1 < $notch_x && $x1 >= $notch_x - $reach && $y0 >= $notch_y} {
        set stub [list $x1 $y0 $notch_x $y1]
        set x1 $notch_x
      } elseif {$y1 < $notch_y && $y1 >= $notch_y - $reach && $x0 >= $notch_x} {
        set stub [list $x0 $y1 $x1 $notch_y]
        set y1 $notch_y
      } else {
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
        continue
      }
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $layer {*}$stub STRIPE
      set moved 1
    }
    if {!$moved} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach entry $boxes {
      odb::dbBox_create $pin {*}$entry
    }
    $pin setPlacementStatus $status
    incr extended
  }
}
set expected [llength [lmap bterm [$block getBTerms] {
  if {![string match {[pr][ao][ro]t_t*} [$bterm getName]]} continue
  set bterm
}]]
utl::info FLW 975 "carried $extended of $expected notch pins out to the notch edge"
if {$extended != $expected} {
  utl::error FLW 976 "carried $extended notch pins out, expected $expected"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
