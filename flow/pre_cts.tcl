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

# related clock gates on one feed
# Registers behind two clock gates that pass data to each other through at most
# two cells (read_data to transport_data, best to row_word) meet hold only by
# the skew between the two gates' branches. The tree builder fed such gates,
# though they stood side by side, from branches that part one or two levels
# below the root, so that most of both clock paths was not common and carried
# OCV: the row_word and transport_data registers alone held 755 of the 2,037
# hold cells of the layout of f7b456c.
# Gates linked by at least CLOCK_GROUP_LINKS such registers, on the same clock
# net and within CLOCK_GROUP_REACH_UM of each other, are joined into groups,
# and each group's gates are fed by a clock buffer of their own at their
# centre, which the tree builder then balances as one sink with the time
# behind it. The builder may copy a group's buffer where its gates stand
# apart. The macro clock gates stay out of the groups.
proc clock_pin_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [set net [$iterm getNet]] == "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}
set ::clock_gate_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [clock_pin_driver $inst CLK]
  if {$driver != "" && [string match ICG* [[$driver getMaster] getName]]} {
    dict set ::clock_gate_of [$inst getName] [$driver getName]
  }
}
# the registers that drive a net, through at most depth cells
proc launching_registers {net depth} {
  set found {}
  if {$net == "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::clock_gate_of [$inst getName]]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && ![[$inst getMaster] isSequential]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[launching_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set links [dict create]
dict for {register gate} $::clock_gate_of {
  set data [[$block findInst $register] findITerm D]
  if {$data == "NULL"} {
    continue
  }
  foreach source_gate [lsort -unique [lmap source [launching_registers [$data getNet] 2] {dict get $::clock_gate_of $source}]] {
    if {$source_gate ne $gate} {
      dict incr links [lsort [list $source_gate $gate]]
    }
  }
}
proc group_root {name} {
  while {[dict get $::group_parent $name] ne $name} {
    set name [dict get $::group_parent $name]
  }
  return $name
}
set ::group_parent [dict create]
set reach [expr {round($::env(CLOCK_GROUP_REACH_UM) * $dbu)}]
dict for {pair count} $links {
  lassign $pair first second
  if {$count < $::env(CLOCK_GROUP_LINKS)
      || [dict exists $::sram_clock_gates $first] || [dict exists $::sram_clock_gates $second]} {
    continue
  }
  set first_inst [$block findInst $first]
  set second_inst [$block findInst $second]
  if {[[$first_inst findITerm CLK] getNet] ne [[$second_inst findITerm CLK] getNet]} {
    continue
  }
  lassign [$first_inst getLocation] x1 y1
  lassign [$second_inst getLocation] x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) > $reach} {
    continue
  }
  foreach name $pair {
    if {![dict exists $::group_parent $name]} {
      dict set ::group_parent $name $name
    }
  }
  dict set ::group_parent [group_root $first] [group_root $second]
}
set groups [dict create]
foreach name [lsort [dict keys $::group_parent]] {
  dict lappend groups [group_root $name] $name
}
if {[set group_buffer [[ord::get_db] findMaster $::env(CLOCK_GROUP_BUFFER)]] == "NULL"} {
  utl::error FLW 977 "clock buffer master $::env(CLOCK_GROUP_BUFFER) is missing"
}
set group_index 0
foreach members [lsort [dict values $groups]] {
  set clock_net [[[$block findInst [lindex $members 0]] findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block $group_buffer clock_group_$group_index]
  set feed [odb::dbNet_create $block clock_group_net_$group_index]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $feed
  set sum_x 0
  set sum_y 0
  foreach name $members {
    set gate [$block findInst $name]
    [$gate findITerm CLK] connect $feed
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set n [llength $members]
  $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 978 "clock_group_$group_index feeds $n clock gates: [join $members {, }]"
  incr group_index
}
utl::info FLW 979 "$group_index clock buffers feed [dict size $::group_parent] related clock gates"
detailed_placement
utl::info FLW 962 "[dict size $::sram_clock_gates] clock gates of [llength $::sram_clock_pins] SRAMs beside their pairs, on the tree"
