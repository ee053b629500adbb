// Reset synchronizer, asserted at once and released after two edges

module bvd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan needs direct control of every reset, so the pin bypasses the flops
  assign sync_rst_n = test_mode ? rst_n : stage[1];

endmodule
