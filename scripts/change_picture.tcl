# Picture of the nets that a change routed again, over the layout's cells
# Run as: QT_QPA_PLATFORM=offscreen DEF=... NETS=... PNG=... openroad -exit scripts/change_picture.tcl
# NETS lists one net a line (the change stage's touched_nets.txt).
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$master.lef
}
read_def $::env(DEF)

# Every other signal net loses its wires in this session only.
set file [open $::env(NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file
set block [ord::get_db_block]
set shown 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getName] in $changed} {
    incr shown
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$shown != [llength $changed]} {
  error "[expr {[llength $changed] - $shown}] of the listed nets are not in $::env(DEF)"
}

set options {}
foreach control {Nets/Power Nets/Ground Layers/met5 Layers/via4} {
  lappend options -display_option [list $control false]
}
save_image -resolution 2 {*}$options $::env(PNG)
