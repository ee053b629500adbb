# Routing of burwell_vd
set clock_tree_built 1
set previous cts
source flow/setup.tcl
source flow/config.tcl
source flow/detailed_route.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports/route
file mkdir $reports
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_placement_padding -masters $place(tie_master) -left 1 -right 1

# SRAM input antennas
# The SRAM LEFs state no gate area, so no net into a macro would count as an
# antenna. The gate areas of the run-time LEF copies go onto the masters.
foreach master_name $sram_masters {
  set master [$db findMaster $master_name]
  set lef [open $build/lef/$master_name.lef]
  set pin ""
  set areas 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      set mterm [$master findMTerm $pin]
      if {![$mterm hasDefaultAntennaModel]} {
        $mterm createDefaultAntennaModel
      }
      [$mterm getDefaultAntennaModel] addGateAreaEntry $area
      incr areas
    }
  }
  close $lef
  if {$areas == 0} {
    error "$build/lef/$master_name.lef gives no gate area"
  }
  puts "Antenna gate areas: $areas pins of $master_name"
}

# Global route
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
# The scan enable and test mode nets are repaired with their case analysis
# lifted, since the timer sees no slew on a constant.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $constraints/burwell_vd.func.sdc
set_propagated_clock [all_clocks]
repair_failing_setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
repair_antennas $route(diode_master) -ratio_margin $route(antenna_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Detailed route
route_and_repair_antennas $reports

# Reports on global-route estimates
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/hold.rpt
write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
