# timing repair after the clock tree
# It runs here, on the kit's view of the macros, and not in the clock tree
# step, whose copy of the view makes repair take the macros for hardened blocks.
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


# layer adjustments
# M2 carries most pin access and M3 most short hops, so global routing leaves
# them more room than the layers above to keep detailed routing short.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
