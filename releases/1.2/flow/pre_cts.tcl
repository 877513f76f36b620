# clock wire estimate
# The platform estimates clock wires at the resistance of the thin layers, while
# the tree is routed on M4 and above, so its estimate takes M5's.
set_wire_rc -clock -layer M5

# SRAM clock gates off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers that feed them. The clock gate of each pair, which drives both of
# its macros, is disconnected here and joined to the register tree after it, at
# a lead of our choosing. The gate takes its LVT twin, which the cell models of
# the simulations lack, to shorten the macros' clock.
set ::sram_clock_pins {}
set ::sram_clock_gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeram_256x128"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net == "NULL"} {
    utl::error FLW 961 "[$inst getName] has no clock"
  }
  set gate ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
    }
  }
  if {$gate == "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 961 "[$inst getName] is not clocked through a clock gate"
  }
  set gate_name [$gate getName]
  if {![dict exists $::sram_clock_gates $gate_name]} {
    set gate_clock [$gate findITerm CLK]
    set root [$gate_clock getNet]
    if {$root == "NULL"} {
      utl::error FLW 961 "clock gate $gate_name has no clock"
    }
    dict set ::sram_clock_gates $gate_name [$root getName]
    $gate_clock disconnect
    if {[set fast_gate [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]] == "NULL"} {
      utl::error FLW 961 "clock gate master $::env(SRAM_CLOCK_GATE) is missing"
    }
    $gate swapMaster $fast_gate
  }
  lappend ::sram_clock_pins [list [$inst getName] [dict get $::sram_clock_gates $gate_name] $gate_name]
}
utl::info FLW 962 "took [dict size $::sram_clock_gates] clock gates of [llength $::sram_clock_pins] SRAMs off the clock tree"
