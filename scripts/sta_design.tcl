# a session's inputs from the environment, PREFIX_LIBS to PREFIX_OUT; the caller's
# fail stops the session
proc require_inputs {prefix} {
  foreach name {LIBS NETLIST SPEF SDC CORNER OUT} {
    if {![info exists ::env(${prefix}_$name)] || $::env(${prefix}_$name) eq ""} {
      fail "${prefix}_$name is not set"
    }
  }
  foreach path [concat $::env(${prefix}_LIBS) $::env(${prefix}_NETLIST) $::env(${prefix}_SPEF) $::env(${prefix}_SDC)] {
    if {![file isfile $path]} {
      fail "$path is missing"
    }
  }
}

# the routed netlist with its parasitics
proc load_routed_design {libraries netlist spef} {
  if {[catch {
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog $netlist
    link_design dpm_scorer
    read_spef $spef
  } message]} {
    fail $message
  }

  # every driver with a load must be annotated
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "no annotation count in: $annotation"
  }
  set bare 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        fail "cannot find the unannotated driver $name"
      }
    }
    # an unconnected output pin has the net NULL
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr bare
    }
  }
  if {$bare > 0} {
    fail "$bare loaded drivers have no parasitics in $spef"
  }
}
