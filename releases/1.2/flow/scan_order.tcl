# The chains are stitched by location after global placement, before any
# clock tree exists, so consecutive flops often sit under different clock
# gates whose branches arrive tens of ps apart, and hold repair pads each such
# hop. With the tree built, every chain is ordered again: flops under one leaf
# net follow each other, leaves under one gate follow each other, and a hop
# into a later clock is taken only where nothing near is earlier.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# domain and nearest clock gate of a clock net
proc clock_source {net} {
  set name [$net getName]
  if {[info exists ::clock_source($name)]} {
    return $::clock_source($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set ::clock_source($name) [list [$bterm getName] root]
      return $::clock_source($name)
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == ""} {
    utl::error FLW 981 "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    lassign [clock_source [[$inst findITerm CLK] getNet]] domain
    set source [list $domain [$inst getName]]
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    set source [clock_source [[$inst findITerm A] getNet]]
  } else {
    utl::error FLW 982 "clock net $name is driven by [$inst getName] ($master)"
  }
  set ::clock_source($name) $source
  return $source
}

proc chain_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# ends of the present chains
# From each scan input the net that reaches the head flop is found through
# any buffers, and from each scan output the pin that the tail flop drives.
set head_nets {}
set tail_sinks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[llength $loads] != 1} {
      utl::error FLW 983 "scan_in\[$chain\] reaches [llength $loads] pins on [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {![chain_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  lappend head_nets $net

  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net [$sink getNet]
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
    if {$driver == ""} {
      utl::error FLW 984 "scan_out\[$chain\] has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {![chain_buffer $inst]} {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    utl::error FLW 985 "scan_out\[$chain\] is driven by [$inst getName]"
  }
  lappend tail_sinks $sink
}

# flops with place, domain, gate, leaf and clock arrival
set flops_file $::env(RESULTS_DIR)/scan_flops.txt
set chains_file $::env(RESULTS_DIR)/scan_order.txt
set handle [open $flops_file w]
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [clock_source $leaf] domain gate
  if {$domain ni {core_clk fabric_clk}} {
    utl::error FLW 986 "[$inst getName] is clocked from $domain"
  }
  lassign [$inst getLocation] x y
  set name [$inst getName]
  set arrival [get_property [get_pins "$name/CLK"] arrival_min_rise]
  # a synchronizer's first stage must feed its next stage alone
  set synchronizer [regexp {(^|[./])u_[^./]*sync[^./]*[./]first_stage} $name]
  puts $handle [format "%s %d %d %s %s %s %.2f %d" $name $x $y $domain $gate [$leaf getName] $arrival $synchronizer]
  incr flop_count
}
close $handle

# The weight prices a ps of hold lost on a hop as that many um of wire. The
# tolerance is the skew that a hop within one gate's branch can take, since
# the flop's own clock-to-output at the fast corner covers it.
exec python3 [file join $::env(DESIGN_DIR) scan_order.py] $flops_file $chains_file \
  --count $chain_count --first-domain fabric_clk --weight $::env(SCAN_ORDER_WEIGHT) \
  --tolerance $::env(SCAN_ORDER_TOLERANCE)

# old stitching off
set old_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  } elseif {[regexp {^DLL} $master] && [string match scan_lockup_* [$inst getName]]} {
    foreach pin {D Q CLK} {
      lappend old_nets [[[$inst findITerm $pin] getNet] getName]
    }
    odb::dbInst_destroy $inst
  }
}
foreach sink $tail_sinks {
  lappend old_nets [[$sink getNet] getName]
  $sink disconnect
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

proc domain_of {inst} {
  lindex [clock_source [[$inst findITerm CLK] getNet]] 0
}

proc move_beside {inst near} {
  lassign [$near getLocation] x y
  $inst setLocation $x $y
}

# new stitching
set report [open $::env(REPORTS_DIR)/scan_chains_cts.rpt w]
set handle [open $chains_file r]
set lengths {}
set hops_across_gates 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[gets $handle line] < 0} {
    utl::error FLW 987 "the order holds fewer than $chain_count chains"
  }
  set order [lmap name $line {$block findInst $name}]
  set net [lindex $head_nets $chain]
  set driver [lindex [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
  if {$driver != ""} {
    move_beside [$driver getInst] [lindex $order 0]
  }

  set previous ""
  set lockups 0
  foreach inst $order {
    if {$previous != "" && [domain_of $previous] != [domain_of $inst]} {
      regexp {(_ASAP7_75t_[A-Z]+)$} [[$previous getMaster] getName] -> suffix
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1$suffix] "scan_lockup_$chain"]
      move_beside $latch $previous
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    } elseif {$previous != "" && [lindex [clock_source [[$previous findITerm CLK] getNet]] 1] != \
              [lindex [clock_source [[$inst findITerm CLK] getNet]] 1]} {
      incr hops_across_gates
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
  }

  set sink [lindex $tail_sinks $chain]
  $sink connect $net
  if {[string match *dbITerm* $sink]} {
    move_beside [$sink getInst] $previous
  }
  lappend lengths [llength $order]
  puts $report "chain $chain length [llength $order] lockups $lockups head [[lindex $order 0] getName] tail [$previous getName]"
}
close $handle

# buffers and nets that the old stitching leaves without loads
proc unloaded {net} {
  expr {[llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]] == 0 \
        && [llength [$net getBTerms]] == 0}
}

set removed 0
while {[llength $old_nets]} {
  set next {}
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net == "NULL" || ![unloaded $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [chain_buffer $inst]} {
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$upstream != "NULL"} {
          lappend next [$upstream getName]
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set old_nets $next
}
utl::info FLW 991 "$removed buffers of the old chains taken out"

set mean [expr {double($flop_count) / $chain_count}]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts $report [format "flops %d mean %.1f spread %.4f" $flop_count $mean $spread]
close $report
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
  utl::error FLW 988 "the order holds [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"
}
if {$spread > $::env(SCAN_BALANCE)} {
  utl::error FLW 989 [format "chain lengths spread %.2f%% of their mean" [expr {100 * $spread}]]
}
utl::info FLW 990 "ordered $flop_count flops into $chain_count chains by clock leaf, $hops_across_gates hops between clock gates"
