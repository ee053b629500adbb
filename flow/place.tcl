# Placement of burwell_vd
set previous floorplan
source flow/setup.tcl
source flow/config.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports/place
file mkdir $reports
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Global placement
# conb_1 beside some cells breaks the kit's npc.2 rule, so it keeps a site
# free on each side through every legalization.
set_placement_padding -masters $place(tie_master) -left 1 -right 1

# The units are wire-bound, so the first pass spreads them over the whole
# height of their columns, at a target density of their own fill of the
# columns plus a margin, and swells them where their routes crowd.
set unit_area 0.0
set column_area 0.0
foreach region [$block getRegions] {
  if {![string match acs_group_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set column_area [expr {$column_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set unit_area [expr {$unit_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
}
set column_density [expr {min($place(density), $unit_area / $column_area + $place(column_density_margin))}]
puts [format "ACS columns: %.1f%% filled by the units, first pass at a density of %.2f" \
  [expr {100 * $unit_area / $column_area}] $column_density]
global_placement -routability_driven -density $column_density

# The placer keeps every other cell out of a region, so the columns would
# shut out the monitor's tree, the decision registers and the buffers of the
# broadcast nets, which belong among the units. The units therefore keep the
# places of this first pass, the columns are taken away, and a second pass
# places the rest of the logic around them. Any other region stays.
set columns {}
set units {}
set array_x0 [[$block getDieArea] xMax]
set array_y0 [[$block getDieArea] yMax]
set array_x1 0
set array_y1 0
foreach region [$block getRegions] {
  if {![string match acs_group_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend columns [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set array_x0 [expr {min($array_x0, [$box xMin])}]
    set array_y0 [expr {min($array_y0, [$box yMin])}]
    set array_x1 [expr {max($array_x1, [$box xMax])}]
    set array_y1 [expr {max($array_y1, [$box yMax])}]
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend units $inst
      $inst setPlacementStatus FIRM
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The array runs out of tracks before it runs out of sites, so a partial
# blockage caps its cell density for the second pass. The other logic that
# needs no place among the units then goes to the back end.
set array_blockage [odb::dbBlockage_create $block $array_x0 $array_y0 $array_x1 $array_y1]
$array_blockage setMaxDensity [expr {100 * ($unit_area / $column_area + $place(array_density_margin))}]
global_placement -density $place(density)
odb::dbBlockage_destroy $array_blockage
foreach inst $units {
  $inst setPlacementStatus PLACED
}

# Read-data registers at the core edge
# A variant may name row macros whose read port faces the core edge. Their
# read-data registers belong in the rows between that edge and the macro's
# halo, and one that the placer left elsewhere hangs on the macro's clock
# branch all the same and stretches it across the die. Such a register is
# moved there, under the macro, before the repairs. A fence would keep the
# repair buffers of the read data out of those rows.
if {[info exists place(edge_capture_registers)]} {
  set core [$block getCoreArea]
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set halo $floorplan(halo)
  set moved 0
  foreach {macro_name pattern} $place(edge_capture_registers) {
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      error "no macro $macro_name"
    }
    set box [$macro getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set core_y0 [ord::dbu_to_microns [$core yMin]]
    set core_y1 [ord::dbu_to_microns [$core yMax]]
    if {$y0 - $core_y0 < $core_y1 - $y1} {
      set strip_y0 $core_y0
      set strip_y1 [expr {$y0 - $halo}]
    } else {
      set strip_y0 [expr {$y1 + $halo}]
      set strip_y1 $core_y1
    }
    if {$strip_y1 - $strip_y0 < $row_height} {
      error "no rows between $macro_name and the core edge"
    }
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      incr count
      lassign [$inst getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      if {$x >= $x0 && $x <= $x1 && $y >= $strip_y0 && $y <= $strip_y1} {
        continue
      }
      set x [expr {min(max($x, $x0), $x1 - 10.0)}]
      set y [expr {($strip_y0 + $strip_y1) / 2.0}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      incr moved
    }
    if {$count == 0} {
      error "no registers match $pattern"
    }
  }
  puts "Read-data registers moved under their macros: $moved"
}

# Scan chains
source flow/scan_stitch.tcl

# Spare cells
# Each group sits beside the registers that its functional change will
# touch. Inputs are tied low, but a spare flop takes the clock of those
# registers at its root, so that it is timed and joins the tree. Gates and
# ties are dont_touch, flops are not, because the clock tree builder stops on
# a dont_touch flop.
proc registers_of {pattern} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "no registers match $pattern"
  }
  return $registers
}

proc centre_of {registers} {
  set x 0
  set y 0
  foreach inst $registers {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
}

# A group starts as a block of 16 columns, 8 um apart, which the detailed
# placer then legalizes.
proc spare_location {x y index} {
  set column [expr {$index % 16 - 8}]
  set row [expr {$index / 16}]
  return [list [expr {$x + $column * [ord::microns_to_dbu 8]}] [expr {$y + $row * [ord::microns_to_dbu 5.44]}]]
}

set tie_master [$db findMaster $place(tie_master)]
set spare_cells 0
foreach {group pattern cells} $place(spare_groups) {
  set registers [registers_of $pattern]
  lassign [centre_of $registers] centre_x centre_y
  set clock_net [port_net [clock_source [[lindex $registers 0] findITerm CLK]]]
  set tie ""
  set index 0
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      if {$index % 8 == 0} {
        set tie [odb::dbInst_create $block $tie_master $scan(spare_prefix)${group}_tie_[expr {$index / 8}]]
        set tie_net [odb::dbNet_create $block $scan(spare_prefix)${group}_low_[expr {$index / 8}]]
        [$tie findITerm LO] connect $tie_net
        $tie setLocation {*}[spare_location $centre_x $centre_y $index]
        $tie setPlacementStatus PLACED
        set_dont_touch [get_cells [$tie getName]]
      }
      set inst [odb::dbInst_create $block $master $scan(spare_prefix)${group}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
      }
      $inst setLocation {*}[spare_location $centre_x $centre_y $index]
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
      }
      incr index
      incr spare_cells
    }
  }
  set_dont_touch [get_nets $scan(spare_prefix)${group}_low_*]
}
global_connect
puts "Spare cells: $spare_cells"

# SRAM input buffers
# The SRAM inputs are bare gates on met3 and met4 pins, and where a long
# route from a distant driver reaches one, sign-off's antenna check may find
# no diffusion behind it while the router's check does, so the router's
# repair never acts. A variant may therefore give every SRAM input but the
# clocks a buffer in the nearest row across the halo from its pin. The long
# route then ends at a cell input that both checks judge alike, and only a
# stub from a strong driver reaches the macro. The buffers and stubs are
# kept out of every later repair.
if {[info exists place(sram_input_buffer)]} {
  set buffer_master [$db findMaster $place(sram_input_buffer)]
  set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
  set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
  set halo $floorplan(halo)
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [expr {[ord::dbu_to_microns [$core xMax]] - $buffer_width}]
  set core_y1 [expr {[ord::dbu_to_microns [$core yMax]] - $buffer_height}]
  set sram_buffers 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      set pin [get_pins [$inst getName]/$pin_name]
      if {[get_property $pin is_clock]} {
        continue
      }

      # Across the halo from the nearest macro edge
      set pin_box [$iterm getBBox]
      set x [expr {[ord::dbu_to_microns [expr {[$pin_box xMin] + [$pin_box xMax]}]] / 2}]
      set y [expr {[ord::dbu_to_microns [expr {[$pin_box yMin] + [$pin_box yMax]}]] / 2}]
      set edges [list [list [expr {$y - $y0}] $x [expr {$y0 - $halo - $buffer_height}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $halo}]] \
        [list [expr {$x - $x0}] [expr {$x0 - $halo - $buffer_width}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $halo}] $y]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance buffer_x buffer_y
      set buffer_x [expr {min(max($buffer_x, $core_x0), $core_x1)}]
      set buffer_y [expr {min(max($buffer_y, $core_y0), $core_y1)}]
      set buffer [insert_buffer -buffer_cell $place(sram_input_buffer) -load_pins $pin \
        -location [list $buffer_x $buffer_y] -buffer_name sram_input -net_name sram_input]
      set_dont_touch $buffer
      set_dont_touch [get_nets -of_objects $pin]
      incr sram_buffers
    }
  }
  puts "SRAM input buffers: $sram_buffers"
}

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
if {[info exists place(repair_margin)]} {
  repair_timing -setup -setup_margin $place(repair_margin)
} else {
  repair_timing -setup
}
detailed_placement
check_placement -verbose

# Congestion
foreach {layer adjustment} $place(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
estimate_parasitics -global_routing

# Repair on the global route's wires
# The global route's wires run longer than the placement's estimate, so a
# variant may repair again on them, with the margin that its tree is planned
# to take, and route again for the reports.
if {[info exists place(route_repair)] && $place(route_repair)} {
  repair_timing -setup -setup_margin $place(repair_margin)
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
  estimate_parasitics -global_routing
}

# Congestion map
# The map keeps the ACS columns as regions.
source flow/congestion_map.tcl
write_congestion_map $block $reports/congestion.tsv $columns

# Reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/setup.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/failing_paths.tsv

# Setup with the planned skew
# The clocks are still ideal here, so a variant may take the skew that its
# tree is planned to leave off the setup slack of every clk endpoint. The
# endpoints that then fail are counted by the unit that captures them.
if {[info exists place(planned_skew)]} {
  set worst 1e30
  set total 0.0
  set failing [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $place(planned_skew) -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {[get_full_name [get_property $path endpoint_clock]] eq "clk"} {
      set slack [expr {$slack - $place(planned_skew)}]
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack >= 0} {
      continue
    }
    set total [expr {$total + $slack}]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {^(u_[a-z_]+)} $endpoint -> unit]} {
      set unit other
    }
    dict incr failing $unit
  }
  if {$worst < 1e30} {
    puts [format "Setup with %.2f ns of skew: worst %.3f ns, total %.2f ns, failing endpoints by unit: %s" \
      $place(planned_skew) $worst $total [expr {[dict size $failing] ? $failing : "none"}]]
  } else {
    puts [format "Setup with %.2f ns of skew: every endpoint meets" $place(planned_skew)]
  }
}
write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
