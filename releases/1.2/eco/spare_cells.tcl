set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Each group holds these cells. The kit has no MUX2, so the AO22 stands in for
# one, with an inverter of the same group on the select. The flop is the kit's
# only one with a reset. It is on the flow's dont-use list, which binds the
# repairs but not the cells made here.
set spare_cells {
  flop DFFASRHQNx1_ASAP7_75t_L
  xor XOR2x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  aoi AOI21x1_ASAP7_75t_L
  oai OAI21x1_ASAP7_75t_L
  nand_0 NAND2x1_ASAP7_75t_L
  nand_1 NAND2x1_ASAP7_75t_L
  nor_0 NOR2x1_ASAP7_75t_L
  nor_1 NOR2x1_ASAP7_75t_L
  buffer BUFx2_ASAP7_75t_L
  inverter_0 INVx1_ASAP7_75t_L
  inverter_1 INVx1_ASAP7_75t_L
  tie_low TIELOx1_ASAP7_75t_L
  tie_high TIEHIx1_ASAP7_75t_L
}

foreach {kind name} $spare_cells {
  if {[$db findMaster $name] == "NULL"} {
    utl::error FLW 977 "spare cell master $name is missing"
  }
}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match spare_* [$object getName]]} {
    utl::error FLW 977 "the design already holds [$object getName]"
  }
}

# rows and the room taken in them
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set taken [dict create]
proc take {row_key x0 x1} {
  global taken
  dict lappend taken $row_key [list $x0 $x1]
}

set row_y0 [[$first_row getBBox] yMin]
proc take_box {x0 y0 x1 y1} {
  global row_y0 row_height rows
  set first [expr {$row_y0 + (($y0 - $row_y0) / $row_height) * $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      take $y $x0 $x1
    }
  }
}

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] == "BLOCK"} {
    take_box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  } else {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

dict for {y intervals} $taken {
  dict set taken $y [merge $intervals]
}

# nearest free spot for a cell
# A spot leaves no one-site gap beside it, so that the legalizer has no reason
# to move the cell.
proc fits {gap_x0 gap_x1 x width} {
  global site_width
  set left [expr {$x - $gap_x0}]
  set right [expr {$gap_x1 - $x - $width}]
  return [expr {$left >= 0 && $right >= 0 && $left != $site_width && $right != $site_width}]
}

proc free_spot {point_x point_y width reach} {
  global rows taken site_width row_height
  set best {}
  dict for {y pieces} $rows {
    set row_distance [expr {abs($y + $row_height / 2 - $point_y)}]
    if {$row_distance > $reach} {
      continue
    }
    set intervals {}
    if {[dict exists $taken $y]} {
      set intervals [dict get $taken $y]
    }
    set low [expr {$point_x - $reach}]
    set high [expr {$point_x + $reach}]
    foreach piece $pieces {
      lassign $piece piece_x0 piece_x1 orient
      if {$piece_x1 <= $low || $piece_x0 >= $high} {
        continue
      }
      set index [lsearch -bisect -integer -index 0 $intervals [expr {max($low, $piece_x0)}]]
      set edge $piece_x0
      if {$index >= 0} {
        set edge [expr {max($edge, [lindex $intervals $index 1])}]
      }
      for {set next [expr {$index + 1}]} {$edge < min($high, $piece_x1)} {incr next} {
        set end $piece_x1
        if {$next < [llength $intervals]} {
          set end [expr {min($end, [lindex $intervals $next 0])}]
        }
        set gap_x0 [expr {$piece_x0 + (($edge - $piece_x0 + $site_width - 1) / $site_width) * $site_width}]
        set gap_x1 [expr {$piece_x0 + (($end - $piece_x0) / $site_width) * $site_width}]
        if {$gap_x1 - $gap_x0 >= $width} {
          set ideal [expr {$piece_x0 + round(double($point_x - $width / 2 - $piece_x0) / $site_width) * $site_width}]
          set ideal [expr {min(max($ideal, $gap_x0), $gap_x1 - $width)}]
          foreach x [list $ideal [expr {$ideal - $site_width}] [expr {$ideal + $site_width}] $gap_x0 [expr {$gap_x1 - $width}]] {
            if {![fits $gap_x0 $gap_x1 $x $width]} {
              continue
            }
            set cost [expr {abs($x + $width / 2 - $point_x) + $row_distance}]
            if {$best == {} || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
        }
        if {$next >= [llength $intervals]} {
          break
        }
        set edge [expr {max($edge, [lindex $intervals $next 1])}]
      }
    }
  }
  return $best
}

# cells and their units
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type == "CORE_WELLTAP" || $type == "CORE_SPACER"} {
    continue
  }
  if {[$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED"} {
    continue
  }
  set unit ""
  regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
}

# The point of a group is the cell nearest the mean of the cells it serves,
# because the mean of cells that spread round a macro can fall on the macro.
proc central_cell {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $members {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  set mean_x [expr {$sum_x / [llength $members]}]
  set mean_y [expr {$sum_y / [llength $members]}]
  set nearest {}
  foreach cell $members {
    set distance [expr {abs([lindex $cell 0] - $mean_x) + abs([lindex $cell 1] - $mean_y)}]
    if {$nearest == {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $cell 0] [lindex $cell 1]]
    }
  }
  return [lrange $nearest 1 2]
}

# a group in each bin of a grid over the datapath
# A bin needs some hundred cells for a group, so that the channels and the
# thin edges of a unit get none. The bin takes the unit of most of its named
# cells, and the control units are left to their own groups below.
set core [$block getCoreArea]
set pitch [expr {32.0 * $dbu}]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / $pitch))}]
set bin_rows [expr {max(1, round(([$core yMax] - [$core yMin]) / $pitch))}]
set bin_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set bin_height [expr {double([$core yMax] - [$core yMin]) / $bin_rows}]
set bins [dict create]
foreach cell $cells {
  lassign $cell x y unit
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
  set bin_row [expr {min($bin_rows - 1, int(($y - [$core yMin]) / $bin_height))}]
  dict lappend bins [list $bin_row $column] $cell
}

set control_units {u_ahb_slave u_config_registers u_config_sync u_filter_load_sync u_status_sync u_sequencer}
set groups {}
foreach key [lsort -dictionary [dict keys $bins]] {
  set members [dict get $bins $key]
  if {[llength $members] < 100} {
    continue
  }
  set named [dict create]
  foreach cell $members {
    if {[lindex $cell 2] != ""} {
      dict incr named [lindex $cell 2]
    }
  }
  if {![dict size $named]} {
    continue
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $named] 0]
  if {$unit in $control_units} {
    continue
  }
  lappend groups [list $unit {*}[central_cell $members]]
}

# a group beside each control unit
foreach unit $control_units {
  set members [lsearch -all -inline -exact -index 2 $cells $unit]
  if {![llength $members]} {
    utl::error FLW 977 "control unit $unit has no placed cells"
  }
  lappend groups [list $unit {*}[central_cell $members]]
}

# spare instances, largest first around each point
set by_width {}
foreach {kind name} $spare_cells {
  lappend by_width [list $kind $name [[$db findMaster $name] getWidth]]
}
set by_width [lsort -integer -decreasing -index 2 $by_width]

set index 0
set created 0
foreach group $groups {
  lassign $group unit point_x point_y
  foreach entry $by_width {
    lassign $entry kind name width
    set spot {}
    for {set reach [expr {10 * $dbu}]} {$reach <= 80 * $dbu} {set reach [expr {2 * $reach}]} {
      set spot [free_spot $point_x $point_y $width $reach]
      if {$spot != {}} {
        break
      }
    }
    if {$spot == {}} {
      utl::error FLW 977 [format "no free site for spare_%d_%s near %.2f %.2f um" \
        $index $kind [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
    }
    lassign $spot cost x y orient
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    take $y $x [expr {$x + $width}]
    dict set taken $y [merge [dict get $taken $y]]
    incr created
  }

  # tie nets
  # The flop's clock is tied low with its data, so that it stays off the clock
  # tree until a change takes it into use.
  set tie_high_pins {SETN RESETN}
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  [[$block findInst spare_${index}_tie_low] findITerm L] connect $low
  [[$block findInst spare_${index}_tie_high] findITerm H] connect $high
  foreach {kind name} $spare_cells {
    set inst [$block findInst spare_${index}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] != "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in $tie_high_pins} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  utl::info FLW 978 [format "spare group %d for %s at %.2f %.2f um" \
    $index $unit [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
  incr index
}
utl::info FLW 979 "$created spare cells in $index groups"
