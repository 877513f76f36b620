# The placer pulls an input's buffer toward its loads, and the wire from the
# pin back to it then shows in a timing model as load on the port. A port
# buffer goes 2 um inside the edge that its pin sits on, and the legalizer
# finds it a site there.

# buffer that is the only load of an input port, or nothing
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    return ""
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return ""
  }
  return $buffer
}

proc place_beside_pin {buffer bterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  set inside [expr {round(($::env(CORE_MARGIN_UM) + 2.0) * $dbu)}]
  set notch_x [expr {round($::env(NOTCH_X_UM) * $dbu)}]
  set notch_y [expr {round($::env(NOTCH_Y_UM) * $dbu)}]
  set near [expr {round(0.5 * $dbu)}]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] < $near} {
    set y $inside
  } elseif {abs([$box xMax] - $notch_x) < $near} {
    set x [expr {$notch_x - $inside}]
  } elseif {abs([$box yMax] - $notch_y) < $near} {
    set y [expr {$notch_y - $inside}]
  } else {
    return 0
  }
  $buffer setLocation $x $y
  return 1
}

# distance in um from a port's pin to one of the cell pins on its net
proc pin_distance_um {bterm iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$iterm getAvgXY] found load_x load_y
  if {!$found} {
    set location [[$iterm getInst] getLocation]
    lassign $location load_x load_y
  }
  return [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
}
