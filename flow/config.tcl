# Layout settings of burwell_vd by stage

# Outline
set floorplan(utilization) 0.44
set floorplan(aspect) 1.6
set floorplan(site) unithd
set floorplan(core_margin) 5.0

# The outline is sized for the cell area of the routed layout (every cell
# but fill, taps included), as measured on the last routed run of the
# frozen netlist: 542,029 um2 in route-4, where the scan netlist's 456,579
# um2 grew by the placement repairs, taps, tree and hold buffers.
set floorplan(routed_area) 542000

# Macros
set floorplan(survivor_master) sky130_sram_1kbyte_1rw1r_32x256_8
set floorplan(delay_master) sky130_sram_2kbyte_1rw1r_32x512_8
set floorplan(survivor_pattern) {u_traceback.u_survivor_*.u_macro}
set floorplan(delay_pattern) {u_pt_delay.u_delay_*.u_macro}
set floorplan(north_row) {delay 0 survivor 0 survivor 1 delay 1}
set floorplan(south_row) {delay 2 survivor 2 survivor 3 delay 3}
set floorplan(band_macros) {survivor 4 survivor 5}

# The parallel-transition macros reach within one channel of the core edge,
# which leaves no row outside them for the registers that must capture their
# read data within the read port's 27.56 fF. Their read port therefore faces
# the band (FS in the north row, N in the south row), and their write port,
# driven by buffers that can be sized, faces the outer channel.
set floorplan(read_port_inward) {sky130_sram_2kbyte_1rw1r_32x512_8}
set floorplan(channel) 40.0
set floorplan(mouth_depth) 40.0
set floorplan(min_row_length) 14.0

# Rows stay a channel's width away from every macro. The channels then carry
# wires only, and the ACS array and the front end get the rows instead.
set floorplan(halo) 40.0

# Band from the west: front end, ACS array, then SV4 and SV5 with the back
# end. The columns take the band up to the halo of SV4, but no less than the
# least width below.
set floorplan(front_width) 490.0
set floorplan(acs_column_width) 112.0

# Columns from the west. This order puts every butterfly group beside the
# groups that feed it, for 1,024 column pitches of predecessor links in all
# against 1,344 for groups 0 to 7 in numerical order.
set floorplan(acs_group_order) {0 3 4 5 6 7 1 2}

# Pins
set floorplan(edge_layer) met3
set floorplan(gap_layer) met2
set floorplan(west_pins) {in_valid in_data* in_erase}
set floorplan(east_pins) {out_valid out_data*}
set floorplan(north_pins) {clk rst_n ring_*}
set floorplan(south_pins) {test_mode scan_en scan_in* scan_out*}

# Power grid
# Fed only at the west and east ends, the met5 straps of one net have about
# 0.39 ohm end to end in parallel, so 85 mA drawn evenly along them (10
# macros at 8 mW and about 70 mW of logic) drops some 4 mV at the middle.
set pdn(power_net) VPWR
set pdn(ground_net) VGND
set pdn(tap_master) sky130_fd_sc_hd__tapvpwrvgnd_1
set pdn(tap_distance) 14
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_pitch) 54.28
set pdn(met5_width) 3.2
set pdn(met5_pitch) 27.2

# Scan
set scan(core_chains) 7
set scan(ring_chain) 7
set scan(core_clock) clk
set scan(ring_clock) ring_clk
set scan(enable_port) scan_en
set scan(port_buffer) sky130_fd_sc_hd__buf_2
set scan(spare_prefix) spare_

# First stages of the synchronizer wrappers; the database escapes the brackets.
set scan(synchronizer_first_stages) {*_sync.stage\\\[0\\\]*}

# Placement
# The first pass spreads the ACS units at their own fill of the columns plus
# the first margin. The second caps the array at that fill plus the second
# margin, which leaves room for the monitor's tree and the broadcast buffers.
# At a margin of 0.10 the repairs then packed the south of the middle columns
# until the global route overflowed there (11 tracks in route-6); at 0.05 the
# rest of the logic keeps to the front and back ends, and 2 tracks remain.
set place(density) 0.50
set place(column_density_margin) 0.04
set place(array_density_margin) 0.05
set place(signal_layers) met1-met4
set place(clock_layers) met3-met4
set place(tie_master) sky130_fd_sc_hd__conb_1

# Share of each layer's tracks that the congestion estimate keeps back for
# pin access and vias
set place(layer_adjustments) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Spare groups: the registers that a group sits beside, and its cells. The
# branch-metric group holds the 80 AND gates and the erase pipeline of the
# first functional change with a fifth to spare, the monitor and ring node
# groups the window counter and sticky bit of the second.
set place(spare_groups) {
  branch_metric {u_branch_metric.stage5_metric*} {sky130_fd_sc_hd__and2_2 96 sky130_fd_sc_hd__sdfrtp_1 10 sky130_fd_sc_hd__nand2_2 8 sky130_fd_sc_hd__nor2_2 8 sky130_fd_sc_hd__inv_2 8}
  monitor {u_align_monitor.*} {sky130_fd_sc_hd__sdfrtp_1 4 sky130_fd_sc_hd__nand2_2 4 sky130_fd_sc_hd__nor2_2 4 sky130_fd_sc_hd__xor2_2 2 sky130_fd_sc_hd__mux2_2 2 sky130_fd_sc_hd__inv_2 4}
  ring_node {u_ring_node.*} {sky130_fd_sc_hd__sdfrtp_1 6 sky130_fd_sc_hd__nand2_2 6 sky130_fd_sc_hd__nor2_2 6 sky130_fd_sc_hd__xor2_2 4 sky130_fd_sc_hd__and2_2 4 sky130_fd_sc_hd__mux2_2 4 sky130_fd_sc_hd__inv_2 6}
}

# Clock tree
# Every register is five cells below the clk port: a root and an arm at the
# foot of the pin's wire, a tap, a level buffer, and a clock gate copy or
# leaf buffer. A stage at the slow corner takes 0.3 ns plus about 1.5 ns per
# pF of load, so each level is cut into groups by load (pins at the slow
# corner plus the wire estimated at the clock layer's 0.215 fF/um) rather
# than by count. A gate copy (sdlclkp_4) into 52 fF gave 0.27 ns of slew at
# the slow corner and 175 ps at the typical one (signoff-3, against the
# limit of 150 ps), so a copy takes 40 fF; a clkbuf_16 leaf takes 100 fF
# (0.14 ns at the slow corner into 73 fF), and the levels above it 220 fF,
# where the slew into the next buffer stays near 0.35 ns. An arm drives up to 300 fF, most of it
# the wire out from the foot, and a root 150 fF of arms beside it.
set cts(port_buffer) sky130_fd_sc_hd__buf_4
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(level_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(macro_delay) sky130_fd_sc_hd__clkdlybuf4s25_2
set cts(gate_masters) {sky130_fd_sc_hd__sdlclkp_2}
set cts(gate_master) sky130_fd_sc_hd__sdlclkp_4
set cts(wire_cap) 0.000215
set cts(gate_load) 0.040
set cts(leaf_load) 0.100
set cts(level_load) 0.220
set cts(tap_load) 0.220
set cts(arm_load) 0.300
set cts(root_load) 0.150

# Clock delay cells for the tap balance, with their delay at the slow corner
set cts(balance_cells) {sky130_fd_sc_hd__clkbuf_2 0.27 sky130_fd_sc_hd__clkdlybuf4s18_2 0.41 sky130_fd_sc_hd__clkdlybuf4s25_2 0.56 sky130_fd_sc_hd__clkdlybuf4s50_2 0.89}
set cts(balance_tolerance) 0.15
set cts(balance_room) 0.25
set cts(port_tolerance) 0.25
set cts(setup_margin) 0.15
set cts(hold_margin) 0.05

# Routing
# Share of each layer's tracks that the global route keeps back, from what
# the detailed routes of the ACS array filled with no violation (99.9th
# percentile of the gcells, run route-5): 74% of the met1 tracks, 78% of
# met2 and 96% of met3. Placement keeps its larger margins, which spread
# the array.
set route(layer_adjustments) {met1 0.26 met2 0.22 met3 0.05 met4 0.10}
set route(setup_margin) 0.10
set route(hold_margin) 0.05
set route(eco_setup_margin) 0.05
set route(eco_slew_margin) 10
set route(eco_cap_margin) 10
set route(diode_master) sky130_fd_sc_hd__diode_2
set route(antenna_margin) 30
set route(end_iteration) 64

# Fill and extraction
set final(fill_masters) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set final(rc_max) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set final(rc_min) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Settings of a variant
# A variant's build names a file of the settings that differ from these
# (FLOW_SETTINGS), which is read last so that its values win.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
