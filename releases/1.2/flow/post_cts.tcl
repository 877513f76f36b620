set block [ord::get_db_block]

# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# SRAM clock gates onto the register tree
# Each pair's clock gate is fed from a net of its clock's register tree early
# enough that the pair is clocked SRAM_CLOCK_LEAD ahead of the
# earliest register that launches into it, at the fast corner, where the
# macros' 50 ps of hold binds. The lead stands in for a few delay cells on
# each of the 14 x 138 inputs, while setup into the macros, whose inputs come
# from registers beside them, has time to spare. Only buffers and inverters
# lead to a feed net, never another clock gate, and its inverters are even.
proc clock_tree_nets {root_name} {
  set found {}
  set front [list [list [[ord::get_db_block] findNet $root_name] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        }
      }
      if {$parity == 0} {
        lappend found $net
      }
    }
    set front $next
  }
  return $found
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# nearest pin of a net to a point, other than a macro's, an SRAM clock gate's or
# an early tap buffer's: its distance and place
proc nearest_pin {net x y} {
  set nearest {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] == "BLOCK" || [dict exists $::sram_clock_gates [$inst getName]]
        || [string match sram_clock_tap_* [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest == {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin_x $pin_y]
      }
    }
  }
  return $nearest
}

proc net_distance {net x y} {
  return [lindex [nearest_pin $net $x $y] 0]
}

# earliest clock, at the fast corner, of the registers that launch into a macro
proc launch_arrival {inst_name} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set earliest ""
  foreach clock_pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $clock_pin is_register_clock]} {
      continue
    }
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$earliest == "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# feed net of least cost for a driver that should switch at the given time at
# the fast corner
# Each ps that the macro would be clocked late weighs as 3 um of wire, since
# it costs hold on every input. Each ps of lead past SRAM_CLOCK_LEAD_SPAN
# weighs the same, since the read data then reaches its registers that much
# earlier and costs hold on as many of them, and the gate's delay makes the
# tree's levels lie far enough apart that the choice is often between the two. Only nets within reach of the gate qualify,
# because a tap far off a trunk net slows the edge at the gate past the slew
# limit.
proc feed_net {candidates target x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set reach [expr {$::env(SRAM_CLOCK_FEED_REACH_UM) * $dbu}]
  set span $::env(SRAM_CLOCK_LEAD_SPAN)
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    set distance [net_distance $net $x $y]
    if {$distance == "" || $distance > $reach} {
      continue
    }
    set late [expr {max(0.0, $arrival - $target)}]
    set early [expr {max(0.0, $target - $span - $arrival)}]
    set cost [expr {double($distance) / $dbu + 3.0 * $late + 3.0 * $early}]
    if {$best == "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

set dbu [$block getDefUnits]
set lead $::env(SRAM_CLOCK_LEAD)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set candidates {}
foreach root [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]] {
  foreach net [clock_tree_nets $root] {
    set pin [driver_pin $net]
    if {$pin != ""} {
      dict lappend candidates $root [list $net [get_property $pin arrival_min_rise]]
    }
  }
}

# Each pair's gate stands just outside the edge of the pair that its macros'
# pins face, at the first clock pin's height, and takes the register tree where
# its macros end up SRAM_CLOCK_LEAD ahead of the earlier of their launching
# registers. The outer macro's pin faces the channel without rows, so its wire
# runs over the inner macro on M5 and above.
set gate_macros [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root gate_name
  dict lappend gate_macros $gate_name [list $inst_name [launch_arrival $inst_name]]
}

set gates {}
dict for {gate_name members} $gate_macros {
  set root [dict get $::sram_clock_gates $gate_name]
  set gate [$block findInst $gate_name]
  set gate_width [[$gate getMaster] getWidth]
  set inst [$block findInst [lindex $members 0 0]]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set pair_box [$inst getBBox]
  set x_min [$pair_box xMin]
  set x_max [$pair_box xMax]
  foreach member $members {
    set box [[$block findInst [lindex $member 0]] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
  }
  if {$pin_x - [$pair_box xMin] < [$pair_box xMax] - $pin_x} {
    set x [expr {$x_min - round($::env(SRAM_SLOT_HALO_UM) * $dbu) - $gate_width}]
  } else {
    set x [expr {$x_max + round($::env(SRAM_SLOT_HALO_UM) * $dbu)}]
  }
  set y [expr {$pin_y - $row_height / 2}]

  set reference [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set target [expr {$reference - $lead - $::env(SRAM_CLOCK_GATE_DELAY)}]
  set feed [feed_net [dict get $candidates $root] $target $x $y]
  if {$feed == ""} {
    utl::error FLW 964 "no net of the $root tree lies within reach of the clock gate $gate_name"
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [lindex $feed 0]
  lappend gates [list $gate_name $feed $root $members]
}
detailed_placement
estimate_parasitics -placement

# The gate's delay depends on the feed net's slew, so a pair clocked later than
# its aim moves to an earlier feed net.
proc pair_short {members} {
  set short ""
  foreach member $members {
    lassign $member inst_name reference
    set late [expr {[get_property [get_pins $inst_name/clk] arrival_min_rise] - ($reference - $::env(SRAM_CLOCK_LEAD))}]
    if {$short == "" || $late > $short} {
      set short $late
    }
  }
  return $short
}

for {set round 0} {$round < 3} {incr round} {
  set moved 0
  set updated {}
  foreach entry $gates {
    lassign $entry gate_name feed root members
    set short [pair_short $members]
    if {$short > 0} {
      set gate [$block findInst $gate_name]
      lassign [$gate getLocation] x y
      set earlier [feed_net [dict get $candidates $root] [expr {[lindex $feed 1] - $short}] $x $y]
      if {[lindex $earlier 1] < [lindex $feed 1]} {
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect [lindex $earlier 0]
        set feed $earlier
        incr moved
      }
    }
    lappend updated [list $gate_name $feed $root $members]
  }
  set gates $updated
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# early taps
# A pair that no tree net within reach of its gate clocks early enough takes an
# earlier net further off, through a clock buffer of its own placed at that
# net's nearest pin. The buffer and its wire count SRAM_CLOCK_TAP_DELAY and
# SRAM_CLOCK_TAP_PS_PER_UM in the aim.
proc tap_net {candidates target x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set reach [expr {$::env(SRAM_CLOCK_TAP_REACH_UM) * $dbu}]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrival
    set pin [nearest_pin $net $x $y]
    if {$pin == {} || [lindex $pin 0] > $reach} {
      continue
    }
    set distance_um [expr {double([lindex $pin 0]) / $dbu}]
    set at_gate [expr {$arrival + $::env(SRAM_CLOCK_TAP_DELAY) + $::env(SRAM_CLOCK_TAP_PS_PER_UM) * $distance_um}]
    set late [expr {max(0.0, $at_gate - $target)}]
    set early [expr {max(0.0, $target - $::env(SRAM_CLOCK_LEAD_SPAN) - $at_gate)}]
    set cost [expr {0.2 * $distance_um + 3.0 * $late + 3.0 * $early}]
    if {$best == {} || $cost < $best_cost} {
      set best [list $net $arrival {*}[lrange $pin 1 2]]
      set best_cost $cost
    }
  }
  return $best
}

set tap_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP_BUFFER)]
set taps [dict create]
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  set updated {}
  foreach entry $gates {
    lassign $entry gate_name feed root members
    set short [pair_short $members]
    if {$short > $::env(SRAM_CLOCK_TAP_SHORT)} {
      set gate [$block findInst $gate_name]
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      set target [expr {[get_property [get_pins $gate_name/CLK] arrival_min_rise] - $short}]
      set tap [tap_net [dict get $candidates $root] $target $x $y]
      if {$tap != {} && [lindex $tap 1] < [lindex $feed 1]} {
        lassign $tap net arrival pin_x pin_y
        if {![dict exists $taps $gate_name]} {
          set buffer [odb::dbInst_create $block $tap_master "sram_clock_tap_buffer_[dict size $taps]"]
          set tap_net [odb::dbNet_create $block "sram_clock_tap_[dict size $taps]"]
          $tap_net setSigType CLOCK
          [$buffer findITerm Y] connect $tap_net
          set input [$gate findITerm CLK]
          $input disconnect
          $input connect $tap_net
          dict set taps $gate_name $buffer
        }
        set buffer [dict get $taps $gate_name]
        $buffer setLocation $pin_x [expr {$pin_y - $row_height / 2}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        set feed [list $net $arrival]
        utl::info FLW 969 [format "%s: %.1f ps short, tapped from %s at %.1f ps, %.1f um off" $gate_name $short \
          [$net getName] $arrival [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]]
        incr moved
      }
    }
    lappend updated [list $gate_name $feed $root $members]
  }
  set gates $updated
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach {gate_name buffer} $taps {
  $buffer setDoNotTouch 1
}
utl::info FLW 968 "[dict size $taps] SRAM clock gates fed through early taps"

foreach entry $gates {
  lassign $entry gate_name feed root members
  set feed_pin [get_pins "$gate_name/CLK"]
  if {[dict exists $taps $gate_name]} {
    set feed_pin [get_pins "[[dict get $taps $gate_name] getName]/A"]
  }
  lassign [[[$block findInst $gate_name] findITerm GCLK] getAvgXY] found out_x out_y
  foreach member $members {
    lassign $member inst_name reference
    lassign [[[$block findInst $inst_name] findITerm clk] getAvgXY] found pin_x pin_y
    set macro_pin [get_pins $inst_name/clk]
    utl::info FLW 965 [format "%s: gate %s %.1f um from its clock pin, fed from %s with a slew of %.1f ps, %.1f ps ahead of its earliest launching register at the fast corner, clock at %.1f ps slow" \
      $inst_name $gate_name [expr {double(abs($out_x - $pin_x) + abs($out_y - $pin_y)) / $dbu}] [[lindex $feed 0] getName] \
      [get_property $feed_pin slew_max] [expr {$reference - [get_property $macro_pin arrival_min_rise]}] \
      [get_property $macro_pin arrival_max_rise]]
  }
}

# fabric tree as late as the core tree
# In shift mode both clocks come from the one scan clock, so the paths from
# fabric to core registers are timed for hold. The fabric tree is far
# shallower, so buffers go in at its root until its registers are clocked
# within CLOCK_BALANCE_TOLERANCE of the core registers.
proc mean_register_arrival {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival fabric_clk]}]
set delays 0
while {$gap > $::env(CLOCK_BALANCE_TOLERANCE) && $delays < 20} {
  insert_buffer -net fabric_clk -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
    -buffer_name fabric_clock_delay_$delays -net_name fabric_clock_delay_$delays
  estimate_parasitics -placement
  set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival fabric_clk]}]
  incr delays
}
foreach inst [$block getInsts] {
  if {[string match fabric_clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 966 [format "%d buffers at the fabric clock root, core registers clocked %.1f later" $delays $gap]
detailed_placement
estimate_parasitics -placement

source [file join $::env(DESIGN_DIR) scan_order.tcl]

# the new lockup latch takes its bound from the constraints
read_sdc $::env(FUNC_SDC_FILE)
detailed_placement
estimate_parasitics -placement

report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"] \
  -group_path_count 3 -format end
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"] \
  -group_path_count 3 -format end
report_clock_skew

# hold ends before repair, by kind
set hold_report $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end > $hold_report
set kinds [dict create "scan hop" 0 "SRAM input" 0 functional 0]
set handle [open $hold_report r]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)/(\S+) \((\S+)\).*VIOLATED} $line -> inst pin master]} {
    continue
  }
  if {$master == "fakeram_256x128"} {
    dict incr kinds "SRAM input"
  } elseif {$pin == "SI"} {
    dict incr kinds "scan hop"
  } else {
    dict incr kinds functional
  }
}
close $handle
utl::info FLW 967 "hold ends before repair: [join [lmap {kind number} $kinds {format "%d %s" $number $kind}] {, }]"

repair_timing_helper -setup

# The hold cells are barred with the platform's other small cells, but one of
# them does the work of several buffers on the scan hops and SRAM inputs.
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing after repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(RESULTS_DIR)/4_cts.def
