# clock wire estimate
# The platform estimates clock wires at the resistance of the thin layers, while
# the tree is routed on M4 and above, so its estimate takes M5's.
set_wire_rc -clock -layer M5

# SRAM clock gates on the tree
# Each pair's clock gate, which drives both of its macros, stays on the tree,
# and the tree builder builds the pair's branch to the macros' insertion delay
# in the layout's copy of their view (flow/config.mk). The gate takes its LVT
# twin and stands just outside the edge of the pair that its macros' pins face,
# at the first clock pin's height. The outer macro's pin faces the channel
# without rows, so its wire runs over the inner macro on M5 and above.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[set fast_gate [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]] == "NULL"} {
  utl::error FLW 961 "clock gate master $::env(SRAM_CLOCK_GATE) is missing"
}
set ::sram_clock_pins {}
set ::sram_clock_gates [dict create]
foreach inst [$block getInsts] {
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
    if {[[$gate findITerm CLK] getNet] == "NULL"} {
      utl::error FLW 961 "clock gate $gate_name has no clock"
    }
    dict set ::sram_clock_gates $gate_name {}
    $gate swapMaster $fast_gate
  }
  dict lappend ::sram_clock_gates $gate_name [$inst getName]
  lappend ::sram_clock_pins [list [$inst getName] $gate_name]
}

dict for {gate_name members} $::sram_clock_gates {
  set gate [$block findInst $gate_name]
  set gate_width [[$gate getMaster] getWidth]
  set inst [$block findInst [lindex $members 0]]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set pair_box [$inst getBBox]
  set x_min [$pair_box xMin]
  set x_max [$pair_box xMax]
  foreach member $members {
    set box [[$block findInst $member] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
  }
  if {$pin_x - [$pair_box xMin] < [$pair_box xMax] - $pin_x} {
    set x [expr {$x_min - round($::env(SRAM_SLOT_HALO_UM) * $dbu) - $gate_width}]
  } else {
    set x [expr {$x_max + round($::env(SRAM_SLOT_HALO_UM) * $dbu)}]
  }
  $gate setLocation $x [expr {$pin_y - $row_height / 2}]
  $gate setPlacementStatus PLACED
}
detailed_placement
utl::info FLW 962 "[dict size $::sram_clock_gates] clock gates of [llength $::sram_clock_pins] SRAMs beside their pairs, on the tree"
