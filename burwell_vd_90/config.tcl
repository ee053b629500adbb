# Layout settings of burwell_vd_90 that differ from flow/config.tcl

# Outline
# Sized for the routed cell area of the frozen netlist, every cell but fill,
# as the first full pass laid it out (pass-90-1, run 5), at the base's
# utilization of 44%.
set floorplan(routed_area) 812041

# Front end and columns
# The branch metric unit grew by about 100,000 um2 against 66,000 um2 in the
# ACS units, so the front end takes 70 um more of the band and the columns
# keep at least 128 um. At 490 um the front end filled to about 73% and
# spilled into the channels, where its stage-to-stage wires ran over 2 mm.
set floorplan(front_width) 560.0
set floorplan(acs_column_width) 128.0

# Each unit's three decision bits are registered in the array, and each of
# these registers joins its unit's column. The long wire then runs from the
# register to its survivor macro rather than from the unit into the array.
set floorplan(column_registers) {{^u_acs_array\.acs_decision\\?\[([0-9]+)\\?\]} 3}

# The registers of the last branch-metric stage, the differences and the
# metrics, sit at mid-height on the east edge of the front end, in a fence
# three met3 bands (381 um) high at a cell density of 0.3. In one band
# (127 um) their 112 wires left the fence together, and each column then
# carried its share up and down from mid-height: 103 of the 167 tracks of
# overflow were vertical, in the array's middle band.
set floorplan(broadcast_registers) {u_branch_metric.stage6_difference* u_branch_metric.stage6_metric*}
set floorplan(broadcast_height) 381.0
set floorplan(broadcast_density) 0.30

# Placement
# Setup at placement, with ideal clocks, is also read with the skew that
# the tree is planned to leave. The repair keeps that skew in hand, and
# repairs again on the global route's wires, which took 1.5 ns more on the
# loop paths than the placement's estimate.
set place(planned_skew) 0.45
set place(repair_margin) 0.45
set place(route_repair) 1

# The survivor macros of the rows read out toward the core edge, where their
# read-data registers go. Two of survivor 2's strayed to the far edge in the
# first pass, and its clock branch then drove 3 mm of wire to a latest pin
# of 3.63 ns.
set place(edge_capture_registers) {
  u_traceback.u_survivor_0.u_macro u_traceback.u_survivor_0.read_data*
  u_traceback.u_survivor_1.u_macro u_traceback.u_survivor_1.read_data*
  u_traceback.u_survivor_2.u_macro u_traceback.u_survivor_2.read_data*
  u_traceback.u_survivor_3.u_macro u_traceback.u_survivor_3.read_data*
}

# The branch-metric spares sit beside the last stage's metric registers.
set place(spare_groups) {
  branch_metric {u_branch_metric.stage6_metric*} {sky130_fd_sc_hd__and2_2 96 sky130_fd_sc_hd__sdfrtp_1 10 sky130_fd_sc_hd__nand2_2 8 sky130_fd_sc_hd__nor2_2 8 sky130_fd_sc_hd__inv_2 8}
  monitor {u_align_monitor.*} {sky130_fd_sc_hd__sdfrtp_1 4 sky130_fd_sc_hd__nand2_2 4 sky130_fd_sc_hd__nor2_2 4 sky130_fd_sc_hd__xor2_2 2 sky130_fd_sc_hd__mux2_2 2 sky130_fd_sc_hd__inv_2 4}
  ring_node {u_ring_node.*} {sky130_fd_sc_hd__sdfrtp_1 6 sky130_fd_sc_hd__nand2_2 6 sky130_fd_sc_hd__nor2_2 6 sky130_fd_sc_hd__xor2_2 4 sky130_fd_sc_hd__and2_2 4 sky130_fd_sc_hd__mux2_2 4 sky130_fd_sc_hd__inv_2 6}
}

# SRAM input buffers
# Every SRAM input but the clocks gets a buffer across the halo from its pin
# (run record pass-90-2). A buf_4 drives the stub and the pin's 6.9 fF with
# 0.89 um2 of diffusion behind the stub.
set place(sram_input_buffer) sky130_fd_sc_hd__buf_4

# Clock tree
# The wider die and the new branch-metric stage are expected to add arms
# beyond what two roots carry. Halving would then give four roots, so the
# arms are dealt evenly over the fewest roots that carry them.
set cts(root_split) even

# Taps and level buffers drive less than in the base. The arms to the front
# end run about 1.7 mm from the foot and hand their taps a slew of 0.67 ns,
# and with the base's loads the latest register came to 3.60 ns against the
# limit of 3.5 ns. With lighter taps and levels the tree grows in width, and
# its 43 arms hang on three roots.
set cts(tap_load) 0.150
set cts(level_load) 0.160

# Skew groups, as launch and capture registers. The limit is the skew that
# the speed grade's timing budgets take, derated as sign-off reports it.
# With the 5% derates it leaves about 0.18 ns between nominal arrivals near
# 2.9 ns, less than the fastest delay cell, so a lifted leaf may come right
# up to the latest launch of its group.
set cts(skew_limit) 0.45
set cts(skew_room) 0.0
set cts(skew_rounds) 2
set cts(skew_groups) {
  acs_array {u_acs_array.*} {u_acs_array.*}
  branch_metric {u_branch_metric.stage3_*} {u_branch_metric.stage4_*}
  monitor {u_align_monitor.stage_1*} {u_align_monitor.stage_2*}
}

# Routing
# Share of each layer's tracks that the global route keeps back, measured
# as in the base on the detailed routes of the array: the speed grade's
# first pass filled 66% of the met1 tracks, 90% of met2 and all of met3 and
# met4 in the 99.9th percentile of gcells (off-track wires on the upper
# layers), with no violation.
set route(layer_adjustments) {met1 0.34 met2 0.10 met3 0.0 met4 0.0}
