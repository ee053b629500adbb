# Floorplan and scan targets of the placed design
source flow/config.tcl

set database $::env(BUILD)/place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
source scripts/check_report.tcl

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Settings against the targets
result [expr {$floorplan(utilization) == 0.44}] settings/utilization "target $floorplan(utilization)"
result [expr {$floorplan(channel) >= 40.0}] settings/channel "$floorplan(channel) um"
result [expr {$place(signal_layers) eq "met1-met4"}] settings/signal_layers $place(signal_layers)
result [expr {[lindex [split $place(clock_layers) -] end] in {met1 met2 met3 met4}}] settings/clock_layers $place(clock_layers)
result [expr {$floorplan(edge_layer) eq "met3" && $floorplan(gap_layer) in {met2 met4}}] settings/pin_layers \
  "edges $floorplan(edge_layer), gaps $floorplan(gap_layer)"

# Outline
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($aspect - $floorplan(aspect)) <= 0.15}] outline/aspect \
  [format "die %.1f x %.1f um, %.2f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
result [expr {[dict size $macros] == 10}] macros/count "[dict size $macros] macros"

proc macro {kind index} {
  global floorplan
  set inst [[ord::get_db_block] findInst [string map [list * $index] $floorplan(${kind}_pattern)]]
  if {$inst eq "NULL"} {
    error "no macro $kind $index"
  }
  return $inst
}

set bad {}
dict for {name inst} $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad "$name turned [$inst getOrient]"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend bad "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name not fixed"
  }
}
result [expr {[llength $bad] == 0}] macros/orientation [expr {[llength $bad] ? [join $bad ", "] : "every macro N or FS, fixed, inside the core"}]

# Rows of macros along the north and south edges, west to east, with
# port 0 towards the band (N in the north row, FS in the south row), or
# port 1 for the masters that read towards the band
set bad {}
foreach row {north_row south_row} orient {R0 MX} turned {MX R0} {
  set previous_x -1
  foreach {kind index} $floorplan($row) {
    set inst [macro $kind $index]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set expected $orient
    if {[lsearch -exact $floorplan(read_port_inward) [[$inst getMaster] getName]] >= 0} {
      set expected $turned
    }
    if {[$inst getOrient] ne $expected} {
      lappend bad "[$inst getName] is [$inst getOrient] in the $row"
    }
    if {$x0 <= $previous_x} {
      lappend bad "[$inst getName] out of order in the $row"
    }
    set previous_x $x0
    if {$row eq "north_row" && $y1 < $core_y1 - 2 * $floorplan(channel) - 20} {
      lappend bad "[$inst getName] not along the north edge"
    }
    if {$row eq "south_row" && $y0 > $core_y0 + 2 * $floorplan(channel) + 20} {
      lappend bad "[$inst getName] not along the south edge"
    }
  }
}
set band_boxes {}
foreach {kind index} $floorplan(band_macros) {
  lappend band_boxes [box_um [[macro $kind $index] getBBox]]
}
lassign [lindex $band_boxes 0] a_x0 a_y0 a_x1 a_y1
lassign [lindex $band_boxes 1] b_x0 b_y0 b_x1 b_y1
if {!($a_x1 < $b_x0 && abs($a_y0 - $b_y0) < 1.0 && $b_x1 > ($core_x0 + $core_x1) / 2)} {
  lappend bad "SV4 and SV5 not side by side in the east of the band"
}
result [expr {[llength $bad] == 0}] macros/positions [expr {[llength $bad] ? [join $bad ", "] : "rows and band as planned"}]

# Channels
# Every macro edge that carries signal pins faces at least a channel width
# of free space before the next macro or the core edge.
proc pin_edges {inst} {
  set master [$inst getMaster]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set distances [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict set edges $nearest 1
  }
  return [dict keys $edges]
}

set bad {}
set narrowest 1e9
dict for {name inst} $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  foreach edge [pin_edges $inst] {
    switch $edge {
      west {set free [expr {$x0 - $core_x0}]}
      east {set free [expr {$core_x1 - $x1}]}
      south {set free [expr {$y0 - $core_y0}]}
      north {set free [expr {$core_y1 - $y1}]}
    }
    dict for {other_name other} $macros {
      if {$other_name eq $name} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      set spans_y [expr {$oy0 < $y1 && $y0 < $oy1}]
      set spans_x [expr {$ox0 < $x1 && $x0 < $ox1}]
      if {$edge eq "west" && $spans_y && $ox1 <= $x0} {set free [expr {min($free, $x0 - $ox1)}]}
      if {$edge eq "east" && $spans_y && $ox0 >= $x1} {set free [expr {min($free, $ox0 - $x1)}]}
      if {$edge eq "south" && $spans_x && $oy1 <= $y0} {set free [expr {min($free, $y0 - $oy1)}]}
      if {$edge eq "north" && $spans_x && $oy0 >= $y1} {set free [expr {min($free, $oy0 - $y1)}]}
    }
    set narrowest [expr {min($narrowest, $free)}]
    if {$free < $floorplan(channel)} {
      lappend bad [format "%s %s edge %.1f um" $name $edge $free]
    }
  }
}
result [expr {[llength $bad] == 0}] macros/channels \
  [expr {[llength $bad] ? [join $bad ", "] : [format "narrowest %.1f um at a pin edge" $narrowest]}]

# Keep-outs
# No row and no standard cell lies within a halo of a macro.
set keepouts [lmap inst [dict values $macros] {grow [box_um [$inst getBBox]] [expr {$floorplan(halo) - 0.01}]}]
set bad_rows 0
set short_rows 0
set row_area 0.0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  lassign $box x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  if {$x1 - $x0 < $floorplan(min_row_length)} {
    incr short_rows
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr bad_rows
    }
  }
}
set bad_cells 0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set box [box_um [$inst getBBox]]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr bad_cells
    }
  }
}
result [expr {$bad_rows == 0 && $bad_cells == 0 && $short_rows == 0}] keepouts/halos \
  "$bad_rows rows and $bad_cells cells within $floorplan(halo) um of a macro, $short_rows rows too short for a tap"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 14}] keepouts/channel_mouths "$soft soft blockages"

# Utilization of the area that macros and halos leave
# The rows cover exactly that area. At placement the tree, hold repair and
# the routed repair are still to come, which added 5 to 6% of cell area in
# the routed runs, so the placed design may sit up to 9 points below the
# target. A routed one must be within a point of it.
set utilization [expr {$cell_area / $row_area}]
set routed [expr {[file tail $database] ni {place.odb cts.odb}}]
set below [expr {$routed ? 0.01 : 0.09}]
result [expr {$utilization >= $floorplan(utilization) - $below && $utilization <= $floorplan(utilization) + 0.01}] \
  utilization [format "%.1f%% (%d cells, %.0f um2 on %.0f um2 of rows; target %.0f%%)" \
  [expr {100 * $utilization}] $cells $cell_area $row_area [expr {100 * $floorplan(utilization)}]]

# ACS columns
# The columns follow from the settings and the placed macros, as in the
# floorplan. Every cell of a unit lies in the column of its butterfly group,
# within 10 um for legalization and resizing. The exceptions are the cells
# at a unit's border, which drive other units (the metric to its successors)
# or read them (a predecessor's metric): the repair moves them towards the
# other end. It also moves a few cells behind its own new gates, which carry
# no unit name, so one cell in a thousand may stand outside.
proc butterfly_group {state} {
  lassign [lmap i {0 1 2 3 4 5} {expr {($state >> $i) & 1}}] n0 n1 n2 n3 n4 n5
  return [expr {4 * $n5 + 2 * ($n4 ^ $n2) + ($n3 ^ $n1 ^ $n0 ^ $n5)}]
}

# A cell drives another unit if a load of its output lies in another unit,
# or behind buffers and inverters that drive one. It reads another unit if
# the driver of an input does, or lies behind such buffers.
proc unit_state {inst} {
  if {[regexp {^u_acs_array\.g_state\\?\[([0-9]+)\\?\]\.u_unit\.} [$inst getName] -> state]} {
    return $state
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^sky130_fd_sc_hd__(inv|buf|clkinv|clkbuf)_} [[$inst getMaster] getName]]
}

proc drives_other_units {inst state depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_state [unit_state $load_inst]
      if {$load_state ne "" && $load_state ne $state} {
        return 1
      }
      if {$depth > 0 && [is_repeater $load_inst] && [drives_other_units $load_inst $state [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc reads_other_units {inst state depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set driver_inst [$driver getInst]
      set driver_state [unit_state $driver_inst]
      if {$driver_state ne "" && $driver_state ne $state} {
        return 1
      }
      if {$depth > 0 && [is_repeater $driver_inst] && [reads_other_units $driver_inst $state [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set band_y0 $core_y0
foreach {kind index} $floorplan(south_row) {
  set band_y0 [expr {max($band_y0, [lindex [box_um [[macro $kind $index] getBBox]] 3])}]
}
set band_y1 $core_y1
foreach {kind index} $floorplan(north_row) {
  set band_y1 [expr {min($band_y1, [lindex [box_um [[macro $kind $index] getBBox]] 1])}]
}
set band_x0 $core_x1
foreach {kind index} $floorplan(band_macros) {
  set band_x0 [expr {min($band_x0, [lindex [box_um [[macro $kind $index] getBBox]] 0])}]
}
set acs_x0 [expr {$core_x0 + $floorplan(front_width)}]
set column_width [expr {($band_x0 - $floorplan(halo) - $acs_x0) / 8.0}]
set tolerance 10.0
set bad 0
set broadcast 0
set members 0
set states {}
foreach inst [$block getInsts] {
  if {![regexp {^u_acs_array\.g_state\\?\[([0-9]+)\\?\]\.u_unit\.} [$inst getName] -> state]} {
    continue
  }
  incr members
  dict set states $state 1
  set column [lsearch $floorplan(acs_group_order) [butterfly_group $state]]
  set x0 [expr {$acs_x0 + $column * $column_width - $tolerance}]
  set x1 [expr {$acs_x0 + ($column + 1) * $column_width + $tolerance}]
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  if {$cx0 >= $x0 && $cx1 <= $x1 && $cy0 >= $band_y0 + $floorplan(halo) - $tolerance && $cy1 <= $band_y1 - $floorplan(halo) + $tolerance} {
    continue
  }
  if {![drives_other_units $inst $state 3] && ![reads_other_units $inst $state 3]} {
    incr bad
    if {[info exists ::env(CHECK_VERBOSE)]} {
      puts [format "  %s %s at %.1f, column %.1f to %.1f" [$inst getName] [[$inst getMaster] getName] $cx0 $x0 $x1]
    }
  } else {
    incr broadcast
  }
}
result [expr {[dict size $states] == 64 && $bad <= $members / 1000 && $column_width >= $floorplan(acs_column_width)}] acs/columns \
  [format "%d cells of %d units, %d outside their column, %d border cells moved out; columns %.1f um wide" \
  $members [dict size $states] $bad $broadcast $column_width]

# Pins by edge
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
  return {}
}

set north_gap_x0 [lindex [box_um [[macro {*}[lrange $floorplan(north_row) 2 3]] getBBox]] 2]
set north_gap_x1 [lindex [box_um [[macro {*}[lrange $floorplan(north_row) 4 5]] getBBox]] 0]
set bad {}
set count 0
foreach {side patterns} [list west $floorplan(west_pins) east $floorplan(east_pins) north $floorplan(north_pins) south $floorplan(south_pins)] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    set location [pin_place $bterm]
    if {$location eq {}} {
      lappend bad "$name unplaced"
      continue
    }
    lassign $location layer x0 y0 x1 y1
    switch $side {
      west {set ok [expr {$x0 <= $die_x0 + 0.01 && $layer eq $floorplan(edge_layer)}]}
      east {set ok [expr {$x1 >= $die_x1 - 0.01 && $layer eq $floorplan(edge_layer)}]}
      north {set ok [expr {$y1 >= $die_y1 - 0.01 && $layer in {met2 met4} && $x0 >= $north_gap_x0 && $x1 <= $north_gap_x1}]}
      south {set ok [expr {$y0 <= $die_y0 + 0.01 && $layer in {met2 met4} && $x0 >= $north_gap_x0 && $x1 <= $north_gap_x1}]}
    }
    if {!$ok} {
      lappend bad [format "%s on %s at (%.1f %.1f), not on the %s side" $name $layer $x0 $y0 $side]
    }
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$count != $signal_pins} {
  lappend bad "[expr {$signal_pins - $count}] pins belong to no edge"
}
result [expr {[llength $bad] == 0}] pins/sides \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$count signal pins on their edges and layers"}]

# Routing layers
# Signals stay on met1 to met4, and met5 carries only the supply straps,
# which reach the west and east edges.
set bad {}
foreach bterm [$block getBTerms] {
  set location [pin_place $bterm]
  if {[$bterm getSigType] ni {POWER GROUND} && [lindex $location 0] eq "met5"} {
    lappend bad "pin [$bterm getName] on met5"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    lappend bad "special wire on signal net [$net getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [file tail $database] eq "place.odb"} {
    lappend bad "signal net [$net getName] routed at placement"
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && $max_layer > [[[$db getTech] findLayer met4] getRoutingLevel]} {
  lappend bad "routing allowed up to level $max_layer"
}
foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  set net [$block findNet $net_name]
  set reach_west 0
  set reach_east 0
  set straps 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "met5"} {
          continue
        }
        incr straps
        if {[um [$sbox xMin]] <= $die_x0 + 0.01} {incr reach_west}
        if {[um [$sbox xMax]] >= $die_x1 - 0.01} {incr reach_east}
      }
    }
  }
  if {$straps == 0 || $reach_west != $straps || $reach_east != $straps} {
    lappend bad "$net_name: $straps met5 straps, $reach_west reach the west edge, $reach_east the east edge"
  }
}
result [expr {[llength $bad] == 0}] routing/layers \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "signals on met1 to met4, met5 straps edge to edge"}]

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc flop_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  if {$pin eq "NULL"} {
    return ""
  }
  return [clock_source $pin]
}

# A first synchronizer stage is known by its name, or by its data input
# coming straight from a flop of the other clock or, for a reset
# synchronizer, from a tie while its clear comes from a port.
proc first_stage {inst} {
  global scan place
  foreach pattern $scan(synchronizer_first_stages) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [driver_of $data]
  if {$driver ne ""} {
    set source [$driver getInst]
    set source_clock [flop_clock $source]
    if {$source_clock ne "" && $source_clock ne [flop_clock $inst]} {
      return 1
    }
    set clear [$inst findITerm RESET_B]
    if {[[$source getMaster] getName] eq $place(tie_master) && $clear ne "NULL" && [$clear getNet] ne "NULL"
        && [llength [[$clear getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set enable [[$block findBTerm $scan(enable_port)] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]] && ![string match $scan(spare_prefix)* [$inst getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}

set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
result [expr {$plain == 0}] scan/plain_flops "$plain flops without scan"

proc follows_enable {net enable} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $enable} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getInst] eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set bad_enable 0
dict for {name inst} $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || ![follows_enable $net $enable]} {
    incr bad_enable
  }
}
result [expr {$bad_enable == 0}] scan/enable "$bad_enable scan flops not driven from $scan(enable_port)"

# The repairs may have buffered the chain nets, so each link is followed
# through buffers and inverters, and inversions are counted.
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc follow_chain {net} {
  set frontier [list $net 0]
  set visited {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net inversions]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst $inversions]
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set inverted [regexp {inv} [[$inst getMaster] getName]]
            lappend frontier [$output getNet] [expr {$inversions + $inverted}]
          }
        }
      }
    }
  }
  return {}
}

set on_chain {}
set bad {}
set lengths {}
for {set chain 0} {$chain < $scan(core_chains) + 1} {incr chain} {
  set expected [expr {$chain == $scan(ring_chain) ? $scan(ring_clock) : $scan(core_clock)}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last ""
  set domains {}
  set end {}
  while {$net ne "NULL"} {
    set end [follow_chain $net]
    if {$end eq {}} {
      lappend bad "chain $chain ends after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] without reaching a flop or scan_out"
      break
    }
    lassign $end kind next inversions
    if {$inversions % 2} {
      lappend bad "chain $chain inverted before [expr {$kind eq "flop" ? [$next getName] : $next}]"
    }
    if {$kind ne "flop"} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      lappend bad "chain $chain meets [$next getName] twice"
      break
    }
    dict set on_chain [$next getName] $chain
    dict set domains [flop_clock $next] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {[lindex $end 0] ne "port" || [lindex $end 1] ne "scan_out\[$chain\]"} {
    lappend bad "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict keys $domains] ne [list $expected]} {
    lappend bad "chain $chain clocked by [dict keys $domains]"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend bad "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
# Spare flops that a functional change put to use are on the chains too,
# so only the others are counted off.
set off_chain 0
dict for {name inst} $scan_flops {
  if {![dict exists $on_chain $name]} {
    incr off_chain
  }
}
if {$off_chain != 0} {
  lappend bad "$off_chain scan flops on no chain"
}
result [expr {[llength $bad] == 0}] scan/chains \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "8 chains of [join $lengths {, }] flops"}]

# Spare cells
set spares 0
set bad {}
foreach inst [$block getInsts] {
  if {![string match $scan(spare_prefix)* [$inst getName]]} {
    continue
  }
  incr spares
  set sequential [[$inst getMaster] isSequential]
  if {$sequential && [$inst isDoNotTouch]} {
    lappend bad "[$inst getName] is a dont_touch flop"
  }
  if {$sequential && [flop_clock $inst] ni [list $scan(core_clock) $scan(ring_clock)]} {
    lappend bad "[$inst getName] has no clock"
  }
  if {!$sequential && ![$inst isDoNotTouch]} {
    lappend bad "[$inst getName] is not dont_touch"
  }
}
result [expr {$spares > 0 && [llength $bad] == 0}] spares \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$spares spare cells and ties"}]

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
