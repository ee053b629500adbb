# Erasure switch, the third functional change, in metal only on the routed sticky-bit revision

# Start database
# START names the routed database that the change starts from, and
# $build/synth.v is the synthesized netlist of the patched RTL, which gives
# the names of the new registers. No cell is added, removed, moved or
# resized: spare cells are rewired and the changed nets routed again, with
# fill, taps and ties left where they are.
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

set start_instances [eco_instances $block]
proc fill_cells {block} {
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $fill]
}
set start_fill [fill_cells $block]
set before [net_signatures $block]
global_route -start_incremental

# Registers of the database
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

# Names of the new registers in the netlist of the change
set file [open $netlist]
set text [read $file]
close $file
proc netlist_register {name} {
  global text netlist
  set pattern "sky130_fd_sc_hd__\\w+\\s+\\\\([string map {. \\. [ \\[ ] \\]} $name]\\\$\\S+)\\s*\\("
  set found [regexp -all -inline -- $pattern $text]
  if {[llength $found] != 2} {
    error "no single register $name in $netlist"
  }
  return [lindex $found 1]
}

# Spare cells
# A spare is free while every input but its clock is on a tie net of its
# group. Spares go by group, since each new gate stands in the group beside
# its taps.
set spares [dict create]
foreach group {ring_node monitor branch_metric} {
  set prefix $scan(spare_prefix)${group}_
  foreach inst [$block getInsts] {
    if {![regexp "^${prefix}\\d+\$" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
          && ($net eq "NULL" || ![string match ${prefix}low_* [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares "$group [[$inst getMaster] getName]" $inst
    }
  }
}
dict for {key insts} $spares {
  puts "Free spares: [llength $insts] $key"
}

set used_spares {}
proc take_spare {group kind point} {
  global spares used_spares
  set best ""
  set best_distance inf
  dict for {key pool} $spares {
    lassign $key pool_group master
    if {$pool_group ne $group || ![string match ${kind}_* $master]} {
      continue
    }
    foreach inst $pool {
      if {[distance [centre $inst] $point] < $best_distance} {
        set best $inst
        set best_distance [distance [centre $inst] $point]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $kind left in the $group group"
  }
  set key [list $group [[$best getMaster] getName]]
  dict set spares $key [lsearch -all -inline -not -exact [dict get $spares $key] $best]
  lappend used_spares $best
  puts [format "  %-26s %s in the %s group at %s" [$best getName] [[$best getMaster] getName] $group [centre $best]]
  return $best
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc expect_master {inst kind what} {
  if {[kind [[$inst getMaster] getName]] ne "sky130_fd_sc_hd__$kind"} {
    error "$what: [$inst getName] is a [[$inst getMaster] getName], not a $kind"
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block [escaped $name]]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# Taps
# Each tap is found from a register of the base and checked against the
# structure that synthesis gave it.
set window [register {u_ring_node.window[0]}]
set window_q [pin_net $window Q]
set window_next [driver [pin_net $window D]]
expect_master $window_next a22o "window[0] next state"
if {[pin_net $window_next A2] ne $window_q} {
  error "window[0] does not hold through A2 of [$window_next getName]"
}
set write_strobe [pin_net $window_next B1]

set data_port [$block findBTerm {ring_in_data[4]}]
set data_copy ""
foreach iterm [[$data_port getNet] getITerms] {
  if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
    set data_copy [pin_net [$iterm getInst] X]
  }
}
if {$data_copy eq ""} {
  error "ring_in_data[4] has no input buffer"
}

set window_select ""
foreach iterm [$window_q getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "B2"
      && [kind [[$inst getMaster] getName]] eq "sky130_fd_sc_hd__a22oi"} {
    set window_select [pin_net $inst B1]
  }
}
if {$window_select eq ""} {
  error "no read gate of window[0] in the database"
}

set read_register [register {u_ring_node.ring_out_data[4]}]
set read_gate [driver [pin_net $read_register D]]
expect_master $read_gate o22a "ring_out_data[4] next state"
if {[pin_net $read_gate A1] ne $data_copy} {
  error "ring_out_data[4] does not forward ring_in_data[4] through A1 of [$read_gate getName]"
}
set read_bit [pin_net $read_gate B1]

set config_register [register {u_ring_node.cfg_threshold[8]}]
set config_leaf [pin_net $config_register CLK]
if {![string match *u_config_gate* [[driver $config_leaf] getName]]} {
  error "cfg_threshold[8] is not on a copy of u_config_gate"
}

set erase_net [$block findNet [escaped {u_branch_metric.stage_erase[4]}]]
if {$erase_net eq "NULL"} {
  error "no net u_branch_metric.stage_erase[4]"
}
set keep_inverters {}
foreach iterm [$erase_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [kind [[$inst getMaster] getName]] eq "sky130_fd_sc_hd__inv"
      && [string match u_branch_metric.keep_metric_* [[pin_net $inst Y] getName]]} {
    lappend keep_inverters $inst
  }
}
if {[llength $keep_inverters] != 4} {
  error "[llength $keep_inverters] inverters drive the metric AND gates, not 4"
}

puts "Taps: write strobe [$write_strobe getName], data [$data_copy getName], read select [$window_select getName],\
  read bit [$read_bit getName] at [$read_gate getName], load leaf [$config_leaf getName]"

# Ring register
# The spare joins ring_clk's leaf of window[0] and the ring chain right ahead
# of it, so that window[0] is the one register whose scan input changes.
puts "Spares used:"
set ring_register [take_spare ring_node sky130_fd_sc_hd__sdfrtp [centre $window]]
set ring_bit [new_net u_ring_node.erase_enable]
set ring_next [new_net eco3_erase_enable_next]
connect $ring_register CLK [pin_net $window CLK]
connect $ring_register RESET_B [pin_net $window RESET_B]
connect $ring_register SCE [pin_net $window SCE]
connect $ring_register SCD [pin_net $window SCD]
connect $ring_register D $ring_next
connect $ring_register Q $ring_bit
connect $window SCD $ring_bit

set write_mux [take_spare ring_node sky130_fd_sc_hd__mux2 [centre $ring_register]]
connect $write_mux S $write_strobe
connect $write_mux A0 $ring_bit
connect $write_mux A1 $data_copy
connect $write_mux X $ring_next

# Read data
# WINDOW reads bit 4 as 0 in the old cone, so a mux on the address decode
# adds the new bit without touching the rest of the read data.
set read_mux [take_spare ring_node sky130_fd_sc_hd__mux2 [centre $read_gate]]
set read_net [new_net eco3_read_data_4]
connect $read_mux S $window_select
connect $read_mux A0 $read_bit
connect $read_mux A1 $ring_bit
connect $read_mux X $read_net
connect $read_gate B1 $read_net

# Core register
# Loaded with the configuration through its clock gate, on the copy that
# clocks cfg_threshold[9:7], and joins that chain ahead of cfg_threshold[8].
set core_register [take_spare ring_node sky130_fd_sc_hd__sdfrtp [centre $config_register]]
set core_bit [new_net u_ring_node.cfg_erase_enable]
connect $core_register CLK $config_leaf
connect $core_register RESET_B [pin_net $config_register RESET_B]
connect $core_register SCE [pin_net $config_register SCE]
connect $core_register SCD [pin_net $config_register SCD]
connect $core_register D $ring_bit
connect $core_register Q $core_bit
connect $config_register SCD $core_bit

# Enable to the branch metric unit
# The core register drives no more than 115 fF at the slow corner, and the
# forcing gate stands about 1.2 mm away, so a mux with its select tied low
# repeats the bit at the ring node and two inverters at the monitor and the
# branch metric unit.
set x 0
set y 0
foreach inst $keep_inverters {
  lassign [centre $inst] inverter_x inverter_y
  incr x $inverter_x
  incr y $inverter_y
}
set forcing_point [list [expr {$x / 4}] [expr {$y / 4}]]

set ring_repeater [take_spare ring_node sky130_fd_sc_hd__mux2 [centre $core_register]]
set monitor_repeater [take_spare monitor sky130_fd_sc_hd__inv [list 1380000 840000]]
set forcing_gate [take_spare branch_metric sky130_fd_sc_hd__and2 $forcing_point]
set branch_repeater [take_spare branch_metric sky130_fd_sc_hd__inv [centre $forcing_gate]]

set enable_ring [new_net eco3_erase_enable_ring]
set enable_monitor [new_net eco3_erase_enable_n]
set enable [new_net u_branch_metric.erase_enable]
set forced [new_net u_branch_metric.erase_forced]
connect $ring_repeater A0 $core_bit
connect $ring_repeater X $enable_ring
connect $monitor_repeater A $enable_ring
connect $monitor_repeater Y $enable_monitor
connect $branch_repeater A $enable_monitor
connect $branch_repeater Y $enable
connect $forcing_gate A $erase_net
connect $forcing_gate B $enable
connect $forcing_gate X $forced
foreach inst $keep_inverters {
  connect $inst A $forced
}

# Ring reset in the core domain
# The ring node's group has one spare flop left, so the synchronizer and the
# register after it are three of the monitor group's spares, which keep their
# clock leaf and join the scan chain of a register on it. The reset comes from
# the ring node's reset net at window[0]. The load's driver moves onto a new
# net, and the ring node's last spare mux gives the old net the OR of that
# load and the reset's first cycle, so that every load of the old net
# (cfg_load and the copies of u_config_gate) stays as it is.
set load_register [register u_ring_node.cfg_load]
set load_net [pin_net $load_register D]
set load_driver [driver $load_net]
set ring_reset [pin_net $window RESET_B]
set gate_loads 0
foreach iterm [$load_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "GATE"} {
    incr gate_loads
    if {![string match *u_config_gate* [[$iterm getInst] getName]]} {
      error "the load net [$load_net getName] opens [[$iterm getInst] getName], not a copy of u_config_gate"
    }
  }
}
if {$gate_loads == 0} {
  error "the load net [$load_net getName] opens no copy of u_config_gate"
}

set sync_first [take_spare monitor sky130_fd_sc_hd__sdfrtp [list 1380000 835000]]
set sync_last [take_spare monitor sky130_fd_sc_hd__sdfrtp [centre $sync_first]]
set running_seen [take_spare monitor sky130_fd_sc_hd__sdfrtp [centre $sync_last]]
set leaf [pin_net $sync_first CLK]
foreach inst [list $sync_last $running_seen] {
  if {[pin_net $inst CLK] ne $leaf} {
    error "[$inst getName] is not on the clock leaf [$leaf getName] of [$sync_first getName]"
  }
}
set chain_register ""
set chain_distance inf
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match u_align_monitor.* [$inst getName]]
      && [$inst findITerm SCD] ne "NULL" && [distance [centre $inst] [centre $sync_first]] < $chain_distance} {
    set chain_register $inst
    set chain_distance [distance [centre $inst] [centre $sync_first]]
  }
}
if {$chain_register eq ""} {
  error "no monitor register with a scan input on the clock leaf [$leaf getName]"
}

# The monitor's registers on the leaf have no reset, so the core's reset
# comes from the nearest register of the core domain that has one.
set reset_register ""
set reset_distance inf
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && ![$inst isBlock] && [$inst findITerm RESET_B] ne "NULL"
      && ![string match $scan(spare_prefix)* $name] && ![string match u_ring_node.* $name]
      && ![string match *reset_sync* $name] && [distance [centre $inst] [centre $sync_first]] < $reset_distance} {
    set reset_register $inst
    set reset_distance [distance [centre $inst] [centre $sync_first]]
  }
}
if {$reset_register eq ""} {
  error "no register of the core domain with a reset"
}
puts "Load: net [$load_net getName] from [$load_driver getName], $gate_loads gate copies; ring reset [$ring_reset getName];\
  leaf [$leaf getName], chain ahead of [plain [$chain_register getName]], core reset [[pin_net $reset_register RESET_B] getName]\
  from [plain [$reset_register getName]]"

set sync_stage [new_net {u_ring_node.u_ring_reset_core_sync.stage[0]}]
set running_core [new_net u_ring_node.ring_running_core]
set running_last [new_net u_ring_node.ring_running_seen]
set chain_in [pin_net $chain_register SCD]
foreach {inst data output scan_data} [list $sync_first $ring_reset $sync_stage $chain_in \
    $sync_last $sync_stage $running_core $sync_stage $running_seen $running_core $running_last $running_core] {
  connect $inst RESET_B [pin_net $reset_register RESET_B]
  connect $inst SCE [pin_net $chain_register SCE]
  connect $inst SCD $scan_data
  connect $inst D $data
  connect $inst Q $output
}
connect $chain_register SCD $running_last

# The NOR gate may drive 86 fF at the slow corner, and the ring node's mux
# stands about 0.9 mm away, so a spare mux with its select tied low repeats
# the reset's first cycle from the monitor group.
set seen_inverter [take_spare monitor sky130_fd_sc_hd__inv [centre $running_seen]]
set begun_gate [take_spare monitor sky130_fd_sc_hd__nor2 [centre $running_seen]]
set begun_repeater [take_spare monitor sky130_fd_sc_hd__mux2 [centre $begun_gate]]
set load_mux [take_spare ring_node sky130_fd_sc_hd__mux2 [centre $load_driver]]
set running_seen_n [new_net eco3_ring_running_seen_n]
set begun_local [new_net eco3_ring_reset_begun]
set begun [new_net u_ring_node.ring_reset_begun]
set load_base [new_net eco3_config_load_base]
connect $seen_inverter A $running_last
connect $seen_inverter Y $running_seen_n
connect $begun_gate A $running_core
connect $begun_gate B $running_seen_n
connect $begun_gate Y $begun_local
connect $begun_repeater A0 $begun_local
connect $begun_repeater X $begun
set driver_pin ""
foreach iterm [$load_driver getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] eq $load_net} {
    set driver_pin [[$iterm getMTerm] getName]
  }
}
connect $load_driver $driver_pin $load_base
connect $load_mux S $load_base
connect $load_mux A1 $load_base
connect $load_mux A0 $begun
connect $load_mux X $load_net

# Register names
# The flops take the names of their registers in the netlist, so that the
# constraints and the equivalence check find them. The start entry follows
# the new name, so that the count sees the same cell in the same place.
foreach {inst name} [list $ring_register u_ring_node.erase_enable $core_register u_ring_node.cfg_erase_enable \
    $sync_first {u_ring_node.u_ring_reset_core_sync.stage[0]} $sync_last {u_ring_node.u_ring_reset_core_sync.stage[1]} \
    $running_seen u_ring_node.ring_running_seen] {
  set spare_name [$inst getName]
  $inst rename [escaped [netlist_register $name]]
  dict set start_instances [$inst getName] [dict get $start_instances $spare_name]
  dict unset start_instances $spare_name
  puts "  $spare_name is now [plain [$inst getName]]"
}
read_sdc $constraints/burwell_vd.func.sdc
set_propagated_clock [all_clocks]

# Routing
# The nets whose pins changed lose their wires and are routed again. Antenna
# repair would add diodes, so the router's check is only reported.
set touched [touched_nets $block $before]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to route again"
set touched_file [open $reports/touched_nets.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations after the route: $antennas"

# Timing of the change on extracted wires
extract_both_corners $reports/extracted
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_nets u_branch_metric.erase_enable] -fields {slew cap fanout} > $reports/enable_setup.rpt
report_checks -path_delay min -through [get_nets u_branch_metric.erase_enable] -fields {slew cap fanout} > $reports/enable_hold.rpt
report_checks -path_delay max -through [get_nets u_ring_node.erase_enable] -group_path_count 5 -fields {slew cap fanout} > $reports/ring_setup.rpt
report_checks -path_delay min -through [get_nets u_ring_node.erase_enable] -group_path_count 5 -fields {slew cap fanout} > $reports/ring_hold.rpt
report_checks -path_delay max -through [get_nets eco3_read_data_4] -fields {slew cap fanout} > $reports/read_setup.rpt
report_checks -path_delay min -to [get_cells {u_ring_node.erase_enable* u_ring_node.cfg_erase_enable* u_ring_node.window[0]* u_ring_node.cfg_threshold[8]*}] -group_path_count 5 -fields {slew cap fanout} > $reports/scan_hold.rpt
report_checks -path_delay max -through [get_nets u_ring_node.ring_reset_begun] -fields {slew cap fanout} > $reports/ring_reset_setup.rpt
report_checks -path_delay min -to [get_cells {u_ring_node.u_ring_reset_core_sync.stage[*]* u_ring_node.ring_running_seen*}] -group_path_count 5 -fields {slew cap fanout} > $reports/ring_reset_hold.rpt
report_checks -path_delay max -to [get_cells {u_ring_node.u_ring_reset_core_sync.stage[0]*}] -fields {slew cap fanout} > $reports/ring_reset_crossing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Count and hand-over
# A metal-only change leaves every cell of the start, fill included.
set added [eco_count $start_instances $block $eco_move_limit $build/reports/eco_count.txt]
if {[llength $added]} {
  error "the metal-only change added [llength $added] cells"
}
set file [open $build/reports/eco_count.txt]
set moved [llength [lsearch -all -inline -not -regexp [split [string trim [read $file]] "\n"] {^#}]]
close $file
if {$moved} {
  error "the metal-only change moved, resized or removed $moved cells"
}
if {[fill_cells $block] ne $start_fill} {
  error "the fill differs from the start database"
}
set cells_report [open $build/reports/eco_cells.txt w]
puts $cells_report "# cell kind master"
foreach inst $used_spares {
  puts $cells_report "[plain [$inst getName]] spare [[$inst getMaster] getName]"
}
close $cells_report
puts "ECO cells: [llength $used_spares] spares used, 0 cells added, 0 moved or removed"
write_db $build/eco.odb
write_def $build/eco.def
