set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

set corner_clearance 5.0
set ::pin_length 0.384

# track origin, pitch and least width of each pin layer
set tech [[ord::get_db] getTech]
set ::pin_tracks {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    set coordinates [lrange [$grid getGridX] 0 1]
  } else {
    set coordinates [lrange [$grid getGridY] 0 1]
  }
  lassign $coordinates first second
  dict set ::pin_tracks $name [list [expr {double($first) / $dbu}] [expr {double($second - $first) / $dbu}] \
    [expr {double([$layer getWidth]) / $dbu}]]
}

proc bus_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
    set order [string compare $base_a $base_b]
    if {$order != 0} {
      return $order
    }
    expr {[scan "0$index_a" %d] - [scan "0$index_b" %d]}
  }}} $names
}

proc snap_to_track {value layer} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Pins are spread evenly over stretches of an edge, given as from-to pairs,
# alternating between two layers so that neighbours on one layer stand two
# pitches apart.
proc place_edge {names edge fixed stretches layers} {
  set count [llength $names]
  set total 0.0
  foreach {from to} $stretches {
    set total [expr {$total + $to - $from}]
  }
  set pitch [expr {$total / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [lindex [dict get $::pin_tracks $layer] 2]
    set distance [expr {($index + 0.5) * $pitch}]
    foreach {from to} $stretches {
      if {$distance <= $to - $from} {
        break
      }
      set distance [expr {$distance - ($to - $from)}]
    }
    set along [snap_to_track [expr {$from + $distance}] $layer]
    set half [expr {$::pin_length / 2}]
    switch $edge {
      bottom {
        set location [list $along $half]
        set size [list $width $::pin_length]
      }
      notch_horizontal {
        set location [list $along [expr {$fixed - $half}]]
        set size [list $width $::pin_length]
      }
      notch_vertical {
        set location [list [expr {$fixed - $half}] $along]
        set size [list $::pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# ports by edge
set part {}
set root {}
set detect {}
set ahb {}
set other {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    part_t* {lappend part $name}
    root_t* {lappend root $name}
    detect_t* {lappend detect $name}
    ahb_h* {lappend ahb $name}
    default {lappend other $name}
  }
}

# feature streams on the notch edges
place_edge [bus_order $part] notch_vertical $notch_x \
  [list [expr {$notch_y + $corner_clearance}] [expr {$height - $::env(CORE_MARGIN_UM) - $corner_clearance}]] {M4 M6}
place_edge [bus_order $root] notch_horizontal $notch_y \
  [list [expr {$notch_x + $corner_clearance}] [expr {$width - $corner_clearance}]] {M5 M7}

# pins off the notch
# The router takes the notch for a wide obstruction, so a pin that ends on it
# breaks the spacing of its layer, and no wire can mend that. The notch pins
# are pulled 96 nm into the die, the 72 nm that wide metal asks on M4 to M7
# rounded up to two M4 pitches.
set inset [expr {round(0.096 * $dbu)}]
foreach name [concat $part $root] {
  set bterm [$block findBTerm $name]
  set shift [expr {$name in $part ? [list -$inset 0] : [list 0 -$inset]}]
  lassign $shift dx dy
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach entry $boxes {
      lassign $entry layer x0 y0 x1 y1
      odb::dbBox_create $moved $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    }
    $moved setPlacementStatus $status
  }
}

# bottom edge between the macro pairs
# Pins stand only where rows reach the edge, so that each port buffer can sit
# beside its pin and the block's input shows little more than the buffer's
# load to the SoC. Over a macro the nearest row is 85 um away, and a timing
# model lumps such a wire into the pin. The pins use M5 and M7 all the same.
set clearance [expr {$::env(SRAM_SLOT_HALO_UM) + $corner_clearance}]
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] == "BLOCK" && [$box yMin] <= round(2 * $::env(CORE_MARGIN_UM) * $dbu)} {
    lappend spans [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
  }
}
set stretches {}
set from $corner_clearance
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {$left > $from} {
    lappend stretches $from $left
  }
  set from [expr {max($from, $right)}]
}
if {$from < $width - $corner_clearance} {
  lappend stretches $from [expr {$width - $corner_clearance}]
}
set bottom [concat [bus_order $detect] [bus_order $other] [bus_order $ahb]]
place_edge $bottom bottom 0 $stretches {M5 M7}

utl::info FLW 921 "placed [llength $part] pins on the notch's vertical edge, [llength $root] on its horizontal edge, [llength $bottom] on the bottom edge"
