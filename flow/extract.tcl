# Extraction of a routed burwell_vd for the flow's timer, in an OpenROAD session of its own
set platform $::env(FLOW_HOME)/platforms/sky130hd
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set_thread_count $::env(THREADS)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $macros/$master.lef
}
read_def $::env(EXTRACT_DEF)

# Resistance of one cut, in ohms, from the kit. The technology LEF gives none,
# so without these the vias would be extracted as shorts.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Each corner's rules, into its own SPEF
define_process_corner -ext_model_index 0 X
foreach {scene rules} $::env(EXTRACT_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_PREFIX)_$scene.spef
}
