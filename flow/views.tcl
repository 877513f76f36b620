# hand-off views of one corner
# Each corner is written in a session of its own: with several corners loaded
# the fast model takes the slow clock-to-output and hides hold at the top.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/layer_rc.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/dpm_scorer.spef
write_timing_model -library_name dpm_scorer_$::env(VIEW_CORNER) $::env(VIEW_DIR)/dpm_scorer_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dpm_scorer.lef
