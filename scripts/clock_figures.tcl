# One session of the timer for each mode and corner, because a session with
# several corners mixes their clock latencies.

proc fail {message} {
  puts "clock_figures: FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] sta_design.tcl]
require_inputs FIGURES
set corner $::env(FIGURES_CORNER)

# design and parasitics
load_routed_design $::env(FIGURES_LIBS) $::env(FIGURES_NETLIST) $::env(FIGURES_SPEF)

# constraints after the clock tree, so that the port budgets count from the tree
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FIGURES_SDC)} message]} {
  fail $message
}
set mode [file rootname [file tail $::env(FIGURES_SDC)]]
if {$mode ni {func shift}} {
  fail "$::env(FIGURES_SDC) names no mode, func or shift"
}

# The timer passes no clock edge through an ICG whose SE is held at 1, so in
# shift the gated registers would go untimed. Their SE pins are held at 0 here
# instead, which leaves every clock path as it is.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}

# an untimed pin reads INF
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# midway between the early and the late arrival, as the port budgets take it
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![timed $early] || ![timed $late]} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  get_name [lindex $clocks 0]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]
}

set out [open $::env(FIGURES_OUT) w]
puts $out "# clock figures, mode $mode, corner $corner, in ps"
puts $out "# netlist $::env(FIGURES_NETLIST)"
puts $out "# parasitics $::env(FIGURES_SPEF)"

# insertion delay, the mean over every register of the clock
set insertion {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set insertion $name [mean_clock_arrival $name]
  puts $out [format "insertion %s %.1f" $name [dict get $insertion $name]]
}

# registers that the data ports touch
if {$mode eq "func"} {
  set groups {
    "part stream" {part_t*}
    "root stream" {root_t*}
    "detections" {detect_t*}
    "AHB-Lite" {ahb_h*}
  }
  set flops {}
  foreach instance [all_registers -edge_triggered -cells] {
    if {![get_property $instance is_memory]} {
      dict set flops [get_full_name $instance] 1
    }
  }
  set by_clock {}
  puts $out "# group clock registers mean min max largest_offset_from_insertion"
  foreach {group pattern} $groups {
    set registers {}
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
      } else {
        set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
      }
      foreach pin $reached {
        set instance [get_cells -of_objects $pin]
        if {[dict exists $flops [get_full_name $instance]]} {
          dict set registers [get_full_name $instance] $instance
        }
      }
    }
    if {![dict size $registers]} {
      fail "no register is reached from the ports $pattern"
    }
    set times {}
    dict for {name instance} $registers {
      set pin [get_pins -of_objects $instance -filter "is_register_clock == 1"]
      if {[llength $pin] != 1} {
        fail "$name has [llength $pin] clock pins"
      }
      dict lappend times [clock_of $pin] [arrival $pin rise]
      dict set by_clock [clock_of $pin] $name [arrival $pin rise]
    }
    dict for {clock values} $times {
      lassign [summary $values] count mean low high
      set centre [dict get $insertion $clock]
      set offset [expr {max($high - $centre, $centre - $low)}]
      puts $out [format "group {%s} %s %d %.1f %.1f %.1f %.1f" $group $clock $count $mean $low $high $offset]
    }
  }
  puts $out "# clock registers mean min max spread largest_offset_from_insertion"
  dict for {clock registers} $by_clock {
    lassign [summary [dict values $registers]] count mean low high
    set centre [dict get $insertion $clock]
    set offset [expr {max($high - $centre, $centre - $low)}]
    puts $out [format "port_registers %s %d %.1f %.1f %.1f %.1f %.1f" $clock $count $mean $low $high \
      [expr {$high - $low}] $offset]
  }
}

# lockup latches, in shift, where both clock pins come from one tester clock
# The setup slack of the hop behind a latch is how far the capturing clock pin
# may lead the latch's clock pin, and its hold slack how far it may trail.
if {$mode eq "shift"} {
  set latches [all_registers -level_sensitive -cells]
  if {![llength $latches]} {
    fail "no lockup latch in the netlist"
  }
  puts $out "# latch latch_clock opens_at capture capture_clock captures_at setup_slack hold_slack"
  foreach latch $latches {
    set enable [get_pins -of_objects $latch -filter "is_register_clock == 1"]
    set output [get_pins -of_objects $latch -filter "direction == output"]
    set ends [get_fanout -from $output -endpoints_only -flat -trace_arcs enabled]
    if {[llength $ends] != 1} {
      fail "[get_full_name $latch] reaches [llength $ends] endpoints"
    }
    set end [lindex $ends 0]
    set capture [get_cells -of_objects $end]
    set capture_clock [get_pins -of_objects $capture -filter "is_register_clock == 1"]
    set setup [get_property $end slack_max]
    set hold [get_property $end slack_min]
    if {![timed $setup] || ![timed $hold]} {
      fail "[get_full_name $end] is not timed"
    }
    puts $out [format "lockup %s %s %.1f %s %s %.1f %.1f %.1f" [get_full_name $latch] [clock_of $enable] \
      [arrival $enable fall] [get_full_name $end] [clock_of $capture_clock] [arrival $capture_clock rise] $setup $hold]
  }
}

close $out
puts "clock_figures: $::env(FIGURES_OUT)"
