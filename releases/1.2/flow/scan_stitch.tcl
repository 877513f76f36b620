set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)

# Flops and scan enable loads are ordered along a serpentine over vertical
# strips 10 um wide, up one strip and down the next.
set strip_width [expr {10.0 * $dbu}]

# clock domain of a net, through clock gates and buffers
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_root($name)]} {
    return $::scan_clock_root($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set ::scan_clock_root($name) [$bterm getName]
      return [$bterm getName]
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == ""} {
    utl::error FLW 951 "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    set upstream [[$inst findITerm CLK] getNet]
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    set upstream [[$inst findITerm A] getNet]
  } else {
    utl::error FLW 952 "clock net $name is driven by [$inst getName] ($master)"
  }
  set root [clock_root $upstream]
  set ::scan_clock_root($name) $root
  return $root
}

# scan flops with place and domain
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] != "NULL"} {
    utl::error FLW 953 "[$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni {core_clk fabric_clk}} {
    utl::error FLW 954 "[$inst getName] is clocked from $domain"
  }
  # a synchronizer's first stage must feed its next stage alone
  set synchronizer [regexp {(^|[./])u_[^./]*sync[^./]*[./]first_stage} [$inst getName]]
  set strip [expr {int($x / $strip_width)}]
  set along [expr {$strip % 2 ? -$y : $y}]
  lappend flops [list $strip $along $inst $domain $synchronizer]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 955 "only $total scan flops for $chain_count chains"
}

# Chains are consecutive pieces of the serpentine order. In each one the
# fabric flops come first, so that it crosses into the core domain once.
set chains {}
set carried {}
set crossing_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set piece [lrange $flops $first $last]
  set fabric [lsearch -all -inline -index 3 $piece fabric_clk]
  set core [lsearch -all -inline -index 3 $piece core_clk]

  # The last fabric flop drives the lockup latch, whose data input is no scan
  # pin that scan_en turns off, so a synchronizer there would feed logic other
  # than its next stage. A chain whose fabric flops are all synchronizers hands
  # them to an earlier chain whose fabric flops end on another flop.
  set fabric [concat $carried $fabric]
  set carried {}
  if {[llength $core] > 0 && [llength $fabric] > 0 && [lindex $fabric end 4]} {
    set index [lsearch -index 4 $fabric 0]
    if {$index >= 0} {
      set entry [lindex $fabric $index]
      set fabric [lreplace $fabric $index $index [lindex $fabric end]]
      set fabric [lreplace $fabric end end $entry]
    } elseif {[llength $crossing_chains] > 0} {
      set target [lindex $crossing_chains end]
      lset chains $target [concat $fabric [lindex $chains $target]]
      set fabric {}
    } else {
      set carried $fabric
      set fabric {}
    }
  }
  if {[llength $fabric] > 0 && ![lindex $fabric end 4]} {
    lappend crossing_chains $chain
  }
  set order [concat $fabric $core]

  # A chain must not end on a synchronizer, whose first stage would then
  # drive the scan output directly.
  if {[lindex $order end 4]} {
    set tail_domain [lindex $order end 3]
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set entry [lindex $order $index]
      if {![lindex $entry 4] && [lindex $entry 3] == $tail_domain} {
        set order [lreplace $order $index $index [lindex $order end]]
        set order [lreplace $order end end $entry]
        break
      }
    }
    if {[lindex $order end 4]} {
      utl::error FLW 956 "chain $chain can only end on a synchronizer"
    }
  }
  lappend chains $order
}
if {[llength $carried] > 0} {
  utl::error FLW 958 "no chain can take the fabric synchronizers ahead of its lockup latch"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc vt_suffix {inst} {
  regexp {(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix
  return $suffix
}

proc new_cell {master_name name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 957 "cell $master_name not found"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  set previous ""
  set lockups 0
  foreach entry $order {
    lassign $entry strip along inst domain
    if {$previous != "" && [lindex $previous 3] == "fabric_clk" && $domain == "core_clk"} {
      set launch [lindex $previous 2]
      set latch [new_cell DLLx1[vt_suffix $launch] "scan_lockup_$chain" $launch]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $entry
  }

  # The scan output was tied low until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net != "NULL"} {
    $port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set tail [lindex $previous 2]
  set buffer [new_cell BUFx2[vt_suffix $tail] "scan_out_buffer_$chain" $tail]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $out_net
  $port connect $out_net

  lappend lengths [llength $order]
  puts $report "chain $chain length [llength $order] lockups $lockups head [[lindex $order 0 2] getName] tail [$tail getName]"
}

set mean [expr {double($total) / $chain_count}]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts $report [format "flops %d mean %.1f spread %.4f" $total $mean $spread]
close $report
if {$spread > $::env(SCAN_BALANCE)} {
  utl::error FLW 958 [format "chain lengths spread %.2f%% of their mean" [expr {100 * $spread}]]
}
utl::info FLW 959 "stitched $total flops into $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# scan enable tree
# The enable is held constant in the functional constraints, so timing repair
# sees no load limit on it and would leave every scan flop on one net, or take
# buffers out of a tree as it sees fit. The tree is built here by location, a
# level at a time, and its buffers and lowest nets are kept from repair. The
# nets above run across the die and are left to repair for their slew.
set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set tree {}
while {1} {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set strip [expr {int($x / $strip_width)}]
    lappend loads [list $strip [expr {$strip % 2 ? -$y : $y}] $iterm]
  }
  if {[llength $loads] <= $fanout} {
    break
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]

  # buffers above the lowest level drive nets across the die, and BUFx4 left
  # 0.42 ns of slew on them at the slow corner
  set strength [expr {$level == 0 ? "BUFx4" : "BUFx12f"}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $fanout}] [expr {($group + 1) * $fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 2] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set first [[lindex $members 0 2] getInst]
    set buffer [new_cell $strength[vt_suffix $first] "scan_enable_buffer_${level}_$group" $first]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group"]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend tree $buffer
    if {$level == 0} {
      lappend tree $net
    }
  }
  utl::info FLW 960 "scan enable level $level: $groups buffers"
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
