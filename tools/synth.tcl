# Synthesis of burwell_vd with gatesyn (see tools.mk)
source tools/synth_setup.tcl

# The floorplan places the ACS units by butterfly group and finds their cells
# by the instance path, so that module keeps its border.
set_keep_hierarchy bvd_acs_unit

read_rtl -top burwell_vd {*}$argv
# CONSTRAINTS names the folder of a revision whose constraints differ.
set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}
read_sdc -read_dir /opt/signoff $constraints/burwell_vd.func.sdc

synthesize -stages $build/synth_stages

report_results
report_cell_usage -flat > $build/synth_cells.txt
report_estimate > $build/synth_estimate.txt
write_netlist -flat -paths $build/synth.v
