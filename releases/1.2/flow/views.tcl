# Each timing model is written in a session of its own corner: with several
# corners loaded the fast model takes the slow clock-to-output and hides hold
# at the top.
set corners $::env(VIEW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library $::env(VIEW_LIBS_$corners) {
    read_liberty $library
  }
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/layer_rc.tcl
if {[info exists ::env(VIEW_TIMER_SETTINGS)]} {
  source $::env(VIEW_TIMER_SETTINGS)
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(VIEW_SPEF)]} {
  write_spef $::env(VIEW_SPEF)
}

# constraints of one mode, with the port budgets tied to this layout's clock tree
if {[info exists ::env(VIEW_MODE_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_MODE_SDC)
  write_sdc $::env(VIEW_SDC_OUT)
}

# timing model of one mode
if {[info exists ::env(VIEW_MODEL_SDC)]} {
  read_sdc $::env(VIEW_MODEL_SDC)
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_MODEL_OUT)

  # the port budgets count from the mean arrival at the registers, which the model's header states
  set ::clock_tree_built 1
  source $::env(VIEW_ARRIVAL_HELPER)
  set arrivals [open $::env(VIEW_MODEL_OUT).arrival w]
  foreach clock [all_clocks] {
    puts $arrivals [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  close $arrivals
}

# abstract
# The supply pins are the M9 straps that the grid script makes pins of, and
# the M8 straps are added to them, so that the SoC can join either layer. The
# writer blocks every layer over the whole rectangle, notch included, and the
# obstructions are drawn again over the L after it.
if {[info exists ::env(VIEW_LEF)]} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set strap_layer [$tech findLayer M8]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        odb::dbBox_create $bpin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    $bpin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
