# clock wire estimate
# The platform estimates clock wires at the resistance of the thin layers, while
# the tree is routed on M4 and above, so its estimate takes M5's.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers that feed them. Their pins are disconnected here and joined to the
# register tree after it, at a lead of our choosing.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    utl::error FLW 961 "[$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 962 "took [llength $::sram_clock_pins] SRAM clock pins off the clock tree"
