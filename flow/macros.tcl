set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin $::env(CORE_MARGIN_UM)
set channel $::env(MACRO_CHANNEL_UM)

# pairs by instance path
set pair_paths {
  filter0 {u_filter_memory[./]u_pair0[./]}
  filter1 {u_filter_memory[./]u_pair1[./]}
  root {u_feature_buffer[./]u_root_pair[./]}
  part0 {u_feature_buffer[./]u_part_pair0[./]}
  part1 {u_feature_buffer[./]u_part_pair1[./]}
  transform0 {u_distance_transform[./]u_pair0[./]}
  transform1 {u_distance_transform[./]u_pair1[./]}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  utl::error FLW 931 "expected 14 fakeram_256x128 macros, found [llength $macros]"
}
set pairs {}
foreach {pair pattern} $pair_paths {
  set inner {}
  set outer {}
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp "^\\\\?${pattern}u_lower\[./\]u_macro\$" $name]} {
      lappend inner $inst
    } elseif {[regexp "^\\\\?${pattern}u_upper\[./\]u_macro\$" $name]} {
      lappend outer $inst
    }
  }
  if {[llength $inner] != 1 || [llength $outer] != 1} {
    utl::error FLW 932 "pair $pair ($pattern) does not match one lower and one upper macro"
  }
  dict set pairs $pair [list [lindex $inner 0] [lindex $outer 0]]
}

set master [[lindex $macros 0] getMaster]
set macro_short [expr {double([$master getWidth]) / $dbu}]
set macro_long [expr {double([$master getHeight]) / $dbu}]
set depth [expr {2 * $macro_short + $channel}]

# core edges, with the notch's inner corner
set left $margin
set bottom $margin
set right [expr {$width - $margin}]
set top [expr {$height - $margin}]
set notch_x [expr {$width / 2 - $margin}]
set notch_y [expr {$height / 2 - $margin}]
set elbow [list [expr {$width / 2}] [expr {$height / 2}]]

# Slots are given as {side x y} of the pair's lower left corner. On the bottom
# edge the three pairs share the length left over by the corner slots evenly.
set bottom_gap [expr {($right - $depth - $left - 3 * $macro_long) / 3}]
set left_gap [expr {($top - $macro_long - $bottom - $depth - $macro_long) / 2}]
set top_gap $bottom_gap
set slots [dict create \
  transform1 [list bottom $left $bottom] \
  filter0 [list bottom [expr {$left + $macro_long + $bottom_gap}] $bottom] \
  filter1 [list bottom [expr {$left + 2 * ($macro_long + $bottom_gap)}] $bottom] \
  root [list right [expr {$right - $depth}] $bottom] \
  transform0 [list left $left [expr {$bottom + $depth + $left_gap}]] \
  part1 [list left $left [expr {$top - $macro_long}]] \
  part0 [list top [expr {$notch_x - $top_gap - $macro_long}] [expr {$top - $depth}]]]

set minimum_gap 2.0
foreach {name gap} [list bottom $bottom_gap left $left_gap top [expr {$notch_x - $top_gap - $macro_long - $left - $depth}]] {
  if {$gap < $minimum_gap} {
    utl::error FLW 933 [format "the outline leaves %.2f um between the macro slots on the %s edge" $gap $name]
  }
}

# The pins of each macro must face the core. Of the orientations that do so,
# the one that brings the read data pins nearest the array at the elbow is kept.
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm rd_out[64]] getBBox]
  set distances [list \
    left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}] \
    bottom [expr {[$pin yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin yMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  return $nearest
}

proc read_pins_distance {inst point} {
  set total 0.0
  foreach bit {0 127} {
    set pin [[$inst findITerm rd_out[$bit]] getBBox]
    set total [expr {$total + abs(([$pin xMin] + [$pin xMax]) / 2.0 - [lindex $point 0]) + abs(([$pin yMin] + [$pin yMax]) / 2.0 - [lindex $point 1])}]
  }
  return $total
}

# Snapping to the tracks can push a macro past the core edge by a fraction of
# a pitch, so such a macro is moved back by whole M4 pitches.
proc keep_in_core {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round(0.048 * [$block getDefUnits])}]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMax] > [$core xMax]} {
    set x [expr {$x - $pitch * int(ceil(double([$box xMax] - [$core xMax]) / $pitch))}]
  }
  if {[$box yMax] > [$core yMax]} {
    set y [expr {$y - $pitch * int(ceil(double([$box yMax] - [$core yMax]) / $pitch))}]
  }
  if {[$box xMin] < [$core xMin]} {
    set x [expr {$x + $pitch * int(ceil(double([$core xMin] - [$box xMin]) / $pitch))}]
  }
  if {[$box yMin] < [$core yMin]} {
    set y [expr {$y + $pitch * int(ceil(double([$core yMin] - [$box yMin]) / $pitch))}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

set facing {bottom top top bottom left right right left}
set placed {}
dict for {pair slot} $slots {
  lassign $slot side x y
  lassign [dict get $pairs $pair] inner outer
  set want [dict get $facing $side]
  set best_orient ""
  set best_distance 0
  foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
    $inner setOrient $orient
    $inner setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {[pin_side $inner] != $want} {
      continue
    }
    set distance [read_pins_distance $inner [lmap value $elbow {expr {$value * $dbu}}]]
    if {$best_orient == "" || $distance < $best_distance} {
      set best_orient $orient
      set best_distance $distance
    }
  }
  if {$best_orient == ""} {
    utl::error FLW 934 "no orientation turns the pins of pair $pair to the $want"
  }

  # outer macro on the die edge, inner one a channel nearer the core
  switch $side {
    bottom {set offsets [list 0 0 0 [expr {$macro_short + $channel}]]}
    top {set offsets [list 0 [expr {$macro_short + $channel}] 0 0]}
    left {set offsets [list 0 0 [expr {$macro_short + $channel}] 0]}
    right {set offsets [list [expr {$macro_short + $channel}] 0 0 0]}
  }
  lassign $offsets outer_dx outer_dy inner_dx inner_dy
  place_macro -macro_name [$outer getName] -orientation $best_orient \
    -location [list [expr {$x + $outer_dx}] [expr {$y + $outer_dy}]]
  place_macro -macro_name [$inner getName] -orientation $best_orient \
    -location [list [expr {$x + $inner_dx}] [expr {$y + $inner_dy}]]
  foreach inst [list $inner $outer] {
    keep_in_core $inst
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend placed [list [$inst getName] [format "%.3f %.3f %.3f %.3f" \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] $best_orient]
  }
  utl::info FLW 935 [format "pair %s on the %s edge at %.2f %.2f, %s" $pair $side $x $y $best_orient]
}

# Each slot, with the channel between its two macros and the row halo, is
# closed to cells so that the outer macro's pins can be reached.
dict for {pair slot} $slots {
  lassign [dict get $pairs $pair] inner outer
  set xs {}
  set ys {}
  foreach inst [list $inner $outer] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([lindex $xs 0] - $halo_x, [$die xMin])}] [expr {max([lindex $ys 0] - $halo_y, [$die yMin])}] \
    [expr {min([lindex $xs end] + $halo_x, [$die xMax])}] [expr {min([lindex $ys end] + $halo_y, [$die yMax])}]
}

# The notch's inner corner, where the feature pins and the array meet,
# congests in global routing, so cells are thinned out there.
set reach [expr {round($::env(CORNER_BLOCKAGE_UM) * $dbu)}]
set corner_x [expr {round($notch_x * $dbu)}]
set corner_y [expr {round($notch_y * $dbu)}]
foreach {x0 y0 x1 y1} [list \
  [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] [expr {$corner_x + $reach}] $corner_y \
  [expr {$corner_x - $reach}] $corner_y $corner_x [expr {$corner_y + $reach}]] {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $::env(CORNER_DENSITY)
}

foreach entry $placed {
  lassign $entry name box orient
  utl::info FLW 936 "$name $orient $box"
}
