set block [ord::get_db_block]

# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from a net of
# its clock's register tree that is driven about SRAM_CLOCK_LEAD, plus the
# buffer's own 15 ps, ahead of the registers' leaf nets, never later. Each
# picosecond of extra lead weighs as a micron of wire to the buffer. Only
# buffers and inverters lead to such a net, never a clock gate, and its
# inverters are even.
# The lead covers the macros' 50 ps hold on every input, which would otherwise
# take a few delay cells on each of the 14 x 138 inputs, while setup into the
# macros, whose inputs come from registers beside them, has time to spare.
proc clock_tree_nets {root_name} {
  set found {}
  set front [list [list [[ord::get_db_block] findNet $root_name] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "CLK"} {
          set leaf 1
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        }
      }
      if {$parity == 0} {
        lappend found [list $net $leaf]
      }
    }
    set front $next
  }
  return $found
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] == "BLOCK" || [string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest == "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  return $nearest
}

set dbu [$block getDefUnits]
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set count 0
foreach root [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]] {
  set candidates {}
  set leaf_arrivals {}
  foreach entry [clock_tree_nets $root] {
    lassign $entry net leaf
    set arrival [driver_arrival $net]
    if {$arrival == ""} {
      continue
    }
    lappend candidates [list $net $arrival]
    if {$leaf} {
      lappend leaf_arrivals $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals] - $lead - 15}]
  utl::info FLW 963 [format "%s: %d tree nets, leaves driven at %.1f on average, SRAM buffers fed at %.1f" \
    $root [llength $candidates] [expr {$target + $lead + 15}] $target]

  foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    if {$net_name != $root} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival
      if {$arrival > $target + 15} {
        continue
      }
      set distance [net_distance $net $pin_x $pin_y]
      set cost [expr {$target - $arrival + double($distance) / $dbu}]
      if {$best == "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if {$best == ""} {
      utl::error FLW 964 "no net of the $root tree near [format %.1f $target] for $inst_name"
    }

    # own buffer beside the clock pin
    set box [[$block findInst $inst_name] getBBox]
    set gaps [list \
      left [expr {$pin_x - [$box xMin]}] right [expr {[$box xMax] - $pin_x}] \
      bottom [expr {$pin_y - [$box yMin]}] top [expr {[$box yMax] - $pin_y}]]
    set x $pin_x
    set y $pin_y
    switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
      left {set x [expr {[$box xMin] - 2 * $dbu}]}
      right {set x [expr {[$box xMax] + 2 * $dbu}]}
      bottom {set y [expr {[$box yMin] - 2 * $dbu}]}
      top {set y [expr {[$box yMax] + 2 * $dbu}]}
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
    utl::info FLW 965 [format "%s clk by a buffer on %s, driven at %.1f, %.1f um away" $inst_name [$best getName] \
      $best_arrival [expr {double($best_distance) / $dbu}]]
  }
}
detailed_placement
estimate_parasitics -placement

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
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"] \
  -group_path_count 3 -format end
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"] \
  -group_path_count 3 -format end
report_clock_skew

# hold ends before repair, for the count by kind
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end \
  > $::env(REPORTS_DIR)/4_hold_before_repair.rpt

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
