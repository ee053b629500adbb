# Congestion map
# Each gcell's global-route capacity and usage by direction, summed over the
# signal layers (met1 to met4), with the macros and any named regions, for
# the picture of the map. Returns the total usage.
proc write_congestion_map {block path regions} {
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid for the congestion map"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  set horizontal {}
  set vertical {}
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal $layer
    } else {
      lappend vertical $layer
    }
  }

  set map [open $path w]
  puts $map "# gcell x0 y0 x1 y1 horizontal_capacity horizontal_usage vertical_capacity vertical_usage (um, tracks)"
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      puts $map "macro [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    puts $map "region $name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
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
  return $used
}
