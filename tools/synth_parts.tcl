# Synthesis of burwell_vd with gatesyn, every module kept, for cells and area by unit (see tools.mk)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set_thread_count $::env(THREADS)

# Libraries as in synth.tcl
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [lsort [glob $build/lib/sky130_sram_*.lib]]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [lsort [glob $macros/lef/sky130_sram_{1kbyte_1rw1r_32x256,2kbyte_1rw1r_32x512}_8.lef]]

source flow/dont_use.tcl
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells]

# Registers as in synth.tcl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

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
