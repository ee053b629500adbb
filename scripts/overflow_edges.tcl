# Gcell edges over the adjusted capacity, with the nets and cells on them
set database $::env(CHECK_DATABASE)
set table $::env(TABLE)
set stage [file rootname [file tail $database]]
set clock_tree_built 1
set previous $stage
set ::env(BUILD) [file dirname $database]
source flow/setup.tcl
source flow/config.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Names compare without the escapes of the report
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Edges of the global route
# A stage's own report (CONGESTION_REPORT) is read with the guides that its
# database keeps. Without one, the routing stage's global route is run again.
if {[info exists ::env(CONGESTION_REPORT)]} {
  set report $::env(CONGESTION_REPORT)
} else {
  foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set report [file rootname $table].rpt
  global_route -congestion_report_file $report -congestion_iterations 100 -allow_congestion
}
set edges {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (\S+) congestion} $line -> direction]} {
    set edge [dict create direction [string tolower $direction]]
  } elseif {[regexp {srcs: (.*)} $line -> sources]} {
    dict set edge nets [lmap source [split [string trim $sources]] {plain [string range $source 4 end]}]
  } elseif {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
    dict set edge capacity $capacity
    dict set edge usage $usage
  } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    dict set edge box [list $x0 $y0 $x1 $y1]
    lappend edges $edge
  } elseif {[string trim $line] ne "" && ![regexp {comment:} $line]} {
    error "$report: unparsed line: $line"
  }
}
close $file
if {![llength $edges]} {
  puts "No gcell edge over the adjusted capacity in $report"
}

# Gcell of a point
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_index {coordinates value} {
  return [lsearch -integer -sorted -bisect $coordinates $value]
}

# Guides by layer and gcell
# A net crosses the edge between two neighbouring gcells on a layer when
# its guides on that layer cover both of them.
set wanted {}
foreach edge $edges {
  lassign [dict get $edge box] x0 y0 x1 y1
  set i [gcell_index $grid_x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]]
  set j [gcell_index $grid_y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      dict set wanted [list [expr {$i + $di}] [expr {$j + $dj}]] 1
    }
  }
}
set covered {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    set i0 [gcell_index $grid_x [$box xMin]]
    set j0 [gcell_index $grid_y [$box yMin]]
    set i1 [gcell_index $grid_x [expr {[$box xMax] - 1}]]
    set j1 [gcell_index $grid_y [expr {[$box yMax] - 1}]]
    set layer [[$guide getLayer] getName]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        if {[dict exists $wanted [list $i $j]]} {
          dict set covered [list $layer $i $j] [plain [$net getName]] 1
        }
      }
    }
  }
}

if {$guides == 0} {
  error "$database holds no global-route guides"
}

proc nets_on {layer i j} {
  global covered
  if {[dict exists $covered [list $layer $i $j]]} {
    return [dict keys [dict get $covered [list $layer $i $j]]]
  }
  return {}
}

# What a net is
proc net_kind {net} {
  global cts
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clock_pins 0
  set gates 0
  foreach iterm $sinks {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $cts(gate_master) && $pin in {GATE SCE}} {
      incr gates
    } elseif {$pin in {CLK clk0 clk1} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
  set name [$net getName]
  if {[string match *_copy_* $name]} {
    set kind "gate copy output"
  } elseif {$driver ne "" && [[$driver getMaster] getName] eq $cts(gate_master)} {
    set kind "gate output"
  } elseif {[$net getSigType] eq "CLOCK"} {
    set kind "clock buffer output"
  } elseif {$gates > 0} {
    set kind "enable of $gates gates"
  } elseif {$driver eq "" && [llength [$net getBTerms]]} {
    set kind "port"
  } else {
    set kind "signal"
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set driver_text [expr {$driver eq "" ? "-" : "[$driver getName] ([string map {sky130_fd_sc_hd__ {}} [[$driver getMaster] getName]])"}]
  set first [lindex $sinks 0]
  set sink_text [expr {$first eq "" ? "-" : "[[$first getInst] getName]/[[$first getMTerm] getName]"}]
  return [list $kind [$net getSigType] $rule [llength $sinks] $clock_pins $driver_text $sink_text]
}

# Signal layers by direction
lassign [split $place(signal_layers) -] lowest highest
set horizontal {}
set vertical {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $lowest] getRoutingLevel] && $level <= [[$tech findLayer $highest] getRoutingLevel]} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal [$layer getName]
    } else {
      lappend vertical [$layer getName]
    }
  }
}

# Cells by gcell
set cells_by_gcell {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set i [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
  set j [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $wanted [list $i $j]]} {
    dict lappend cells_by_gcell [list $i $j] $inst
  }
}

set mismatched 0
set out [open $table w]
puts $out "# Edges over the adjusted capacity in $report, nets on them from the guides of $database"
set index 0
foreach edge $edges {
  incr index
  lassign [dict get $edge box] x0 y0 x1 y1
  set i [gcell_index $grid_x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]]
  set j [gcell_index $grid_y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]]
  set direction [dict get $edge direction]
  set reported [lsort [dict get $edge nets]]
  set layers [expr {$direction eq "horizontal" ? $horizontal : $vertical}]
  set neighbours [expr {$direction eq "horizontal" ? {{-1 0} {1 0}} : {{0 -1} {0 1}}}]

  # The neighbour whose crossing nets are the reported ones
  set best ""
  foreach step $neighbours {
    lassign $step di dj
    set crossing {}
    set by_layer {}
    foreach layer $layers {
      set here [nets_on $layer $i $j]
      set there [nets_on $layer [expr {$i + $di}] [expr {$j + $dj}]]
      set both [lmap name $here {expr {$name in $there ? $name : [continue]}}]
      dict set by_layer $layer $both
      set crossing [concat $crossing $both]
    }
    set crossing [lsort -unique $crossing]
    set match [llength [lmap name $crossing {expr {$name in $reported ? $name : [continue]}}]]
    if {$best eq "" || $match > [lindex $best 0]} {
      set best [list $match $step $by_layer $crossing]
    }
  }
  lassign $best match step by_layer crossing
  if {$match < [llength $reported]} {
    incr mismatched
  }
  lassign $step di dj
  set other_x [expr {$x0 + $di * ($x1 - $x0)}]
  set other_y [expr {$y0 + $dj * ($y1 - $y0)}]
  puts $out ""
  puts $out [format "edge %d: %s, gcell (%.1f, %.1f) to (%.1f, %.1f), capacity %d, usage %d, %d of %d reported nets found on the guides" \
    $index $direction $x0 $y0 $other_x $other_y [dict get $edge capacity] [dict get $edge usage] $match [llength $reported]]
  foreach layer $layers {
    puts $out [format "  %s: %d nets" $layer [llength [dict get $by_layer $layer]]]
  }
  puts $out [format "  %-48s %-6s %-24s %-7s %-4s %5s %5s  %-56s %s" net layer kind type ndr sinks clock driver "first sink"]
  foreach name $reported {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      puts $out "  $name: not in the database"
      continue
    }
    set on {}
    dict for {layer names} $by_layer {
      if {$name in $names} {
        lappend on $layer
      }
    }
    lassign [net_kind $net] kind type rule sinks clock_pins driver sink
    puts $out [format "  %-48s %-6s %-24s %-7s %-4s %5d %5d  %-56s %s" $name [expr {[llength $on] ? [join $on ,] : "?"}] \
      $kind $type $rule $sinks $clock_pins $driver $sink]
  }
  set edge_cells {}
  foreach point [list [list $i $j] [list [expr {$i + $di}] [expr {$j + $dj}]]] {
    if {[dict exists $cells_by_gcell $point]} {
      foreach inst [dict get $cells_by_gcell $point] {
        dict set edge_cells [$inst getName] [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      }
    }
  }
  set clock_cells [lmap {name master} $edge_cells {expr {[string match *clk* $master] || [string match *_copy_* $name] ? "$name ($master)" : [continue]}}]
  puts $out "  cells in both gcells: [dict size $edge_cells], clock cells among them: [expr {[llength $clock_cells] ? [join $clock_cells {, }] : {none}}]"
}
close $out
puts "wrote $table"

# A report from another route than the database's guides
if {$mismatched} {
  error "$mismatched edges of $report have reported nets that the guides of $database do not take across them"
}
