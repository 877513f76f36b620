set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

read_verilog $::env(NETLIST_IN)
link_design $::env(NETLIST_TOP)

write_def $::env(NETLIST_DEF)
