set block [ord::get_db_block]

# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# SRAM clock leads
# Each pair's lead is taken against the earliest register that launches into
# either of its macros, at the fast corner, as the clock record takes it.
proc pair_launch_arrival {members} {
  set earliest ""
  foreach inst_name $members {
    set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input && name != clk"]
    foreach clock_pin [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
      if {![get_property $clock_pin is_register_clock]
          || [get_full_name [get_cells -of_objects $clock_pin]] eq $inst_name} {
        continue
      }
      set arrival [get_property $clock_pin arrival_min_rise]
      if {$earliest == "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}

dict for {gate_name members} $::sram_clock_gates {
  set reference [pair_launch_arrival $members]
  if {$reference == ""} {
    utl::error FLW 964 "no register launches into the pair of $gate_name"
  }
  foreach inst_name $members {
    set macro_pin [get_pins $inst_name/clk]
    utl::info FLW 965 [format "%s: %.1f ps ahead of the pair's earliest launching register at the fast corner (aim %d to %d), clock at %.1f ps slow" \
      $inst_name [expr {$reference - [get_property $macro_pin arrival_min_rise]}] $::env(SRAM_CLOCK_LEAD) \
      [expr {$::env(SRAM_CLOCK_LEAD) + $::env(SRAM_CLOCK_LEAD_SPAN)}] [get_property $macro_pin arrival_max_rise]]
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

write_def $::env(RESULTS_DIR)/4_cts.def
