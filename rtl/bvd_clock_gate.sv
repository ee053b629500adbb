// Integrated clock gate from the kit

module bvd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive 2 leaves headroom over drive 1 at the slow corner for the larger
  // gated groups (28 configuration flops plus their wire) for 1.25 um2 more.
  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
