# Hand-off views of burwell_vd for one corner

# Each corner is written in a session of its own. With several corners
# loaded, a timing model takes the slow clock-to-output at the fast corner
# too, which hides hold at the next level.
set build $::env(BUILD)
set corner $::env(CORNER)
set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)

# Corner
# Liberty and RC rules as sign-off pairs them: the slow corner with the
# maximum RC, the fast one with the minimum and the typical with the nominal.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
switch $corner {
  slow {set library ss_100C_1v60; set rc max}
  typical {set library tt_025C_1v80; set rc nom}
  fast {set library ff_n40C_1v95; set rc min}
  default {error "no corner $corner"}
}
read_liberty $cells/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
  read_liberty $build/lib/${master}_TT_1p8V_25C.lib
}
read_db $build/final.odb

# Shift mode
# Its constraints are written in a session of their own, with no timing model.
if {$mode eq "shift"} {
  set clock_tree_built 1
  read_sdc $constraints/burwell_vd.shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/burwell_vd_shift.sdc
  exit
}

# Constraints
# The port budgets follow the tree. The driving cells of the SDC are taken
# off, since a timing model would count them into every arc from an input.
set clock_tree_built 1
read_sdc $constraints/burwell_vd.func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# The SPEF comes from OpenRCX on the final DEF, as in the final stage.
source flow/extract_run.tcl
extract_openrcx $build/final.def $views/burwell_vd [list $corner $rules.$rc.calibre]
read_spef $views/burwell_vd_$corner.spef
write_timing_model -library_name burwell_vd_$corner $views/burwell_vd_$corner.lib

# Views that do not depend on the corner
if {$corner eq "typical"} {
  write_verilog $views/burwell_vd.v
  write_abstract_lef -bloat_occupied_layers $views/burwell_vd.lef
  write_sdc $views/burwell_vd_func.sdc
}
