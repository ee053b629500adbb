# Floorplan of burwell_vd
set previous synth
source flow/setup.tcl
source flow/config.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.46
set row_height 2.72

# Macros by name
proc find_macro {kind index} {
  global floorplan
  set pattern [string map [list * $index] $floorplan(${kind}_pattern)]
  set inst [[ord::get_db_block] findInst $pattern]
  if {$inst eq "NULL"} {
    error "no macro $pattern in the netlist"
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set row_macros {}
foreach row {north_row south_row} {
  set insts {}
  foreach {kind index} $floorplan($row) {
    lappend insts [find_macro $kind $index]
  }
  lappend row_macros $insts
}
set band_macros {}
foreach {kind index} $floorplan(band_macros) {
  lappend band_macros [find_macro $kind $index]
}
set macro_count [llength [concat {*}$row_macros $band_macros]]
set netlist_macros 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    incr netlist_macros
  }
}
if {$macro_count != $netlist_macros} {
  error "the floorplan places $macro_count macros, the netlist has $netlist_macros"
}

# Cell area with scan flops
# Each plain flop is counted at the size of the scan twin that replaces it
# after the floorplan, so the outline is sized for the netlist that is placed.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set master [$inst getMaster]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix base]} {
    set master [$db findMaster ${prefix}s$base]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Macro layout
# The same rule places the macros and sizes the outline. Each row has a
# channel at both core edges and between neighbours, and its band-facing
# edges line up. The survivor macros turn port 0 (the write side, pins on
# the south edge in N) to the band, N in the north row and FS in the south,
# and the parallel-transition macros turn port 1 (the read side) to it.
# SV4 and SV5 sit side by side at the east
# end of the band, centred in it. Each channel gets 1 um more than the
# target, for the snapping of macros to the tracks.
set halo $floorplan(halo)
set read_port_inward $floorplan(read_port_inward)
set channel [expr {$floorplan(channel) + 1.0}]
set row_width 0.0
set row_height_macros 0.0
foreach inst [lindex $row_macros 0] {
  lassign [macro_size $inst] w h
  set row_width [expr {$row_width + $w}]
  set row_height_macros [expr {max($row_height_macros, $h)}]
}

proc macro_layout {core_width core_height} {
  global row_macros band_macros row_width row_height_macros channel read_port_inward
  set gap [expr {($core_width - $row_width) / 5.0}]
  set band_y0 [expr {$channel + $row_height_macros}]
  set band_y1 [expr {$core_height - $channel - $row_height_macros}]
  set layout {}
  foreach insts $row_macros side {north south} {
    set x $gap
    foreach inst $insts {
      lassign [macro_size $inst] w h
      set read_inward [expr {[lsearch -exact $read_port_inward [[$inst getMaster] getName]] >= 0}]
      if {$side eq "north"} {
        lappend layout $inst $x $band_y1 [expr {$read_inward ? "MX" : "R0"}]
      } else {
        lappend layout $inst $x [expr {$band_y0 - $h}] [expr {$read_inward ? "R0" : "MX"}]
      }
      set x [expr {$x + $w + $gap}]
    }
  }
  set x [expr {$core_width - $gap}]
  foreach inst [lreverse $band_macros] {
    lassign [macro_size $inst] w h
    set x [expr {$x - $w}]
    lappend layout $inst $x [expr {($band_y0 + $band_y1 - $h) / 2.0}] R0
    set x [expr {$x - $gap}]
  }
  return $layout
}

# Area that the macros and their halos take from the core: the union of the
# grown macro boxes, clipped to the core, over a grid of their edges. A row
# that a halo touches goes whole, so the boxes are widened to full rows.
proc keepout_area {layout core_width core_height} {
  global halo row_height
  set boxes {}
  set xs [list 0.0 $core_width]
  set ys [list 0.0 $core_height]
  foreach {inst x y orient} $layout {
    lassign [macro_size $inst] w h
    set y0 [expr {floor(($y - $halo) / $row_height) * $row_height}]
    set y1 [expr {ceil(($y + $h + $halo) / $row_height) * $row_height}]
    set box [list [expr {max(0.0, $x - $halo)}] [expr {max(0.0, $y0)}] \
      [expr {min($core_width, $x + $w + $halo)}] [expr {min($core_height, $y1)}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Outline
# Rows are cut a halo away from every macro, so the row area is exactly the
# area that macros and halos leave, and the utilization target sets it. The
# core height is found by bisection, with the width at the aspect ratio or
# at the least that the macro rows need.
set band_height 0.0
foreach inst $band_macros {
  lassign [macro_size $inst] w h
  set band_height [expr {max($band_height, $h + 2 * $channel)}]
}
set least_width [expr {$row_width + 5 * $channel}]
set least_height [expr {2 * ($channel + $row_height_macros) + $band_height}]
set row_area [expr {$floorplan(routed_area) / $floorplan(utilization)}]

proc free_area {core_height} {
  global floorplan least_width
  set core_width [expr {max($least_width, $floorplan(aspect) * $core_height)}]
  return [expr {$core_width * $core_height - [keepout_area [macro_layout $core_width $core_height] $core_width $core_height]}]
}

set low $least_height
set high [expr {4 * $least_height}]
if {[free_area $low] > $row_area} {
  puts "Outline: the band needs [format %.1f $least_height] um of core height, so utilization falls below target"
  set high $low
}
while {$high - $low > 0.1} {
  set middle [expr {($low + $high) / 2}]
  if {[free_area $middle] < $row_area} {
    set low $middle
  } else {
    set high $middle
  }
}
set core_height $high
set core_width [expr {max($least_width, $floorplan(aspect) * $core_height)}]

set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set margin $floorplan(core_margin)
set core_x0 [expr {round($margin / $site_width) * $site_width}]
set core_y0 [expr {round($margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Outline: die %.2f x %.2f um, cell area %.0f um2 with scan flops, rows planned for %.0f um2" \
  $die_x1 $die_y1 $cell_area $row_area]

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Macro placement
# Macros sit on the met3 track grid, so that their side pins (all at 0.19 um
# over a multiple of 0.68 um in the macro) line up with the tracks.
proc snap_x {x} {
  return [expr {round($x / 0.92) * 0.92}]
}

proc snap_y {y height orient} {
  if {$orient eq "MX"} {
    set pin_offset [expr {fmod($height - 0.19, 0.68)}]
  } else {
    set pin_offset 0.19
  }
  return [expr {round(($y + $pin_offset - 0.34) / 0.68) * 0.68 + 0.34 - $pin_offset}]
}

foreach {inst x y orient} [macro_layout [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]] {
  lassign [macro_size $inst] w h
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [snap_x [expr {$core_x0 + $x}]]] \
    [ord::microns_to_dbu [snap_y [expr {$core_y0 + $y}] $h $orient]]
  $inst setPlacementStatus FIRM
}
set band_y0 [expr {$core_y0 + $channel + $row_height_macros}]
set band_y1 [expr {$core_y1 - $channel - $row_height_macros}]
set band_x0 $core_x1
foreach inst $band_macros {
  set band_x0 [expr {min($band_x0, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
}

# Rows and taps
# Rows end a halo away from every macro. Pieces too short for a tap go too.
tapcell -distance $pdn(tap_distance) -tapcell_master $pdn(tap_master) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $floorplan(min_row_length)

# Channel mouths
# The placer would fill the mouths of the channels with logic, and the routes
# into the channel would then overflow there, so each mouth gets a soft
# blockage from the channel's end into the band.
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

set depth [expr {$halo + $floorplan(mouth_depth)}]
foreach insts $row_macros side {north south} {
  set edges [list $core_x0]
  foreach inst $insts {
    lassign [macro_box $inst] x0 y0 x1 y1
    lappend edges $x0 $x1
  }
  lappend edges $core_x1
  if {$side eq "north"} {
    set mouth_y1 $band_y1
    set mouth_y0 [expr {$band_y1 - $depth}]
  } else {
    set mouth_y0 $band_y0
    set mouth_y1 [expr {$band_y0 + $depth}]
  }
  foreach {left right} $edges {
    soft_blockage [expr {max($core_x0, $left - $halo)}] $mouth_y0 [expr {min($core_x1, $right + $halo)}] $mouth_y1
  }
}
set edges {}
foreach inst $band_macros {
  lassign [macro_box $inst] x0 band_macro_y0 x1 band_macro_y1
  lappend edges $x0 $x1
}
lappend edges $core_x1
foreach {left right} [lrange $edges 1 end] {
  set x0 [expr {$left - $halo}]
  set x1 [expr {min($core_x1, $right + $halo)}]
  soft_blockage $x0 [expr {$band_macro_y1 - $halo}] $x1 [expr {$band_macro_y1 + $floorplan(mouth_depth)}]
  soft_blockage $x0 [expr {$band_macro_y0 - $floorplan(mouth_depth)}] $x1 [expr {$band_macro_y0 + $halo}]
}

# Scan flops
# The swap rebuilds each flop, so it comes before the ACS columns take their
# members.
source flow/scan_insert.tcl

# ACS columns
# Each butterfly group gets a column of the band, which holds the cells of
# its eight units.
proc butterfly_group {state} {
  set bit [lmap i {0 1 2 3 4 5} {expr {($state >> $i) & 1}}]
  lassign $bit n0 n1 n2 n3 n4 n5
  return [expr {4 * $n5 + 2 * ($n4 ^ $n2) + ($n3 ^ $n1 ^ $n0 ^ $n5)}]
}

# The columns share the band between the front end and the halo of SV4.
set acs_x0 [expr {$core_x0 + $floorplan(front_width)}]
set column_width [expr {($band_x0 - $halo - $acs_x0) / 8.0}]
if {$column_width < $floorplan(acs_column_width)} {
  error [format "ACS columns of %.1f um, narrower than %.1f um" $column_width $floorplan(acs_column_width)]
}
set acs_y0 [expr {$band_y0 + $halo}]
set acs_y1 [expr {$band_y1 - $halo}]
set groups {}
foreach group $floorplan(acs_group_order) column {0 1 2 3 4 5 6 7} {
  set x0 [expr {$acs_x0 + $column * $column_width}]
  set x1 [expr {$x0 + $column_width}]
  set region [odb::dbRegion_create $block acs_group_$group]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $acs_y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $acs_y1]
  dict set groups $group [odb::dbGroup_create $region acs_group_$group]
}

set members 0
set states {}
foreach inst [$block getInsts] {
  if {[regexp {^u_acs_array\.g_state\\?\[([0-9]+)\\?\]\.u_unit\.} [$inst getName] -> state]} {
    [dict get $groups [butterfly_group $state]] addInst $inst
    dict set states $state 1
    incr members
  }
}
if {[dict size $states] != 64} {
  error "found cells of [dict size $states] ACS units, not 64"
}
puts [format "ACS columns: %d cells of 64 units in 8 columns of %.1f um" $members $column_width]

# Unit registers outside the units
# A variant may name registers of the array that belong to one unit each,
# by a pattern whose index, divided by the bits of a unit, gives its state.
# They join that unit's column.
if {[info exists floorplan(column_registers)]} {
  foreach {pattern bits} $floorplan(column_registers) {
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName] -> index] && [[$inst getMaster] isSequential]} {
        [dict get $groups [butterfly_group [expr {$index / $bits}]]] addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "no registers match $pattern"
    }
    puts "ACS columns: $count registers of $pattern"
  }
}

# Broadcast registers
# A variant may fence the registers whose outputs every column takes, the
# branch metrics and their differences, on the east edge of the front end
# and centred on the band. Their wires then enter the array at mid-height,
# between its middle bands, and leave the south band to the array's own
# long wires. Every pattern must match registers.
if {[info exists floorplan(broadcast_registers)]} {
  set registers {}
  foreach pattern $floorplan(broadcast_registers) {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set registers $inst 1
        incr count
      }
    }
    if {$count == 0} {
      error "no registers match $pattern"
    }
  }
  set registers [dict keys $registers]
  set register_area 0.0
  foreach inst $registers {
    set master [$inst getMaster]
    set register_area [expr {$register_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set height $floorplan(broadcast_height)
  set width [expr {ceil($register_area / $floorplan(broadcast_density) / $height / $site_width) * $site_width}]
  set centre_y [expr {($band_y0 + $band_y1) / 2.0}]
  set y0 [expr {$core_y0 + round(($centre_y - $height / 2.0 - $core_y0) / $row_height) * $row_height}]
  set y1 [expr {$y0 + round($height / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block broadcast_registers]
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$acs_x0 - $width}]] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $acs_x0] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region broadcast_registers]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "Broadcast registers: %d in %.1f x %.1f um at (%.1f, %.1f)" \
    [llength $registers] $width [expr {$y1 - $y0}] [expr {$acs_x0 - $width}] $y0]
}

# Power grid
source flow/pdn.tcl

# Pins
# Demodulator inputs enter at the west end of the band and framer outputs
# leave at the east end. Clock, reset and ring share the gap between SV0 and
# SV1 on the north edge, test ports the gap below it on the south edge.
lassign [macro_box [lindex $row_macros 0 1]] - - gap_x0 -
lassign [macro_box [lindex $row_macros 0 2]] gap_x1 - - -
set_io_pin_constraint -region left:$band_y0-$band_y1 -pin_names [get_ports $floorplan(west_pins)]
set_io_pin_constraint -region right:$band_y0-$band_y1 -pin_names [get_ports $floorplan(east_pins)]
set_io_pin_constraint -region top:$gap_x0-$gap_x1 -pin_names [get_ports $floorplan(north_pins)]
set_io_pin_constraint -region bottom:$gap_x0-$gap_x1 -pin_names [get_ports $floorplan(south_pins)]
place_pins -hor_layers $floorplan(edge_layer) -ver_layers $floorplan(gap_layer) -min_distance 2 -min_distance_in_tracks

# Result
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "Rows: %.0f um2, %.1f%% planned utilization after growth" $row_area \
  [expr {100.0 * $floorplan(routed_area) / $row_area}]]
write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
