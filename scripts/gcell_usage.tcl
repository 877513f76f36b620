read_db $::env(GCELL_ODB)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  utl::error FLW 996 "$::env(GCELL_ODB) holds no global routing grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# layers that carry any routing capacity
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set found 0
  for {set i 0} {$i < [llength $xs] - 1 && !$found} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      if {[$grid getCapacity $layer $i $j] > 0} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  utl::error FLW 997 "the global routing grid has no capacity on any layer"
}

set out [open $::env(GCELL_CSV) w]
puts $out "# dbu [$block getDefUnits]"
puts $out "# die [join [join [[$block getDieAreaPolygon] getPoints]]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    puts $out "# macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set header {x0 y0 x1 y1}
foreach layer $layers {
  lappend header "[$layer getName]_capacity" "[$layer getName]_usage"
}
puts $out [join $header ,]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set row [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
    foreach layer $layers {
      lappend row [format %g [$grid getCapacity $layer $i $j]] [format %g [$grid getUsage $layer $i $j]]
    }
    puts $out [join $row ,]
  }
}
close $out

# the stage's cells, for the cell account
if {[info exists ::env(GCELL_DEF)]} {
  write_def $::env(GCELL_DEF)
}
utl::info FLW 998 "wrote [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] gcells on [llength $layers] layers to $::env(GCELL_CSV)"
