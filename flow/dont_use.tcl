# Cells kept out of synthesis and repair

# Probe, bleeder, keep-alive and isolation cells belong to multi-supply designs
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# The PDK lists these as breaking its design rules next to some neighbours
lappend dont_use_cells \
    sky130_fd_sc_hd__a2111oi_0 \
    sky130_fd_sc_hd__a21boi_0 \
    sky130_fd_sc_hd__and2_0 \
    sky130_fd_sc_hd__buf_16 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 \
    sky130_fd_sc_hd__clkdlybuf4s18_1 \
    sky130_fd_sc_hd__fa_4 \
    sky130_fd_sc_hd__mux4_4 \
    sky130_fd_sc_hd__o21ai_0 \
    sky130_fd_sc_hd__o311ai_0 \
    sky130_fd_sc_hd__or2_0 \
    sky130_fd_sc_hd__xor3_* \
    sky130_fd_sc_hd__xnor3_*

# Synthesis only. Scan flops come from the swap after the floorplan, and enable
# flops are barred because their scan twins (sedfxtp) cost twice the setup time
# of sdfrtp. The design has no latches, and its clock gates are placed in the RTL.
set synthesis_dont_use_cells {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dl?b*
    sky130_fd_sc_hd__dl?t*
    sky130_fd_sc_hd__dlclkp_*
}
