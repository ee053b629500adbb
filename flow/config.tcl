# Layout settings of burwell_vd by stage

# Outline
set floorplan(utilization) 0.44
set floorplan(aspect) 1.6
set floorplan(site) unithd
set floorplan(core_margin) 5.0

# The outline is sized for the area that the tree and the repairs add on top
# of the scan netlist: placement and its repairs added 12%, and the tree and
# hold repair are allowed 3% more. Measure it again at each netlist freeze.
set floorplan(area_growth) 1.15

# Macros
set floorplan(survivor_master) sky130_sram_1kbyte_1rw1r_32x256_8
set floorplan(delay_master) sky130_sram_2kbyte_1rw1r_32x512_8
set floorplan(survivor_pattern) {u_traceback.u_survivor_*.u_macro}
set floorplan(delay_pattern) {u_pt_delay.u_delay_*.u_macro}
set floorplan(north_row) {delay 0 survivor 0 survivor 1 delay 1}
set floorplan(south_row) {delay 2 survivor 2 survivor 3 delay 3}
set floorplan(band_macros) {survivor 4 survivor 5}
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
set place(density) 0.50
set place(column_density_margin) 0.04
set place(array_density_margin) 0.10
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
