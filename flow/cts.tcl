# Clock trees of burwell_vd
set previous place
source flow/setup.tcl
source flow/config.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports/cts
file mkdir $reports
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_placement_padding -masters $place(tie_master) -left 1 -right 1

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

# Port buffers
# buffer_ports leaves out the clocks and the inputs under case analysis, so
# scan_en and test_mode get theirs by hand. Their trees are built once the
# clock gates have their copies.
buffer_ports -inputs -outputs -buffer_cell $cts(port_buffer)
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $cts(port_buffer) -net [get_nets [[port_net $port] getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design
detailed_placement

# Band
# The band lies between the macro rows, as in the floorplan.
proc macro_box {kind index} {
  global floorplan
  set inst [[ord::get_db_block] findInst [string map [list * $index] $floorplan(${kind}_pattern)]]
  if {$inst eq "NULL"} {
    error "no $kind macro $index"
  }
  return [box_um [$inst getBBox]]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set band_y0 $core_y0
foreach {kind index} $floorplan(south_row) {
  set band_y0 [expr {max($band_y0, [lindex [macro_box $kind $index] 3])}]
}
set band_y1 $core_y1
foreach {kind index} $floorplan(north_row) {
  set band_y1 [expr {min($band_y1, [lindex [macro_box $kind $index] 1])}]
}
set centre_y [expr {($band_y0 + $band_y1) / 2.0}]

# Clock buffers placed by hand
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

set clk_net [port_net clk]

# Trunk
# No row lies in the gap between SV0 and SV1, so the pin's wire runs down the
# gap, and the roots of the H-tree stand side by side at its foot. A buffer
# of its own at the foot would cost the slow corner 0.4 ns.
set pin_x [lindex [box_um [[$block findBTerm clk] getBBox]] 0]
set foot_y [expr {$band_y1 - $floorplan(halo) - 4.0}]

# H-tree
# Each root at the foot of the trunk drives one branch of the H: a stem
# down to the middle line of the band in the ACS array, a bar along that
# line and an upright with a tap in the middle of the upper and the lower
# half of the band. The uprights stand at a quarter and three quarters of
# the arm on either side. Each far upright is cut into two branches, which
# keeps the far roots' load near that of the near ones. A single root, or a
# level of buffers where the bars branch, would each cost the slow corner
# about half a nanosecond. Beside SV4 and SV5 the rows lie only above and
# below the macros, so a tap that would fall on their halo moves into the
# middle of the strip of rows.
proc on_halo {x y} {
  global floorplan
  foreach {kind index} $floorplan(band_macros) {
    lassign [macro_box $kind $index] x0 y0 x1 y1
    set halo $floorplan(halo)
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return [list [expr {$y0 - $halo}] [expr {$y1 + $halo}]]
    }
  }
  return {}
}

proc tap_place {x y half} {
  global band_y0 band_y1
  set halo [on_halo $x $y]
  if {[llength $halo]} {
    set y [expr {$half eq "north" ? ([lindex $halo 1] + $band_y1) / 2.0 : ($band_y0 + [lindex $halo 0]) / 2.0}]
  }
  return [list $x $y]
}

set root_x $pin_x
set roots {}
set taps {}
set bar [expr {($band_y1 - $band_y0) / 4.0}]
foreach side {west east} sign {-1 1} {
  set x [expr {$root_x + $sign * 0.5 * $cts(htree_arm)}]
  set root [clock_buffer clk_htree_root_${side}_near $cts(root_buffer) $root_x $foot_y $clk_net]
  lappend roots $root
  foreach half {north south} offset [list $bar [expr {-$bar}]] {
    lassign [tap_place $x [expr {$centre_y + $offset}] $half] tap_x tap_y
    set tap [clock_buffer clk_htree_tap_${side}_near_$half $cts(root_buffer) $tap_x $tap_y [output_net $root]]
    lappend taps [list $tap $tap_x $tap_y]
  }
  set x [expr {$root_x + $sign * 1.5 * $cts(htree_arm)}]
  foreach half {north south} offset [list $bar [expr {-$bar}]] {
    set root [clock_buffer clk_htree_root_${side}_far_$half $cts(root_buffer) $root_x $foot_y $clk_net]
    lassign [tap_place $x [expr {$centre_y + $offset}] $half] tap_x tap_y
    set tap [clock_buffer clk_htree_tap_${side}_far_$half $cts(root_buffer) $tap_x $tap_y [output_net $root]]
    lappend roots $root
    lappend taps [list $tap $tap_x $tap_y]
  }
}

proc nearest_tap {x y} {
  global taps
  set best ""
  set best_distance 1e30
  foreach entry $taps {
    lassign $entry tap tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

proc pin_centre {iterm} {
  lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Levels below the taps
# A level cuts its loads across their widest spread into as many groups as
# its fanout needs, and drives each group from a buffer at its centre. The
# tree builder would stack a level for every two groups, which the
# insertion limit cannot afford at the slow corner.
proc split_loads {loads size {span 1e30}} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  set groups [expr {max(($count + $size - 1) / $size, ($spread_x + $spread_y > $span && $count > 1) ? 2 : 1)}]
  if {$groups == 1} {
    return [list $loads]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_loads [lrange $sorted 0 $cut-1] $size $span] [split_loads [lrange $sorted $cut end] $size $span]]
}

proc buffer_level {loads size prefix {span 1e30}} {
  global cts
  set level {}
  set index 0
  foreach group [split_loads $loads $size $span] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cts(level_buffer)] ${prefix}_$index]
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${index}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach load $group {
      move_pin [lindex $load 0] $net
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend level [list [$inst findITerm A] $x $y]
    incr index
  }
  return $level
}

proc load_of {iterm} {
  return [list $iterm {*}[pin_centre $iterm]]
}

# Sinks of the clk port, the roots aside
set clk_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] ni $roots} {
    lappend clk_sinks $iterm
  }
}

# Every register gets its clock from a leaf buffer of at most 16 registers
# within 100 um, which keeps the clock pins under 150 ps at the typical
# corner. The leaves hang on branches: an ungated buffer, a clock gate or a
# macro branch, each with a few leaves close together. The branches of a
# tap hang below it on levels of fanout 5, as many as their count needs.
proc leaves {loads prefix} {
  global cts
  return [buffer_level $loads $cts(leaf_size) $prefix $cts(leaf_span)]
}

# Macro branches
# The macro holds its read data only about 1 ns past the next rising edge
# of its read clock (clk1), and timing has no arc for it, so no register
# that captures the read data may be clocked after the macro. One ungated
# branch buffer drives the leaves of the capture registers and, through
# clock delay cells placed at the nearest rows, both clock pins of the
# macro, which then see the clock a delay cell's worth after the registers.
# One leaf for the registers and both pins would span a millimetre and give
# over 400 ps of slew at the typical corner. The macro branches hang a level
# higher than the others, which pays for the delay cells and their heavier
# load, since the capture registers end several scan chains and so count
# among the registers on port paths.
set captured {}
set branch_loads [dict create]
set macro_loads [dict create]
foreach kind {survivor delay} {
  set index 0
  while {[set macro [$block findInst [string map [list * $index] $floorplan(${kind}_pattern)]]] ne "NULL"} {
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set name [string map {. _} $wrapper]_clock
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match "$wrapper.read_data*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        set pin [$inst findITerm CLK]
        if {[$pin getNet] ne $clk_net} {
          error "[$inst getName] is not on the ungated clock"
        }
        lappend registers [load_of $pin]
        dict set captured $pin 1
      }
    }
    if {![llength $registers]} {
      error "no read registers found for [$macro getName]"
    }
    set loads [buffer_level $registers $cts(macro_leaf_size) ${name}_leaf $cts(macro_leaf_span)]
    foreach pin {clk0 clk1} {
      set iterm [$macro findITerm $pin]
      lassign [pin_centre $iterm] x y
      set delay [clock_buffer ${name}_$pin $cts(macro_delay) $x $y $clk_net]
      move_pin $iterm [output_net $delay]
      lappend loads [load_of [$delay findITerm A]]
      dict set captured $iterm 1
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set branch [clock_buffer $name $cts(level_buffer) $x $y $clk_net]
    foreach load $loads {
      move_pin [lindex $load 0] [output_net $branch]
    }
    dict lappend macro_loads [nearest_tap $x $y] [load_of [$branch findITerm A]]
    incr index
  }
}

# Gated branches
# Each clock gate drives leaves only. A gate with more leaves than a branch
# takes is copied, and each copy stands among its leaves. The copies share
# the gate's enable and test enable.
set gate_master [$db findMaster $cts(gate_master)]
set gate_copies 0
foreach iterm $clk_sinks {
  set inst [$iterm getInst]
  if {[dict exists $captured $iterm] || [[$inst getMaster] getName] ni $cts(gate_masters)} {
    continue
  }
  $inst swapMaster $gate_master
  dict set captured $iterm 1
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [load_of $pin]
    }
  }
  set gate_name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  set index 0
  foreach group [split_loads [leaves $loads ${gate_name}_leaf] $cts(branch_fanout) $cts(branch_span)] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {$index == 0} {
      set gate $inst
      set net $gated
    } else {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_copy_$index]
      foreach pin {GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy_$index]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      [$gate findITerm CLK] connect $clk_net
      incr gate_copies
    }
    foreach load $group {
      move_pin [lindex $load 0] $net
    }
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    dict lappend branch_loads [nearest_tap $x $y] [list [$gate findITerm CLK] $x $y]
    incr index
  }
}
puts "Clock gates: $gate_copies copies"

# Ungated branches
set ungated [dict create]
foreach iterm $clk_sinks {
  if {[dict exists $captured $iterm] || [$iterm getNet] ne $clk_net} {
    continue
  }
  set load [load_of $iterm]
  dict lappend ungated [nearest_tap {*}[lrange $load 1 2]] $load
}

# Levels and taps
foreach entry $taps {
  set tap [lindex $entry 0]
  set name [$tap getName]
  set loads {}
  if {[dict exists $ungated $tap]} {
    set loads [buffer_level [leaves [dict get $ungated $tap] ${name}_leaf] $cts(branch_fanout) ${name}_branch $cts(branch_span)]
  }
  if {[dict exists $branch_loads $tap]} {
    lappend loads {*}[dict get $branch_loads $tap]
  }
  set level $loads
  set depth 0
  while {[llength $level] > $cts(fanout)} {
    set level [buffer_level $level $cts(fanout) ${name}_level_$depth]
    if {$depth == 0 && [dict exists $macro_loads $tap]} {
      lappend level {*}[dict get $macro_loads $tap]
    }
    incr depth
  }
  if {$depth == 0 && [dict exists $macro_loads $tap]} {
    set level [concat $level [dict get $macro_loads $tap]]
  }
  foreach load $level {
    move_pin [lindex $load 0] [output_net $tap]
  }
  puts "Tap $name: [llength $loads] branches below $depth levels"
}
if {[llength [$clk_net getITerms]] != [llength $roots]} {
  error "[expr {[llength [$clk_net getITerms]] - [llength $roots]}] sinks left on the clk port"
}

# Ring clock
# The ring node's registers get leaves of their own below a root at the foot
# of the ring_clk pin's wire.
set ring_net [port_net ring_clk]
set ring_loads [lmap iterm [$ring_net getITerms] {load_of $iterm}]
set ring_pin_x [lindex [box_um [[$block findBTerm ring_clk] getBBox]] 0]
set ring_root [clock_buffer ring_clk_root $cts(root_buffer) $ring_pin_x $foot_y $ring_net]
foreach load [leaves $ring_loads ring_clk_leaf] {
  move_pin [lindex $load 0] [output_net $ring_root]
}

global_connect
detailed_placement

# Tap balance
# The taps carry different loads, and the far ones longer wires, so their
# registers see the clock at different times. Each tap whose registers are
# on average early by more than the tolerance gets a clock delay cell in
# front of it, the one that comes nearest to the lag.
proc registers_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {[$inst isBlock] || [[$inst getMaster] isSequential] || $output eq ""} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } else {
        lappend frontier $output
      }
    }
  }
  return $pins
}

proc nearest_delay {lag} {
  global cts
  set best ""
  set best_error $lag
  foreach {master delay} $cts(balance_cells) {
    if {abs($lag - $delay) < $best_error} {
      set best $master
      set best_error [expr {abs($lag - $delay)}]
    }
  }
  return $best
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means {}
foreach entry $taps {
  set tap [lindex $entry 0]
  dict set means $tap [mean_arrival [registers_below [output_net $tap]]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {tap mean} $means {
  set lag [expr {$latest - $mean}]
  set best [nearest_delay $lag]
  if {$lag > $cts(balance_tolerance) && $best ne ""} {
    set box [$tap getBBox]
    insert_buffer -buffer_cell $best -load_pins [get_pins [$tap getName]/A] \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name [$tap getName]_delay -net_name [$tap getName]_delayed
  }
  puts [format "Tap %s: mean arrival %.3f ns, %.3f ns early, %s" [$tap getName] $mean $lag [expr {$lag > $cts(balance_tolerance) && $best ne "" ? "delayed by $best" : "kept"}]]
}
foreach net [$block getNets] {
  if {[string match *_delayed* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement

# Port registers
# The port budgets count from the mean arrival of all registers, so a
# register on a port path must be clocked near that mean. A leaf whose port
# registers come early gets a clock delay cell in front of it, as the taps
# did. A late one is left, since no stage can be taken out of its way.
estimate_parasitics -placement
set all_registers {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend all_registers $pin
  }
}
set mean [mean_arrival $all_registers]
set port_leaves [dict create]
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]] {
  set cell [get_cells -of_objects $pin]
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock eq "" || [get_full_name [lindex [get_property $clock clocks] 0]] ne "clk"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"] {
    dict lappend port_leaves [get_full_name [get_cells -of_objects $driver]] $clock
  }
}
set delayed 0
dict for {leaf pins} $port_leaves {
  set lag [expr {$mean - [mean_arrival $pins]}]
  set master [nearest_delay $lag]
  set inst [$block findInst $leaf]
  if {$lag > $cts(port_tolerance) && $master ne "" && $inst ne "NULL" && [[$inst getMaster] getName] eq $cts(level_buffer)} {
    set box [$inst getBBox]
    insert_buffer -buffer_cell $master -load_pins [get_pins $leaf/A] \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name ${leaf}_delay -net_name ${leaf}_delayed
    incr delayed
  }
}
foreach net [$block getNets] {
  if {[string match *_delayed* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
puts [format "Port registers: mean arrival %.3f ns, %d leaves of port registers delayed" $mean $delayed]

# Every clock buffer keeps its cell and its loads through the repairs.
set clock_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm X]
  if {$master eq $cts(gate_master) || ($master in [concat $cts(root_buffer) $cts(level_buffer) $cts(macro_delay) [dict keys $cts(balance_cells)]] && [[$output getNet] getSigType] eq "CLOCK")} {
    set_dont_touch [get_cells [$inst getName]]
    incr clock_cells
  }
}
puts [format "Clock trees: H-tree roots at (%.1f, %.1f), %d taps, %d clock cells" $root_x $centre_y [llength $taps] $clock_cells]

# Scan enable and test mode trees
# Both are constants under the constraints, so the timer sees no slew on
# their nets and the repair passes them by. Their trees, which now reach the
# gate copies too, are repaired with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Timing behind the tree
# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc constraints/burwell_vd.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

# Macro leaves against their capture registers
source flow/macro_leaves.tcl
report_macro_leaves $reports/macro_leaves.rpt

# Reports
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/hold.rpt
write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
