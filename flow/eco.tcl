source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_IN).odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(DESIGN_DIR)/layer_rc.tcl
define_process_corner -ext_model_index 0 X

# Timing sees the extracted wires only once they are read back as SPEF, for
# each corner, or the fast corner keeps the slow one's.
proc timing_summary {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_OUT).spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_OUT).spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  utl::info FLW 971 [format "%s: setup %.1f, hold %.1f, slew %d, capacitance %d, fanout %d" \
    $label $setup $hold $slews $loads $fanouts]
  return [expr {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) || $slews + $loads + $fanouts > 0}]
}

# bare input ports
# Repair before the ECO can fold an input port's buffer into the logic behind
# it, which leaves the port driving that logic directly, or put a new buffer
# in its place near the loads, which leaves the wire back to the pin as load on
# the port. Either shows in a timing model, whose pin has one capacitance and
# no wire.
source [file join $::env(DESIGN_DIR) port_buffers.tcl]
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]
        || [pin_distance_um $bterm $iterm] > $::env(PORT_BUFFER_REACH_UM)} {
      lappend bare_ports $net
      break
    }
  }
}

# timing on the extracted routes
# The database is written ahead of each extraction, which drops the router's
# patches.
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
if {![timing_summary "routed"] && [llength $bare_ports] == 0} {
  utl::info FLW 972 "nothing to mend, the routed design is kept as it is"
  exit
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair round
# Fillers are taken out so that new and resized cells find room, and the
# routes of every net that the edits touch are redone at the end of the
# incremental session. Each repair runs only where its check fails, because a
# repair without misses still resizes cells across the design.
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/pre_global_route.tcl
remove_fillers
global_route -start_incremental
foreach net $bare_ports {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name port_buffer -net_name port_net]
  $buffer setDoNotTouch 1
  place_beside_pin $buffer [lindex [$net getBTerms] 0]
  utl::info FLW 973 "[$net getName] gets a port buffer"
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
  repair_design
}
if {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
  set_dont_use $::env(HOLD_CELLS)
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

timing_summary "after the repair round"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
