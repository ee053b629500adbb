# Repair of the routed burwell_vd on extracted wires
set clock_tree_built 1
set previous route
source flow/setup.tcl
source flow/config.tcl
source flow/detailed_route.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports/eco
file mkdir $reports
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_placement_padding -masters $place(tie_master) -left 1 -right 1

# Extracted wires
# The timer takes the extraction through SPEF, each corner on its own rules.
foreach {scene rc} {slow max fast min} {
  extract_parasitics -ext_model_file $final(rc_$rc)
  write_spef $reports/route_$scene.spef
  read_spef -corner $scene $reports/route_$scene.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

# Repairs
# Only new and resized cells may move, so the others are locked around the
# legalization. Every net on a cell that is new or has moved loses its
# wires, and the router connects it again. The macros' read data pins stay
# over their capacitance limit, since no row lies within their halo and no
# buffer can come near enough.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_failing_setup -setup_margin $route(eco_setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)

# Hold buffers can land far from their loads, so slew and load are repaired
# once more, with a margin for the sign-off extraction.
repair_design -slew_margin $route(eco_slew_margin) -cap_margin $route(eco_cap_margin)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental
route_and_repair_antennas $reports
report_design_area
write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def
