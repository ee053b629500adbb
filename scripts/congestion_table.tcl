# Global-route capacity and usage of each gcell of a routed database, for the congestion map
set database $::env(CHECK_DATABASE)
set table $::env(TABLE)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$database holds no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set horizontal {}
set vertical {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 4} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal $layer
    } else {
      lappend vertical $layer
    }
  }
}
set map [open $table w]
puts $map "# gcell x0 y0 x1 y1 horizontal_capacity horizontal_usage vertical_capacity vertical_usage (um, tracks)"
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    puts $map "macro [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
set used 0
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set line [list gcell [ord::dbu_to_microns [lindex $grid_x $i]] [ord::dbu_to_microns [lindex $grid_y $j]] \
      [ord::dbu_to_microns [lindex $grid_x $i+1]] [ord::dbu_to_microns [lindex $grid_y $j+1]]]
    foreach layers [list $horizontal $vertical] {
      set capacity 0
      set usage 0
      foreach layer $layers {
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
        set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
      }
      set used [expr {$used + $usage}]
      lappend line $capacity $usage
    }
    puts $map [join $line " "]
  }
}
close $map
if {$used == 0} {
  error "$database holds no global-route usage"
}
