# Burwell-VD functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Mode
# Scan shift is off in functional mode, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside scan, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAMs' own 0.04 ns limit on address and mask pins is removed from the
# run-time Liberty, since no cell meets it. This limit holds them, with every
# other pin, to the cell library's 1.5 ns.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Core clock interfaces
set core [at_mean_arrival clk]

# Demodulator, west edge
set demodulator [get_ports {in_valid in_data[*] in_erase}]
set_input_delay {*}$core -max 5.0 $demodulator
set_input_delay {*}$core -min 0.0 $demodulator

# Framer, east edge
set framer [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 5.6 $framer
set_output_delay {*}$core -min 0.0 $framer

# Test ports of the core chains
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 5.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 5.6 $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# Ring clock interfaces
set ring [at_mean_arrival ring_clk]

# Register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Ring chain
set_input_delay {*}$ring -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 5.6 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core -max 5.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 5.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]

# rst_n and ring_rst_n are asynchronous and reach only the flops of the reset
# synchronizers, the ring's copy of rst_n among them. We bound them to one
# core period like any asynchronous input.
set_max_delay 11.111 -ignore_clock_latency -from $resets
# Removal is not checked on an asynchronous reset, which the synchronizers release.
set_false_path -hold -from $resets

# Configuration, ring clock to core clock
set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.u_ring_reset_core_sync.stage[0]*
    u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]* u_ring_node.cfg_erase_enable*}]

# The ring holds window, erase_enable and threshold a ring cycle before it flips
# config_toggle, and the core loads them two core edges after the toggle
# reaches u_config_sync. One core period (11.111 ns) on each path leaves the
# held bits settled at least a core period ahead of the load. The ring's
# synchronized reset enters u_ring_reset_core_sync as data under the same
# bound, and the core loads the defaults two edges after it arrives.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to $configuration
# The held bits do not change near the loading edge, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to $configuration

# Status, core clock to ring clock
set status [get_cells {u_ring_node.u_status_sync.stage[0]* u_ring_node.result_growth[*]* u_ring_node.result_flag*
    u_ring_node.flagged_count[*]* u_ring_node.status_sticky*}]

# The core flips status_toggle two core cycles before it updates growth and
# flag, because the deeper pipeline brings the window's last growth three
# cycles later while the toggle keeps its edge. The ring takes the result on
# the second ring edge after the change leaves u_status_sync, at least 80 ns
# after the flip, so with this bound of 11.111 ns the held bits settle about
# 46 ns before they are taken. The count and sticky bit behind STATUS bit 2
# read the flag on the same edge.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to $status
# The held result does not change near the capturing edge, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to $status
