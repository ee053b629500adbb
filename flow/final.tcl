# Fill, checks and the final database of burwell_vd
set clock_tree_built 1
set previous eco
source flow/setup.tcl
source flow/config.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports/final
file mkdir $reports
set_propagated_clock [all_clocks]

# Fill
# Only plain fill cells go in, since decap cells put in after routing can
# break the spacing to the wires beside them.
filler_placement $final(fill_masters)
global_connect
check_placement -verbose

# Router's check
file delete -force $reports/drc.rpt
drt::check_drc -output_file $reports/drc.rpt
if {![file exists $reports/drc.rpt]} {
  error "the router's check wrote no report"
}
set report [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router violations: $markers"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def

# Timing on extracted wires
# The layout is extracted by OpenRCX from the DEF, as sign-off extracts it,
# since the router's own extraction put 5% more capacitance on the nets and
# read setup 0.14 ns worse than sign-off on the same layout. The slow corner
# takes the maximum RC rules and the fast one the minimum.
source flow/extract_run.tcl
extract_openrcx $::env(BUILD)/final.def $::env(BUILD)/final [list slow $final(rc_max) fast $final(rc_min)]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(BUILD)/final_$scene.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
source flow/macro_leaves.tcl
report_macro_leaves $reports/macro_leaves.rpt
report_design_area
