# setup repair before the clock tree
# The flow's placement steps repair only slew and load, so the few paths that
# the timing-driven placer leaves short are mended here. This step of the flow
# does not bar the cells of DONT_USE_CELLS by itself.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def
