# timing repair after the clock tree, ahead of global routing
# It runs at the start of the global routing step, on the kit's view of the
# macros, and not in the clock tree step, whose copy of the view makes repair
# take the macros for hardened blocks. The ECO sources the layer adjustments
# alone (pre_global_route.tcl), since a repair without misses still resizes
# cells across the design.
# The step bars the cells of DONT_USE_CELLS only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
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

source [file join $::env(DESIGN_DIR) pre_global_route.tcl]
