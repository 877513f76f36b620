# The router's database is not readable by other tools, so every stage that
# later checks read also leaves a DEF.
write_def $::env(RESULTS_DIR)/2_floorplan.def

# both supplies in one piece before placement
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
