# Libraries, layout views and constraints for every stage
# A stage script sets `previous` before it sources this file: synth to start
# from the netlist, else the stage whose database it continues.
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set_thread_count $::env(THREADS)

# Corners
# The SRAMs have typical views only, in run-time copies without their slew limit.
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
    read_liberty -corner slow $build/lib/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast $build/lib/${master}_TT_1p8V_25C.lib
}

# Design
if {$previous eq "synth"} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $macros/lef/$master.lef
    }
    read_verilog $build/synth.v
    link_design burwell_vd
} else {
    read_db $build/$previous.odb
}

# Constraints
# CONSTRAINTS names the folder of a revision whose constraints differ. The
# flow times the functional mode. Chain paths into the scan inputs of the
# flops are timed there too, since their checks do not depend on scan_en, so
# hold repair covers shift as well. Sign-off times the shift mode by its own SDC.
set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}
read_sdc $constraints/burwell_vd.func.sdc

# Parasitics estimate
source $platform/setRC.tcl

source flow/dont_use.tcl
set_dont_use $dont_use_cells

# Setup repair of failing paths, which the tool layer may narrow further
proc repair_failing_setup {args} {
  repair_timing -setup {*}$args
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
