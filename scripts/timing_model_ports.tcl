foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
if {[info exists ::env(TIMING_MODEL)]} {
  read_liberty $::env(TIMING_MODEL)
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
}
read_sdc $::env(TIMING_SDC)


proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

proc capacitance {net} {
  with_output_to_variable text [list report_net -digits 4 $net]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance for net $net"
  }
  if {$high eq ""} {
    set high $low
  }
  return $high
}

proc slack {object property} {
  set value [get_property $object $property]
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return "-"
}

set out [open $::env(TIMING_OUT) w]

# every port
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set load "-"
  if {$direction eq "input"} {
    set load [capacitance $name]
  }
  set pins [llength [get_pins -quiet -of_objects [get_nets $name]]]
  puts $out "port $name $direction $load $pins [slack $port slack_max] [slack $port slack_min]"
}

# worst path of each port group, by clocks
foreach {group patterns} $::env(TIMING_GROUPS) {
  foreach delay {max min} {
    foreach direction {input output} {
      set members [get_ports -quiet -filter "direction == $direction" $patterns]
      if {[llength $members] == 0} {
        continue
      }
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $members -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $members -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      }
      foreach end $ends {
        puts $out [format "path %s %s %s %s %s %d %.3f" $group $direction $delay \
          [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
          [sta::PathEnd_is_path_delay $end] [get_property $end slack]]
      }
    }
  }
}

# paths between the clocks inside the block
if {![info exists ::env(TIMING_MODEL)]} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} {
        continue
      }
      set launch [all_registers -clock [get_name $from] -clock_pins]
      set capture [all_registers -clock [get_name $to] -data_pins]
      foreach end [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1] {
        puts $out [format "crossing %s %s %d %.3f" [get_name $from] [get_name $to] \
          [sta::PathEnd_is_path_delay $end] [get_property $end slack]]
      }
    }
  }
}
close $out
