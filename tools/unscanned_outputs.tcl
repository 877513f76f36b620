set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fake*.lef]] {
  read_lef $lef
}
read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN)

# the rtl ties scan_out low and the chains drive it after stitching, so equivalence
# compares both netlists without these ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
