# setup repair before the clock tree
# The flow's placement steps repair only slew and load, so the few paths that
# the timing-driven placer leaves short are mended here. This step of the flow
# does not bar the cells of DONT_USE_CELLS by itself.
set_dont_use $::env(DONT_USE_CELLS)

# The stitching added lockup latches, whose bound the constraints set only
# where the latches exist, so the constraints are read again.
read_sdc $::env(FUNC_SDC_FILE)

# input port buffers beside their pins
source [file join $::env(DESIGN_DIR) port_buffers.tcl]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer != "" && [place_beside_pin $buffer $bterm]} {
    incr moved
  }
}
utl::info FLW 925 "moved $moved input port buffers beside their pins"
detailed_placement

# test nets
# The constraints hold scan_en and test_mode constant, so repair leaves their
# nets alone, while their slew is still limited. They are repaired once with the
# case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_sdc $::env(FUNC_SDC_FILE)
detailed_placement

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# spare cells for later metal-only changes, placed in the free sites left by
# the legalized design and kept off the chains
set ::env(MACRO_ROWS_HALO_X) $::env(SPARE_HALO_X_UM)
set ::env(MACRO_ROWS_HALO_Y) $::env(SPARE_HALO_Y_UM)
# the script's procedures share its variables at the global level, where the
# flow's hook procedure does not run
uplevel #0 [list source [file join $::env(DESIGN_DIR) .. eco spare_cells.tcl]]
check_placement -verbose

write_def $::env(RESULTS_DIR)/3_place.def
