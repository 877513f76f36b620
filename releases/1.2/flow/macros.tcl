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

# Slots are given as {facing x y}: the side that the pins of both macros face,
# and the pair's lower left corner. Every macro stands upright with its pins on
# a vertical edge, because the pins are M4 squares that the router can enter
# only along the horizontal M4 tracks. The left and right columns hold their
# pairs against the die edge. On the bottom edge the three pairs stand between
# the columns with even gaps, which puts filter pair 0 under the elbow. Part
# pair 0 hangs from the top edge one gap from part pair 1, which leaves the
# wider space to the part stream logic at the notch.
set bottom_gap [expr {($right - $left - 5 * $depth) / 4}]
set left_gap [expr {($top - $bottom - 2 * $macro_long) / 4}]
set top_gap [expr {($notch_x - $left - 3 * $depth) / 2}]
set slots [dict create \
  transform1 [list left [expr {$left + $depth + $bottom_gap}] $bottom] \
  filter0 [list right [expr {$left + 2 * $depth + 2 * $bottom_gap}] $bottom] \
  filter1 [list left [expr {$left + 3 * $depth + 3 * $bottom_gap}] $bottom] \
  root [list left [expr {$right - $depth}] $bottom] \
  transform0 [list right $left [expr {$top - 2 * $macro_long - $left_gap}]] \
  part1 [list right $left [expr {$top - $macro_long}]] \
  part0 [list right [expr {$left + $depth + $top_gap}] [expr {$top - $macro_long}]]]

set minimum_gap 2.0
foreach {name gap} [list bottom $bottom_gap left $left_gap top $top_gap] {
  if {$gap < $minimum_gap} {
    utl::error FLW 933 [format "the outline leaves %.2f um between the macro slots on the %s edge" $gap $name]
  }
}

# Of the orientations that turn the pins to the slot's side, the one that
# brings the read data pins nearest the array at the elbow is kept.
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
# a pitch, so such a macro is moved back by 144 nm steps, a whole number of
# both M4 pitches.
proc keep_in_core {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round(0.144 * [$block getDefUnits])}]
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

# Pins on tracks
# The macro pins are 24 nm squares on M4, which the router enters only along
# an M4 track, so each macro is moved by under one pitch until its pins lie on
# the horizontal M4 tracks.
proc on_grid {value pattern} {
  lassign $pattern origin count step
  return [expr {round(double($value - $origin) / $step) * $step + $origin - $value}]
}

proc pins_on_tracks {inst} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set pin [[$inst findITerm rd_out[0]] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dy [on_grid $y [$grid getGridPatternY 0]]
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  $inst setLocation $left [expr {$bottom + $dy}]
}

set placed {}
dict for {pair slot} $slots {
  lassign $slot want x y
  lassign [dict get $pairs $pair] inner outer
  set best_orient ""
  set best_distance 0
  foreach orient {R0 R180 MX MY} {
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

  # outer macro behind the inner one, whose pins face the logic
  switch $want {
    left {set offsets [list [expr {$macro_short + $channel}] 0 0 0]}
    right {set offsets [list 0 0 [expr {$macro_short + $channel}] 0]}
  }
  lassign $offsets outer_dx outer_dy inner_dx inner_dy
  place_macro -macro_name [$outer getName] -orientation $best_orient \
    -location [list [expr {$x + $outer_dx}] [expr {$y + $outer_dy}]]
  place_macro -macro_name [$inner getName] -orientation $best_orient \
    -location [list [expr {$x + $inner_dx}] [expr {$y + $inner_dy}]]
  foreach inst [list $inner $outer] {
    pins_on_tracks $inst
    keep_in_core $inst
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend placed [list [$inst getName] [format "%.3f %.3f %.3f %.3f" \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] $best_orient]
  }
  utl::info FLW 935 [format "pair %s at %.2f %.2f, pins to the %s, %s" $pair $x $y $want $best_orient]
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

# Pins are placed once the macros stand, since the bottom edge's pins keep to
# the gaps between the pairs.
source [file join $::env(DESIGN_DIR) pins.tcl]
