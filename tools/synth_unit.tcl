# Synthesis of one module alone with gatesyn (see tools.mk)
# UNIT_TOP names the module and UNIT_CONSTRAINTS its constraints. The register
# settings are those of the whole design, so that the unit's flops and names
# are the ones that the design's netlist will have.
set build $::env(BUILD)
set top $::env(UNIT_TOP)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count $::env(THREADS)

# Libraries
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

source flow/dont_use.tcl
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells]

# Registers as in the design's synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$argv
read_sdc $::env(UNIT_CONSTRAINTS)

synthesize -stages $build/${top}_stages

report_results
report_cell_usage -flat > $build/$top.cells.txt
report_estimate > $build/$top.estimate.txt
write_netlist -flat -paths $build/$top.v
