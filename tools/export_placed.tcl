read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)

# taps carry no logic
set taps {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match TAPCELL* [$master getName]]} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(PLACED_NETLIST)
