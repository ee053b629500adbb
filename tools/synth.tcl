# Synthesis of burwell_vd with gatesyn (see tools.mk)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set_thread_count $::env(THREADS)

# Libraries
# The slow corner comes first and sets the units. The SRAMs have typical views
# only, and we read the run-time copies without their 0.04 ns slew limit.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [lsort [glob $build/lib/sky130_sram_*.lib]]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [lsort [glob $macros/lef/sky130_sram_{1kbyte_1rw1r_32x256,2kbyte_1rw1r_32x512}_8.lef]]

source flow/dont_use.tcl
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells]

# Registers
# Sign-off compares the netlist with the RTL register by register, so every
# register keeps its name and polarity, even where two are equal.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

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
