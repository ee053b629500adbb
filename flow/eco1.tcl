# Erasures, the first functional change, on the routed base of burwell_vd

# Start database
# START names the routed database that the change starts from. The change
# writes eco.odb, and flow/final.tcl then fills, checks and extracts it.
set build $::env(BUILD)
if {![info exists ::env(START)] || ![file exists $::env(START)]} {
  error "START names no start database"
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

# Registers of the valid pipeline
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isBlock]} {
    regsub {\$.*$} [plain [$inst getName]] {} register
    dict lappend registers $register $inst
  }
}

# Each erase register stands beside the valid register that it follows.
set erase_stages {
  input_valid                    input_erase
  u_symbol_metric.stage1_valid   u_symbol_metric.stage1_erase
  u_symbol_metric.sm_valid       u_symbol_metric.sm_erase
  u_branch_metric.stage_valid[1] u_branch_metric.stage_erase[1]
  u_branch_metric.stage_valid[2] u_branch_metric.stage_erase[2]
  u_branch_metric.stage_valid[3] u_branch_metric.stage_erase[3]
  u_branch_metric.stage_valid[4] u_branch_metric.stage_erase[4]
}

set metric_registers {}
dict for {name insts} $registers {
  if {[string match {u_branch_metric.stage5_metric\[*\]} $name]} {
    lappend metric_registers {*}$insts
  }
}
if {[llength $metric_registers] != 64} {
  error "[llength $metric_registers] stage 5 metric registers, not 64"
}

# Spare cells
# A spare is free while every input but its clock is on a tie net of its
# group.
set spare_group branch_metric
set spare_prefix $scan(spare_prefix)${spare_group}_
set spares [dict create]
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
dict for {master insts} $spares {
  puts "Free spares of $spare_group: [llength $insts] $master"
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
    error "no free spare $kind left"
  }
  use_spare $best
  return $best
}

# Erase input
# The base leaves in_erase unread. If the port already drives a buffer, the
# first erase register takes its output.
set in_erase [[$block findBTerm in_erase] getNet]
if {$in_erase eq "NULL"} {
  set in_erase [odb::dbNet_create $block in_erase]
  [$block findBTerm in_erase] connect $in_erase
}
set data $in_erase
foreach iterm [$in_erase getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_buffer $inst]} {
    set data [[$inst findITerm X] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block in_erase_buffered]
      [$inst findITerm X] connect $data
    }
  }
}
set port_buffered [expr {$data ne $in_erase}]

# Erase pipeline
# Each erase register is a spare flop of the kind of its valid register
# (sdfrtp), on the valid register's reset and scan enable, and joins the scan
# chain right ahead of it. The spare keeps its place and the clock leaf that
# the base gave it, so the clock tree stays as it is.
set erase_registers {}
foreach {valid_name erase_name} $erase_stages {
  set valid [register $valid_name]
  set erase [take_spare [kind [[$valid getMaster] getName]] [centre $valid]]
  connect $erase D $data
  foreach pin {RESET_B SCE} {
    connect $erase $pin [[$valid findITerm $pin] getNet]
  }
  set scan_in [[$valid findITerm SCD] getNet]
  set output [odb::dbNet_create $block [escaped $erase_name]]
  connect $erase SCD $scan_in
  connect $erase Q $output
  [$valid findITerm SCD] disconnect
  [$valid findITerm SCD] connect $output
  lappend erase_registers $erase
  puts [format "%-32s %s (%s) for %s, scan ahead of it" $erase_name [$erase getName] [[$erase getMaster] getName] \
    [plain [$valid getName]]]
  set data $output
}
set erase_last $data

# Port buffer
# Every input port drives a buffer at the pin, as in_valid does.
if {!$port_buffered} {
  set port_buffer ""
  foreach iterm [[[$block findBTerm in_valid] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set port_buffer [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$port_buffer eq ""} {
    error "in_valid drives no port buffer"
  }
  set pin_box [[$block findBTerm in_erase] getBBox]
  set core [$block getCoreArea]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$in_erase getName]] \
    -location [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$pin_box yMin]]] \
    -buffer_name in_erase_buffer -net_name in_erase_buffered
}

# Zeroed metrics
# Each stage 5 metric bit takes its stage 4 bit through a spare AND gate,
# whose other input is the inverted erase flag. The nearest pairs of
# register and gate are joined first.
set free_gates [free_spares sky130_fd_sc_hd__and2]
if {[llength $free_gates] < [llength $metric_registers]} {
  error "[llength $free_gates] free spare AND gates for [llength $metric_registers] metric registers"
}
set pairs {}
foreach register $metric_registers {
  foreach gate $free_gates {
    lappend pairs [list [distance [centre $register] [centre $gate]] $register $gate]
  }
}
set gate_of [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length register gate
  if {[dict exists $gate_of $register] || [dict exists $taken $gate]} {
    continue
  }
  dict set gate_of $register $gate
  dict set taken $gate 1
}
set gates {}
foreach register $metric_registers {
  set gate [dict get $gate_of $register]
  use_spare $gate
  regsub {\$.*$} [$register getName] {} bit
  set metric [odb::dbNet_create $block [string map {stage5_metric stage5_next} $bit]]
  connect $gate A [[$register findITerm D] getNet]
  connect $gate X $metric
  connect $register D $metric
  lappend gates $gate
}

# Inverted erase flag
# Spare inverters drive the gates in groups of up to 16, each inverter
# nearest to the middle of its group.
set keep_fanout 16
set keyed [lmap gate $gates {list [lindex [centre $gate] 0] $gate}]
set gates [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set groups [expr {([llength $gates] + $keep_fanout - 1) / $keep_fanout}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $gates [expr {$group * [llength $gates] / $groups}] [expr {($group + 1) * [llength $gates] / $groups - 1}]]
  set x 0
  set y 0
  foreach gate $members {
    lassign [centre $gate] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set inverter [take_spare sky130_fd_sc_hd__inv [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
  set keep [odb::dbNet_create $block u_branch_metric.keep_metric_$group]
  connect $inverter A $erase_last
  connect $inverter Y $keep
  foreach gate $members {
    connect $gate B $keep
  }
}
puts "Spares used: [llength $used_spares]"

# First route
set relocated {}
place_changed_cells $block $start_instances $relocated
check_placement -verbose
file mkdir $reports/connect
set touched [route_touched_nets $block $before $reports/connect]

# Repairs on extracted wires
repair_change $touched $reports 1

# Erase paths on the last extraction
set erase_net [get_nets [$erase_last getName]]
report_checks -path_delay max -from [get_ports in_erase] -fields {slew cap fanout} > $reports/erase_input.rpt
report_checks -path_delay max -through $erase_net -group_path_count 5 -fields {slew cap fanout} > $reports/erase_setup.rpt
report_checks -path_delay min -through $erase_net -group_path_count 5 -fields {slew cap fanout} > $reports/erase_hold.rpt

# Count and hand-over
# The change's own cells take its name, so that sign-off can tell them from
# the cells of the base.
set added [eco_count $start_instances $block $eco_move_limit $build/reports/eco_count.txt]
set added [lmap entry $added {
  [$block findInst [lindex $entry 0]] rename eco1_[lindex $entry 0]
  lreplace $entry 0 0 eco1_[lindex $entry 0]
}]
set cells [open $build/reports/eco_cells.txt w]
puts $cells "# cell kind master"
foreach inst $used_spares {
  puts $cells "[$inst getName] spare [[$inst getMaster] getName]"
}
foreach entry $added {
  puts $cells "[lindex $entry 0] added [lindex $entry 1]"
}
close $cells
puts "ECO cells: [llength $used_spares] spares used, [llength $added] cells added"
write_db $build/eco.odb
write_def $build/eco.def
