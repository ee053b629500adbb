# Synthesis of burwell_vd with gatesyn, every module kept, for cells and area by unit (see tools.mk)
source tools/synth_setup.tcl

# Every module keeps its cells apart, so that each unit can be counted. Logic
# is still optimised across the borders as in synth.tcl, and the ACS unit
# keeps its border as there.
set_keep_hierarchy bvd_acs_unit
set_keep_hierarchy -all -across

read_rtl -top burwell_vd {*}$argv

# The constraints name cells by their flat paths (u_ring_node.cfg_window),
# which a kept module writes as u_ring_node/cfg_window. We read a copy with
# the separator of the kept instances changed, since a dropped exception
# would time the ring crossings as plain paths.
set sdc_file [open $::env(CONSTRAINTS)/burwell_vd.func.sdc]
set sdc [read $sdc_file]
close $sdc_file
regsub -all {\m(u_\w+)\.(?=\w)} $sdc {\1/} sdc
set sdc_file [open $build/parts.func.sdc w]
puts -nonewline $sdc_file $sdc
close $sdc_file
read_sdc -read_dir /opt/signoff $build/parts.func.sdc

synthesize

report_results
report_cell_usage > $build/parts_cells.txt
write_netlist $build/parts.v
