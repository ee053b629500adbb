// Coset survivor metrics of the four 8PSK soft symbols.
//
// The first stage projects each symbol on the axes of the four antipodal
// point pairs and keeps magnitude and sign. The second stage scales the
// magnitudes to the common unit and turns them into metrics, 181 per step on
// the I and Q axes and 128 per step on the diagonals. The signs are the choice
// bits of the cosets.

module bvd_symbol_metric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_slot,
  input  logic [39:0]  in_data,
  output logic         sm_valid,
  output logic [7:0]   sm_slot,
  output logic [207:0] sm_metric,
  output logic [15:0]  sm_choice
);

  // Tag
  logic       stage1_valid;
  logic [7:0] stage1_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_slot  <= 8'd0;
      sm_valid     <= 1'b0;
      sm_slot      <= 8'd0;
    end else begin
      stage1_valid <= in_valid;
      stage1_slot  <= in_slot;
      sm_valid     <= stage1_valid;
      sm_slot      <= stage1_slot;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_symbol

    // Projections
    logic signed [5:0] in_phase;
    logic signed [5:0] quadrature;
    logic signed [5:0] projection0;
    logic signed [5:0] projection1;
    logic signed [5:0] projection2;
    logic signed [5:0] projection3;

    assign in_phase    = 6'(signed'(in_data[10*k+9 -: 5]));
    assign quadrature  = 6'(signed'(in_data[10*k+4 -: 5]));
    assign projection0 = in_phase;
    assign projection1 = in_phase + quadrature;
    assign projection2 = quadrature;
    assign projection3 = quadrature - in_phase;

    // Magnitudes and signs
    // Only |P1| reaches 32, so the other magnitudes keep five bits.
    logic [4:0] magnitude0;
    logic [5:0] magnitude1;
    logic [4:0] magnitude2;
    logic [4:1] magnitude3;

    assign magnitude0 = projection0[5] ? 5'(-projection0) : 5'(projection0);
    assign magnitude1 = projection1[5] ? 6'(-projection1) : 6'(projection1);
    assign magnitude2 = projection2[5] ? 5'(-projection2) : 5'(projection2);
    assign magnitude3 = 4'((projection3[5] ? 5'(-projection3) : 5'(projection3)) >> 1);

    // Stage 1 registers
    // P1 and P3 have the same parity, so bit 0 of |P3| and of its metric is
    // taken from the P1 register and not registered twice.
    logic [4:0] stage1_magnitude0;
    logic [5:0] stage1_magnitude1;
    logic [4:0] stage1_magnitude2;
    logic [4:1] stage1_magnitude3;
    logic [3:0] stage1_sign;

    always_ff @(posedge clk) begin
      stage1_magnitude0 <= magnitude0;
      stage1_magnitude1 <= magnitude1;
      stage1_magnitude2 <= magnitude2;
      stage1_magnitude3 <= magnitude3;
      stage1_sign       <= {projection3[5], projection2[5], projection1[5], projection0[5]};
    end

    // Scaled metrics
    logic [12:0] metric0;
    logic [5:0]  metric1;
    logic [12:0] metric2;
    logic [5:1]  metric3;

    assign metric0 = 13'd4096 - 13'd181 * 13'(stage1_magnitude0);
    assign metric1 = 6'd32 - stage1_magnitude1;
    assign metric2 = 13'd4096 - 13'd181 * 13'(stage1_magnitude2);
    assign metric3 = 5'((6'd32 - {1'b0, stage1_magnitude3, stage1_magnitude1[0]}) >> 1);

    // Stage 2 registers
    // The diagonal metrics are multiples of 128, so their low seven bits are
    // wired to zero and not registered.
    logic [12:0] stage2_metric0;
    logic [5:0]  stage2_metric1;
    logic [12:0] stage2_metric2;
    logic [5:1]  stage2_metric3;

    always_ff @(posedge clk) begin
      stage2_metric0      <= metric0;
      stage2_metric1      <= metric1;
      stage2_metric2      <= metric2;
      stage2_metric3      <= metric3;
      sm_choice[4*k +: 4] <= stage1_sign;
    end

    assign sm_metric[13*(4*k+0) +: 13] = stage2_metric0;
    assign sm_metric[13*(4*k+1) +: 13] = {stage2_metric1, 7'd0};
    assign sm_metric[13*(4*k+2) +: 13] = stage2_metric2;
    assign sm_metric[13*(4*k+3) +: 13] = {stage2_metric3, stage2_metric1[0], 7'd0};

  end

endmodule
