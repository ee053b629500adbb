# Picture of a placed or routed DEF, drawn by the open tool
# Run as: QT_QPA_PLATFORM=offscreen DEF=... PNG=... openroad -exit scripts/layout_picture.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$master.lef
}
read_def $::env(DEF)

# The supply straps would hide the cells.
set options {}
foreach control {Nets/Power Nets/Ground Layers/met5 Layers/via4 Layers/met4 Layers/via3} {
  lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2}]
save_image -resolution $resolution {*}$options $::env(PNG)
