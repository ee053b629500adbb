# Libraries, barred cells and register settings of every gatesyn run (see tools.mk)
# A script sets sram_views to 0 before it sources this file when its design
# holds no SRAM.
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
if {![info exists sram_views]} {
  set sram_views 1
}

set_thread_count $::env(THREADS)

# Libraries
# The slow corner comes first and sets the units. The SRAMs have typical views
# only, and we read the run-time copies without their 0.04 ns slew limit.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {$sram_views} {
  read_liberty [lsort [glob $build/lib/sky130_sram_*.lib]]
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
if {$sram_views} {
  read_lef [lsort [glob $macros/lef/sky130_sram_{1kbyte_1rw1r_32x256,2kbyte_1rw1r_32x512}_8.lef]]
}

source flow/dont_use.tcl
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells]

# Registers
# Sign-off compares the netlist with the RTL register by register, so every
# register keeps its name and polarity, even where two are equal.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
