# setup endpoints under PATHS_SLACK (ps) at the slow corner, one line each: start, end, slack
foreach name {PATHS_ODB PATHS_SDC PATHS_LIBS PATHS_RC PATHS_TREE PATHS_SLACK PATHS_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "path_classes: $name is not set"
    exit 1
  }
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
if {$::env(PATHS_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
source $::env(PATHS_RC)
if {$::env(PATHS_TREE)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set out [open $::env(PATHS_OUT) w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(PATHS_SLACK)] {
  # the path's pins run from its end back to its start; slack is in seconds
  # the start is the first register clock pin back from the end, or else the input port
  set pins [[$path_end path] pins]
  set start [get_full_name [lindex $pins end]]
  foreach pin $pins {
    if {[string match */CLK [get_full_name $pin]]} {
      set start [get_full_name $pin]
      break
    }
  }
  puts $out [format "%s %s %.1f" $start [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
}
close $out
exit 0
