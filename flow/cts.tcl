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

# Trunk
# No row lies in the gap between SV0 and SV1, so the pin's wire runs down the
# gap to the roots, which stand side by side at its foot.
set pin_x [lindex [box_um [[$block findBTerm clk] getBBox]] 0]
set foot_y [expr {$band_y1 - $floorplan(halo) - 4.0}]
set clk_net [port_net clk]

proc pin_centre {iterm} {
  lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Input capacitance of a load pin at the slow corner, in pF
proc pin_cap {iterm} {
  global pin_caps
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists pin_caps($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $key"
    }
    set pin_caps($key) [get_property $lib_pin capacitance]
  }
  return $pin_caps($key)
}

proc load_of {iterm} {
  return [list $iterm {*}[pin_centre $iterm] [pin_cap $iterm]]
}

# Load of a group
# The wire of a group driven from its centre is estimated from the spread of
# its pins, half a perimeter for a few pins and more for many, at the clock
# layer's capacitance.
proc group_load {loads {extra {}}} {
  global cts
  set xs [concat [lmap load $loads {lindex $load 1}] [lmap point $extra {lindex $point 0}]]
  set ys [concat [lmap load $loads {lindex $load 2}] [lmap point $extra {lindex $point 1}]]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $xs]
  set wire [expr {max($width + $height, 0.75 * sqrt($count * $width * $height) + ($width + $height) / 2.0)}]
  set pins [tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 3}]]
  return [expr {$pins + $cts(wire_cap) * $wire}]
}

# Groups within a load
# A group over its load is cut in two across its widest spread, at the
# middle pin, until every group fits.
proc split_by_load {loads limit {extra {}}} {
  if {[llength $loads] < 2 || [group_load $loads $extra] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set cut [expr {[llength $loads] / 2}]
  return [concat [split_by_load [lrange $sorted 0 $cut-1] $limit $extra] [split_by_load [lrange $sorted $cut end] $limit $extra]]
}

proc centre_of {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  return [list $x $y]
}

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

# One level of buffers, each at the centre of its group, with the loads
# moved to its output. Returns the buffers' inputs as the loads of the next
# level up.
proc buffer_level {loads limit prefix} {
  global cts
  set level {}
  set index 0
  foreach group [split_by_load $loads $limit] {
    lassign [centre_of $group] x y
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cts(level_buffer)] ${prefix}_$index]
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${index}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach load $group {
      move_pin [lindex $load 0] $net
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend level [load_of [$inst findITerm A]]
    incr index
  }
  return $level
}

set clk_sinks [$clk_net getITerms]

# Macro branches
# The macro holds its read data only about 1 ns past the next rising edge
# of its read clock (clk1), and timing has no arc for it, so no register
# that captures the read data may be clocked after the macro. One ungated
# branch buffer drives the leaves of the capture registers and, through
# clock delay cells placed at the nearest rows, both clock pins of the
# macro, which then see the clock a delay cell's worth after the registers.
# One leaf for the registers and both pins would span a millimetre and give
# over 400 ps of slew at the typical corner. The branch stands where the
# level buffers of the registers stand, so both pins and the capture
# registers are as deep as any register.
set captured {}
set upper_loads {}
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
    set loads [buffer_level $registers $cts(leaf_load) ${name}_leaf]
    foreach pin {clk0 clk1} {
      set iterm [$macro findITerm $pin]
      lassign [pin_centre $iterm] x y
      set delay [clock_buffer ${name}_$pin $cts(macro_delay) $x $y $clk_net]
      move_pin $iterm [output_net $delay]
      lappend loads [load_of [$delay findITerm A]]
      dict set captured $iterm 1
    }
    lassign [centre_of $loads] x y
    set branch [clock_buffer $name $cts(level_buffer) $x $y $clk_net]
    foreach load $loads {
      move_pin [lindex $load 0] [output_net $branch]
    }
    lappend upper_loads [load_of [$branch findITerm A]]
    incr index
  }
}

# Clock gates
# Each gate is copied as often as its registers need, and every copy drives
# its registers straight, within a load that keeps their clock pins under
# the slew limit. The copies share the gate's enable and test enable.
set gate_master [$db findMaster $cts(gate_master)]
set gate_copies 0
set drivers {}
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
  set index 0
  foreach group [split_by_load $loads $cts(gate_load)] {
    lassign [centre_of $group] x y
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
    lappend drivers [load_of [$gate findITerm CLK]]
    incr index
  }
}
puts "Clock gates: $gate_copies copies"

# Ungated registers
set ungated {}
foreach iterm $clk_sinks {
  if {![dict exists $captured $iterm] && [$iterm getNet] eq $clk_net} {
    lappend ungated [load_of $iterm]
  }
}
set drivers [concat $drivers [buffer_level $ungated $cts(leaf_load) clk_leaf]]

# Levels, taps, arms and roots
# The gates and leaves hang on one level of buffers and the level buffers on
# taps. Arms at the foot of the pin's wire drive the long wires out to the
# taps and the macro branches, and two roots there take the pin's wire, so
# the port sees few loads. A macro branch hangs on an arm, a level
# higher than the registers' level buffers, which pays for the delay cells
# in front of its pins. Every register is then five cells below the port,
# a gate included.
set levels [buffer_level $drivers $cts(level_load) clk_level]
set taps [buffer_level $levels $cts(tap_load) clk_tap]
set arms {}
foreach group [split_by_load [concat $taps $upper_loads] $cts(arm_load) [list [list $pin_x $foot_y]]] {
  set arm [odb::dbInst_create $block [$db findMaster $cts(root_buffer)] clk_arm_[llength $arms]]
  set net [odb::dbNet_create $block clk_arm_[llength $arms]_clk]
  $net setSigType CLOCK
  [$arm findITerm X] connect $net
  foreach load $group {
    move_pin [lindex $load 0] $net
  }
  $arm setLocation [dbu $pin_x] [dbu [expr {$foot_y - 10.0}]]
  $arm setPlacementStatus PLACED
  lappend arms [load_of [$arm findITerm A]]
}

# Roots
# The load split halves a group until it fits, so one arm over what two
# roots carry would give four. A variant may instead deal the arms evenly
# over the fewest roots that carry them.
if {[info exists cts(root_split)] && $cts(root_split) eq "even"} {
  set count [expr {int(ceil([group_load $arms] / $cts(root_load)))}]
  while 1 {
    set size [expr {int(ceil([llength $arms] / double($count)))}]
    set root_groups {}
    for {set first 0} {$first < [llength $arms]} {incr first $size} {
      lappend root_groups [lrange $arms $first [expr {$first + $size - 1}]]
    }
    if {[tcl::mathfunc::max {*}[lmap group $root_groups {group_load $group}]] <= $cts(root_load) || $size == 1} {
      break
    }
    incr count
  }
} else {
  set root_groups [split_by_load $arms $cts(root_load)]
}
set roots 0
foreach group $root_groups {
  set root [clock_buffer clk_root_$roots $cts(root_buffer) $pin_x $foot_y $clk_net]
  foreach load $group {
    move_pin [lindex $load 0] [output_net $root]
  }
  incr roots
}
puts [format "Clock tree: %d gates and leaves, %d level buffers, %d taps, %d macro branches, %d arms, %d roots" \
  [llength $drivers] [llength $levels] [llength $taps] [llength $upper_loads] [llength $arms] $roots]
puts "Roots: [join [lmap group $root_groups {format {%d arms, %.1f fF} [llength $group] [expr {1000 * [group_load $group]}]}] {; }]"
if {[llength [$clk_net getITerms]] != $roots} {
  error "[expr {[llength [$clk_net getITerms]] - $roots}] sinks left on the clk port"
}
set taps [concat [lmap load $taps {[lindex $load 0] getInst}] [lmap load $upper_loads {[lindex $load 0] getInst}]]

# Ring clock
# The ring node's registers get leaves of their own below a root at the foot
# of the ring_clk pin's wire.
set ring_net [port_net ring_clk]
set ring_loads [lmap iterm [$ring_net getITerms] {load_of $iterm}]
set ring_pin_x [lindex [box_um [[$block findBTerm ring_clk] getBBox]] 0]
set ring_root [clock_buffer ring_clk_root $cts(root_buffer) $ring_pin_x $foot_y $ring_net]
foreach load [buffer_level $ring_loads $cts(leaf_load) ring_clk_leaf] {
  move_pin [lindex $load 0] [output_net $ring_root]
}

global_connect
detailed_placement

# Tap balance
# The taps carry different loads and wires, so their registers see the
# clock at different times. A tap whose registers are on average early by
# more than the tolerance gets the clock delay cell that comes nearest to
# the lag, but never one that overshoots the lag by more than the tolerance,
# nor one that would bring its latest pin within a margin of the latest pin
# of the tree, since extraction moves the arrivals by some 10%.
proc registers_below {net} {
  global cts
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
      set gate [expr {[[$inst getMaster] getName] eq $cts(gate_master)}]
      if {[$inst isBlock] || ([[$inst getMaster] isSequential] && !$gate) || $output eq ""} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } else {
        lappend frontier $output
      }
    }
  }
  return $pins
}

proc nearest_delay {lag room} {
  global cts
  set best ""
  set best_error $lag
  foreach {master delay} $cts(balance_cells) {
    if {$delay <= $lag + $cts(balance_tolerance) && $delay <= $room - $cts(balance_room)
        && abs($lag - $delay) < $best_error} {
      set best $master
      set best_error [expr {abs($lag - $delay)}]
    }
  }
  return $best
}

# Mean and latest rising arrival of clock pins at the slow corner
proc arrivals {pins} {
  set sum 0.0
  set latest -1e30
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    set latest [expr {max($latest, $late)}]
  }
  return [list [expr {$sum / [llength $pins]}] $latest]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_arrivals {}
foreach tap $taps {
  dict set tap_arrivals $tap [arrivals [registers_below [output_net $tap]]]
}
set latest_mean [tcl::mathfunc::max {*}[lmap entry [dict values $tap_arrivals] {lindex $entry 0}]]
set latest_pin [tcl::mathfunc::max {*}[lmap entry [dict values $tap_arrivals] {lindex $entry 1}]]
dict for {tap entry} $tap_arrivals {
  lassign $entry mean latest
  set lag [expr {$latest_mean - $mean}]
  set best [nearest_delay $lag [expr {$latest_pin - $latest}]]
  if {$lag > $cts(balance_tolerance) && $best ne ""} {
    set box [$tap getBBox]
    insert_buffer -buffer_cell $best -load_pins [get_pins [$tap getName]/A] \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name [$tap getName]_delay -net_name [$tap getName]_delayed
  }
  puts [format "Tap %s: mean arrival %.3f ns, latest %.3f ns, %.3f ns early, %s" [$tap getName] $mean $latest $lag \
    [expr {$lag > $cts(balance_tolerance) && $best ne "" ? "delayed by $best" : "kept"}]]
}
foreach net [$block getNets] {
  if {[string match *_delayed* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement

# Skew groups
# A variant may name clock groups by their launch and capture registers.
# The skew of a capture leaf is the latest launch arrival of its group
# against the leaf's earliest capture arrival, both derated and with no
# common path credited, as across roots. A leaf over cts(skew_limit) gets
# the smallest clock delay cell that covers the excess, or else the
# largest that fits, with its latest pin kept cts(skew_room) below both
# the latest launch of its group and the latest pin of the tree. The
# measure is repeated for up to cts(skew_rounds) rounds. The leaves of a
# macro's capture registers are left alone, since they must stay ahead of
# the macro's clock pins.
proc clock_window {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc group_leaves {pattern} {
  global cts
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$inst getName]] || ![$master isSequential] || [$master getName] eq $cts(gate_master)} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict lappend leaves [[$driver getInst] getName] [get_pins [$inst getName]/CLK]
      }
    }
  }
  if {![dict size $leaves]} {
    error "no clocked registers match $pattern"
  }
  return $leaves
}

proc covering_delay {lag room} {
  global cts
  set best ""
  foreach {master delay} [lsort -real -stride 2 -index 1 $cts(balance_cells)] {
    if {$delay > $room} {
      break
    }
    set best $master
    if {$delay >= $lag} {
      break
    }
  }
  return $best
}

# Every endpoint of the skew groups, once the tree is repaired
proc report_skew_groups {file_name} {
  global cts
  if {![info exists cts(skew_groups)]} {
    return
  }
  set slack_report [open $file_name w]
  foreach {name launch capture} $cts(skew_groups) {
    set from [concat {*}[dict values [group_leaves $launch]]]
    set to [get_cells -of_objects [concat {*}[dict values [group_leaves $capture]]]]
    set worst 1e30
    foreach path [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "Skew group %s: worst setup slack %.3f ns" $name $worst]
    with_output_to_variable text {report_checks -path_delay max -from $from -to $to -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -format end}
    puts $slack_report "Skew group $name\n$text"
  }
  close $slack_report
}

if {[info exists cts(skew_groups)]} {
  set skew_report [open $reports/skew_groups.rpt w]
  set balanced 0
  for {set round 1} {$round <= $cts(skew_rounds) + 1} {incr round} {
    estimate_parasitics -placement
    set tree_latest -1e30
    foreach pin [all_registers -clock_pins] {
      if {[get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
        set tree_latest [expr {max($tree_latest, [lindex [clock_window $pin] 1])}]
      }
    }
    set limits [dict create]
    foreach {name launch capture} $cts(skew_groups) {
      set launch_latest -1e30
      dict for {leaf pins} [group_leaves $launch] {
        foreach pin $pins {
          set launch_latest [expr {max($launch_latest, [lindex [clock_window $pin] 1])}]
        }
      }
      set worst -1e30
      set over 0
      dict for {leaf pins} [group_leaves $capture] {
        set early 1e30
        set late -1e30
        foreach pin $pins {
          lassign [clock_window $pin] pin_early pin_late
          set early [expr {min($early, $pin_early)}]
          set late [expr {max($late, $pin_late)}]
        }
        set skew [expr {$launch_latest - $early}]
        set worst [expr {max($worst, $skew)}]
        if {$skew > $cts(skew_limit)} {
          incr over
          set lag [expr {$skew - $cts(skew_limit)}]
          set room [expr {min($tree_latest, $launch_latest) - $late - $cts(skew_room)}]
          if {[dict exists $limits $leaf]} {
            lassign [dict get $limits $leaf] other_lag other_room
            set lag [expr {max($lag, $other_lag)}]
            set room [expr {min($room, $other_room)}]
          }
          dict set limits $leaf [list $lag $room]
        }
        puts $skew_report [format "round %d %-14s %-60s %3d pins, early %.3f ns, late %.3f ns, skew %.3f ns" \
          $round $name $leaf [llength $pins] $early $late $skew]
      }
      puts [format "Skew group %s, round %d: latest launch %.3f ns, worst skew %.3f ns, %d leaves over %.2f ns" \
        $name $round $launch_latest $worst $over $cts(skew_limit)]
    }
    if {$round > $cts(skew_rounds) || ![dict size $limits]} {
      break
    }

    set lifted 0
    dict for {leaf window} $limits {
      set inst [$block findInst $leaf]
      set master [[$inst getMaster] getName]
      if {$master ni [list $cts(level_buffer) $cts(gate_master)]} {
        continue
      }
      set macro_leaf 0
      foreach iterm [[[$inst findITerm [expr {$master eq $cts(gate_master) ? "GCLK" : "X"}]] getNet] getITerms] {
        if {[string match *.read_data* [[$iterm getInst] getName]]} {
          set macro_leaf 1
        }
      }
      set cell [covering_delay {*}$window]
      if {$macro_leaf || $cell eq ""} {
        continue
      }
      set box [$inst getBBox]
      set input [expr {$master eq $cts(gate_master) ? "CLK" : "A"}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/$input] \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clk_skew_$balanced -net_name clk_skew_${balanced}_clk
      incr balanced
      incr lifted
    }
    foreach net [$block getNets] {
      if {[string match clk_skew_* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    puts "Skew groups, round $round: $lifted of [dict size $limits] leaves over the limit delayed"
    detailed_placement
    if {!$lifted} {
      break
    }
  }
  close $skew_report
  puts "Skew groups: $balanced clock delay cells"
}

# Port registers
# The port budgets count from the mean arrival of all registers, so a
# register on a port path must be clocked near that mean. A leaf whose port
# registers come early gets a clock delay cell in front of it, as the taps
# did, within the latest pin of the tree. A late one is left, since no stage
# can be taken out of its way. The leaves of a macro's capture registers are
# left too, since they must stay ahead of the macro's clock pins.
estimate_parasitics -placement
set all_registers {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend all_registers $pin
  }
}
lassign [arrivals $all_registers] mean latest_pin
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
  lassign [arrivals $pins] leaf_mean leaf_latest
  set lag [expr {$mean - $leaf_mean}]
  set master [nearest_delay $lag [expr {$latest_pin - $leaf_latest}]]
  set inst [$block findInst $leaf]
  if {$lag > $cts(port_tolerance) && $master ne "" && $inst ne "NULL" && [[$inst getMaster] getName] eq $cts(level_buffer)
      && ![string match *_clock_leaf_* $leaf]} {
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
puts [format "Clock trees: %d roots and %d arms at (%.1f, %.1f), %d taps and macro branches, %d clock cells" $roots [llength $arms] $pin_x $foot_y [llength $taps] $clock_cells]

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
read_sdc $constraints/burwell_vd.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_failing_setup -setup_margin $cts(setup_margin)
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

report_skew_groups $reports/skew_groups_slack.rpt
write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
