# Burwell-VD scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Mode
# In shift every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in scan, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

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
# A tester gives 45% of the period to inputs and takes 50% for outputs.
set core [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_data[*] in_erase test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 22.5 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 25.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring clock interfaces
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay {*}$ring -max 22.5 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -max 25.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Resets
set_input_delay {*}$core -max 22.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 22.5 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]

# In test mode rst_n and ring_rst_n drive every flop of their domain directly,
# and the tester holds them still while it shifts. We bound them to one shift
# period like any asynchronous input.
set_max_delay 50.0 -ignore_clock_latency -from $resets
# Removal is not checked on an asynchronous reset held still during shift.
set_false_path -hold -from $resets

# Configuration, ring clock to core clock
set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.u_ring_reset_core_sync.stage[0]*
    u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]* u_ring_node.cfg_erase_enable*}]

# Shift never uses these paths, but their data pins are still timed. We keep
# the functional bound of one core period (11.111 ns).
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to $configuration
# The held bits do not change near the loading edge, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to $configuration

# Status, core clock to ring clock
set status [get_cells {u_ring_node.u_status_sync.stage[0]* u_ring_node.result_growth[*]* u_ring_node.result_flag*
    u_ring_node.flagged_count[*]* u_ring_node.status_sticky*}]

# As for the configuration, the functional bound of 11.111 ns is kept, which
# the result's two core cycles after the toggle rely on.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to $status
# The held result does not change near the capturing edge, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to $status
