# Sticky status bit, the second functional change, on the routed erasure revision

# Start database
# START names the routed database that the change starts from, and
# $build/synth.v is the synthesized netlist of the patched RTL, whose cones
# the change copies. The change writes eco.odb, and flow/final.tcl then
# fills, checks and extracts it.
set build $::env(BUILD)
if {![info exists ::env(START)] || ![file exists $::env(START)]} {
  error "START names no start database"
}
set netlist $build/synth.v
if {![file exists $netlist]} {
  error "no synthesized netlist $netlist of the patched RTL"
}
file mkdir $build
file delete -force $build/eco.odb $build/eco.def $build/start.odb
file link -symbolic $build/start.odb [file normalize $::env(START)]

set clock_tree_built 1
set previous start
source flow/setup.tcl
source flow/config.tcl
source flow/detailed_route.tcl
source flow/eco_count.tcl
source flow/eco_common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_placement_padding -masters $place(tie_master) -left 1 -right 1
set start_instances [eco_instances $block]

remove_fillers
set before [net_signatures $block]
global_route -start_incremental

# Registers of the database
# Registers are found by their names from synthesis, whose suffix ($_DFF_...)
# is dropped, and whose bus brackets the database escapes.
proc register_name {name} {
  regsub {\$.*$} $name {} register
  return $register
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isBlock]} {
    dict lappend registers [register_name [plain [$inst getName]]] $inst
  }
}

# Netlist of the patched RTL
# Each cell keeps its master and the nets on its pins, and each net its
# driving cell and pin.
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells [dict create]
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} {
      continue
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
      lappend pins $pin [string range $net [string equal [string index $net 0] \\] end]
    }
    dict set cells [string range $name [string equal [string index $name 0] \\] end] [list $master $pins]
  }
  if {![dict size $cells]} {
    error "no cells read from $path"
  }
  return $cells
}

set cells [read_netlist $netlist]
set outputs [dict create]
set drivers [dict create]
dict for {name cell} $cells {
  lassign $cell master_name pins
  if {![dict exists $outputs $master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$netlist: no master $master_name for $name"
    }
    dict set outputs $master_name [lmap mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "OUTPUT"} continue
      $mterm getName
    }]
  }
  dict for {pin net} $pins {
    if {$pin in [dict get $outputs $master_name]} {
      dict set drivers $net [list $name $pin]
    }
  }
}
puts "Netlist of the change: [dict size $cells] cells"

proc is_register {master_name} {
  global db
  set master [$db findMaster $master_name]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

set netlist_registers [dict create]
dict for {name cell} $cells {
  if {[is_register [lindex $cell 0]]} {
    dict set netlist_registers [register_name $name] $name
  }
}

proc netlist_register {name} {
  global netlist_registers
  if {![dict exists $netlist_registers $name]} {
    error "no register $name in the netlist of the change"
  }
  return [dict get $netlist_registers $name]
}

proc netlist_pin {name pin} {
  global cells
  set pins [lindex [dict get $cells $name] 1]
  if {![dict exists $pins $pin]} {
    error "$name has no net on pin $pin in the netlist of the change"
  }
  return [dict get $pins $pin]
}

# Registers of the change
# Each new register stands beside an existing ring-node register, takes its
# clock leaf, reset and scan enable, and joins the ring chain right ahead of
# it. The read data byte takes STATUS bit 2, so its bit 2 register gets a
# new next-state cone.
set new_registers {
  u_ring_node.flagged_count[0] u_ring_node.result_flag
  u_ring_node.flagged_count[1] u_ring_node.result_valid
  u_ring_node.status_sticky    u_ring_node.ring_out_data[2]
}
set changed_registers {u_ring_node.ring_out_data[2]}

# A ring-node register of the netlist that the database lacks and the change
# does not build would be left out, so the two lists must match.
set missing {}
dict for {name full_name} $netlist_registers {
  if {[string match u_ring_node.* $name] && ![dict exists $registers $name]} {
    lappend missing $name
  }
}
if {[lsort $missing] ne [lsort [dict keys $new_registers]]} {
  error "ring-node registers of the netlist missing from the database: [join [lsort $missing] {, }]; the change builds [join [lsort [dict keys $new_registers]] {, }]"
}
foreach name $changed_registers {
  register $name
  netlist_register $name
}

# Spare cells
# A spare is free while every input but its clock is on a tie net of its
# group.
set spares [dict create]
foreach spare_group {ring_node monitor} {
  set spare_prefix $scan(spare_prefix)${spare_group}_
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}\\d+\$" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
          && ($net eq "NULL" || ![string match ${spare_prefix}low_* [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
}
dict for {master insts} $spares {
  puts "Free spares of the ring node and monitor: [llength $insts] $master"
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Spares are taken by kind, a master without its drive strength (such as
# sky130_fd_sc_hd__inv), and the nearest free one to a point is used first.
set used_spares {}
proc take_spare {kind point} {
  set best ""
  foreach inst [free_spares $kind] {
    if {$best eq "" || [distance [centre $inst] $point] < [distance [centre $best] $point]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    return ""
  }
  use_spare $best
  return $best
}

# Scan predecessor
# The register whose output reaches a scan input, through buffers only, is
# the stop before it on its chain.
proc scan_predecessor {register} {
  set net [[$register findITerm SCD] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# New registers
# Each is a spare flop of the kind of the register that it stands beside,
# renamed to its register's name in the netlist, so that the constraints and
# the equivalence check find it. The ring-node spares hang on a leaf of the
# core clock, so each flop takes its neighbour's ring_clk leaf and is moved
# onto its neighbour, then legalized beside it, which counts as a move. In
# the chain it goes between its neighbour and the ring-node register before
# it, so that the neighbour is the one register of the base whose scan input
# changes.
set new_flops [dict create]
set spare_names [dict create]
set relocated {}
foreach {name neighbour_name} $new_registers {
  set full_name [netlist_register $name]
  set neighbour [register $neighbour_name]
  set neighbour_full [netlist_register $neighbour_name]
  if {[netlist_pin $full_name CLK] ne [netlist_pin $neighbour_full CLK]} {
    error "$name and $neighbour_name have different clocks in the netlist of the change"
  }
  set kind [kind [[$neighbour getMaster] getName]]
  if {[string map {__df __sdf} [kind [lindex [dict get $cells $full_name] 0]]] ne $kind} {
    error "$name is a [lindex [dict get $cells $full_name] 0] in the netlist, but $neighbour_name a [[$neighbour getMaster] getName]"
  }
  set flop [take_spare $kind [centre $neighbour]]
  if {$flop eq ""} {
    error "no free spare $kind left for $name"
  }
  set spare_name [$flop getName]
  foreach pin {CLK RESET_B SCE} {
    connect $flop $pin [[$neighbour findITerm $pin] getNet]
  }
  set predecessor [scan_predecessor $neighbour]
  if {$predecessor eq "" || ![[$predecessor getMaster] isSequential]
      || ![string match u_ring_node.* [plain [$predecessor getName]]]} {
    error "$neighbour_name does not follow a ring-node register in its scan chain"
  }
  set output [odb::dbNet_create $block [escaped [netlist_pin $full_name Q]]]
  connect $flop SCD [[$neighbour findITerm SCD] getNet]
  connect $flop Q $output
  connect $neighbour SCD $output
  $flop setLocation {*}[$neighbour getLocation]

  # The start entry follows the new name, so that the count sees a move.
  $flop rename [escaped $full_name]
  dict set start_instances [$flop getName] [dict get $start_instances $spare_name]
  dict unset start_instances $spare_name
  dict set new_flops $full_name $flop
  dict set spare_names [$flop getName] $spare_name
  lappend relocated [$flop getName]
  puts [format "%-30s %s (%s) beside %s, scan after %s" $name $spare_name [[$flop getMaster] getName] \
    [plain [$neighbour getName]] [plain [$predecessor getName]]]
}

# Cones of the change
# The next-state cone of every new and changed register is taken from the
# netlist down to register outputs and ports. Gate and net names differ
# between the netlist and the database, so every gate of a cone is built
# anew: a free spare of its kind where there is one, else a new cell.
set targets {}
foreach {name neighbour_name} $new_registers {
  lappend targets [netlist_register $name]
}
foreach name $changed_registers {
  lappend targets [netlist_register $name]
}

proc database_register {full_name} {
  global new_flops
  if {[dict exists $new_flops $full_name]} {
    return [dict get $new_flops $full_name]
  }
  return [register [register_name $full_name]]
}

set cone_gates [dict create]
set leaves [dict create]
foreach target $targets {
  set location [centre [database_register $target]]
  set frontier [list [netlist_pin $target D]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    if {![dict exists $drivers $net] || [is_register [lindex [dict get $cells [lindex [dict get $drivers $net] 0]] 0]]} {
      dict lappend leaves $net $location
      continue
    }
    set gate [lindex [dict get $drivers $net] 0]
    dict lappend cone_gates $gate $location
    lassign [dict get $cells $gate] master_name pins
    dict for {pin input} $pins {
      if {$pin ni [dict get $outputs $master_name]} {
        lappend frontier $input
      }
    }
  }
}
puts "Cones of the change: [dict size $cone_gates] gates, [dict size $leaves] leaves"

# Leaves
# A leaf is the output of a register or a port. Where repair has buffered
# it, the copy whose loads lie nearest to the cone is taken, so that the new
# gates do not hang a long wire on a port or on a far register.
proc load_middle {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend points [centre [$iterm getInst]]
    }
  }
  if {![llength $points]} {
    return ""
  }
  return [middle $points]
}

proc nearest_copy {net point} {
  set best $net
  set best_distance inf
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier candidate]
    set loads [load_middle $candidate]
    if {$loads ne "" && [distance $loads $point] < $best_distance} {
      set best $candidate
      set best_distance [distance $loads $point]
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        set copy [[$inst findITerm X] getNet]
        if {$copy ne "NULL"} {
          lappend frontier $copy
        }
      }
    }
  }
  return $best
}

set leaf_nets [dict create]
dict for {net locations} $leaves {
  if {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] driver pin
    set iterm [[database_register $driver] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cone leaf $net: $driver has no net on $pin in the database"
    }
    set source [$iterm getNet]
  } else {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "cone leaf $net is neither a register output nor a port of the database"
    }
    set source [$bterm getNet]
  }
  set copy [nearest_copy $source [middle $locations]]
  dict set leaf_nets $net $copy
  puts [format "  leaf %-36s %s" $net [$copy getName]]
}

# Gates
# Each gate is placed at the middle of the registers whose cones it belongs
# to, and the legalization then finds it a free site there.
set cone_nets [dict create]
proc cone_net {net} {
  global block leaf_nets cone_nets
  if {[dict exists $leaf_nets $net]} {
    return [dict get $leaf_nets $net]
  }
  if {![dict exists $cone_nets $net]} {
    set created [odb::dbNet_create $block [escaped eco2_net_[string trim $net _]]]
    if {$created eq "NULL"} {
      error "cannot create the net of $net"
    }
    dict set cone_nets $net $created
  }
  return [dict get $cone_nets $net]
}

set added_gates {}
dict for {gate locations} $cone_gates {
  lassign [dict get $cells $gate] master_name pins
  set location [middle $locations]
  set inst [take_spare [kind $master_name] $location]
  if {$inst eq ""} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [escaped eco2_cell_[string trim $gate _]]]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend added_gates $inst
  }
  dict for {pin net} $pins {
    connect $inst $pin [cone_net $net]
  }
}
puts "Cone gates: [expr {[dict size $cone_gates] - [llength $added_gates]}] spares, [llength $added_gates] new cells"

foreach target $targets {
  connect [database_register $target] D [cone_net [netlist_pin $target D]]
}

# Old cones
# The gates that drove the changed registers before, and now drive nothing,
# are removed, back to the gates that other logic still reads. Nets go by
# name, since one can come up again after it is destroyed.
proc sweep {nets} {
  global block
  set removed {}
  set names [lmap net $nets {$net getName}]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    if {[[$driver getMaster] isSequential] || [$driver isBlock] || [$driver isDoNotTouch]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      } else {
        lappend outputs $pin_net
      }
    }
    set live 0
    foreach output $outputs {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    lappend names {*}[lmap input $inputs {$input getName}]
  }
  return $removed
}
set swept [sweep [touched_nets $block $before]]
puts "Old cone gates removed: [llength $swept]"
foreach name $swept {
  puts "  $name"
}
global_connect
puts "Spares used: [llength $used_spares]"

# The constraints name the new registers, which did not exist when they were
# read, so they are read again and the clocks propagated again.
read_sdc $constraints/burwell_vd.func.sdc
set_propagated_clock [all_clocks]

# First route
place_changed_cells $block $start_instances $relocated
check_placement -verbose
file mkdir $reports/connect
set touched [route_touched_nets $block $before $reports/connect]

# Repairs on extracted wires
# The monitor's spares stand some 700 um from the ring node, and a spare
# gate there reached the slew limit exactly once fill went in, so slew and
# load are repaired with the margins of the routed repair. The tie nets stay
# held, as they were when this change was signed off.
repair_change $touched $reports 0

# Paths of the change on the last extraction
set sticky_cells [get_cells {u_ring_node.flagged_count[*]* u_ring_node.status_sticky*}]
set read_cells [get_cells {u_ring_node.ring_out_data[2]*}]
report_checks -path_delay max -to $sticky_cells -group_path_count 5 -fields {slew cap fanout} > $reports/sticky_setup.rpt
report_checks -path_delay min -to $sticky_cells -group_path_count 5 -fields {slew cap fanout} > $reports/sticky_hold.rpt
report_checks -path_delay max -to $read_cells -fields {slew cap fanout} > $reports/read_setup.rpt
report_checks -path_delay min -to $read_cells -fields {slew cap fanout} > $reports/read_hold.rpt

# Count and hand-over
# The change's own cells take its name, so that sign-off can tell them from
# the cells of the base. The new registers keep the names of the netlist.
set added [eco_count $start_instances $block $eco_move_limit $build/reports/eco_count.txt]
set added [lmap entry $added {
  set name [lindex $entry 0]
  if {![string match eco2_* $name]} {
    [$block findInst $name] rename eco2_$name
    set name eco2_$name
  }
  lreplace $entry 0 0 $name
}]
set cells_report [open $build/reports/eco_cells.txt w]
puts $cells_report "# cell kind master spare_name"
foreach inst $used_spares {
  set name [$inst getName]
  if {[dict exists $spare_names $name]} {
    puts $cells_report "$name spare [[$inst getMaster] getName] [dict get $spare_names $name]"
  } else {
    puts $cells_report "$name spare [[$inst getMaster] getName] $name"
  }
}
foreach entry $added {
  puts $cells_report "[lindex $entry 0] added [lindex $entry 1] -"
}
foreach name $swept {
  puts $cells_report "$name removed - -"
}
close $cells_report
puts "ECO cells: [llength $used_spares] spares used, [llength $added] cells added, [llength $swept] removed"
write_db $build/eco.odb
write_def $build/eco.def
