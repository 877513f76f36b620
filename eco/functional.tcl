source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_IN).odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(DESIGN_DIR)/layer_rc.tcl

set start_block [ord::get_db_block]

# incremental session
# Fillers give way to the new cells and are placed again once the patch is
# routed. Every other cell of release 1.0 keeps its place.
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/pre_global_route.tcl
remove_fillers
global_route -start_incremental

# logic patch
source $::env(ECO_PATCH)
utl::info FLW 981 "patch: [llength $eco_new_instances] cells added, [llength $eco_touched_nets] routed nets touched"

# spare cell groups
source $::env(ECO_SPARES)

# legalization of the new cells alone
set new_cells [dict create]
foreach name $eco_new_instances {
  dict set new_cells $name 1
}
set locked {}
foreach inst [$start_block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name] && ![string match spare_* $name] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name $eco_new_instances {
  set inst [$start_block findInst $name]
  lassign [$inst getLocation] x y
  utl::info FLW 982 [format "%s at %.3f %.3f um" $name [expr {double($x) / [$start_block getDefUnits]}] \
    [expr {double($y) / [$start_block getDefUnits]}]]
}

# routes of the touched nets are redone
foreach name $eco_touched_nets {
  set net [$start_block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
