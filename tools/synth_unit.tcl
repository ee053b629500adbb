# Synthesis of one module alone with gatesyn (see tools.mk)
# UNIT_TOP names the module and UNIT_CONSTRAINTS its constraints. The register
# settings are those of the whole design, so that the unit's flops and names
# are the ones that the design's netlist will have.
set top $::env(UNIT_TOP)
set sram_views 0
source tools/synth_setup.tcl

read_rtl -top $top {*}$argv
read_sdc $::env(UNIT_CONSTRAINTS)

synthesize -stages $build/${top}_stages

report_results
report_cell_usage -flat > $build/$top.cells.txt
report_estimate > $build/$top.estimate.txt
write_netlist -flat -paths $build/$top.v
