# Branch metric unit alone, core clock of the 90 MHz speed grade

# Clock
# The clock is ideal. Its setup uncertainty adds the 0.45 ns of skew that the
# tree is balanced to, so that every path pays it.
create_clock -name clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.85 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Inputs
# Every input comes from a register of the symbol metric unit or the ring
# node. The input delay is the clock to output of sky130_fd_sc_hd__dfxtp_1
# at no load (slow corner), and the driving cell adds the part that its
# load costs.
set unit_inputs [get_ports {rst_n sm_* erase_enable}]
set_driving_cell -lib_cell sky130_fd_sc_hd__dfxtp_1 -from_pin CLK -pin Q $unit_inputs
set_input_delay 0.55 -clock clk $unit_inputs

# Outputs
# The outputs are register outputs that the ACS array takes. The load is
# that of the registers and their wire, which the unit alone does not see.
set_load 0.020 [all_outputs]
set_output_delay 0.0 -clock clk [all_outputs]
