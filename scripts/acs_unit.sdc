# One ACS unit alone, at the speed grade's core clock

# Core clock
# The unit's registers take the gated clock. The 0.45 ns by which a launch
# leaf may trail its capture leaf is added to every input delay below.
# Synthesis maps plain flops, which the layout swaps for their scan twins,
# so the uncertainty carries 0.38 ns beyond the 0.4 ns of the target: the
# setup of sdfrtp_1 (0.71 ns) less that of dfrtp_1 (0.33 ns) at these slews.
create_clock -name clk -period 11.111 [get_ports gated_clk]
set_clock_uncertainty -setup 0.78 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Predecessor metrics and pointers
# Clock to Q of the sending unit's sdfrtp_4 into 144.8 fF of broadcast and
# the buf_6 repeater in front of the unit, 1.843 ns in the released layout.
set_input_delay 2.293 -clock clk [get_ports {pred_metric[*] pred_pointer[*]}]
set_input_transition 0.10 [get_ports {pred_metric[*] pred_pointer[*]}]

# Branch metrics, differences and the page flag
# Clock to Q of a flop of the branch metric unit or the array.
set_input_delay 0.95 -clock clk [get_ports {branch_metric[*] pair_difference[*] page_start}]
set_input_transition 0.15 [get_ports {branch_metric[*] pair_difference[*] page_start}]

# Decisions
# A buf_6 drives 140 fF to the decision register beside the survivor
# memory (0.46 ns), whose setup is 0.74 ns, of which the uncertainty above
# already holds 0.38 ns.
set_output_delay 0.82 -clock clk [get_ports {decision[*]}]
set_load 0.0025 [get_ports {decision[*]}]

# Reset
# The reset reaches the unit's flops from the top's synchronizer and is timed
# at the top, where its recovery check has a core period.
set_false_path -from [get_ports rst_n]
