# Detailed routing with one round of antenna repair, for route and eco
proc route_and_repair_antennas {reports} {
  global route
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  if {$antennas > 0} {
    repair_antennas $route(diode_master) -ratio_margin $route(antenna_margin)
    detailed_placement
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    check_antennas -report_file $reports/antenna.rpt
  }
}
