// Branch metrics and parallel-transition choices of the 16 subsets.
//
// Stage 1 adds the 2D metrics of the first symbol pair and, for the second
// pair, keeps the better of the two points that differ only in e, which every
// subset needs for each of its (a, b). Stage 2 forms the 128 remaining 4D sums
// and keeps the better b for each subset and a, and stage 3 finishes the
// minimum over a. Stage 4 subtracts the smallest subset metric (the sum of the
// per-symbol minima, carried alongside), shifts and clips, and stage 5 turns
// the winning combination and its coset choice bits into the uncoded bits.
// Stage 5 loads zero metrics for an erased step while erase_enable is set,
// and keeps its choices.

module bvd_branch_metric #(
  parameter int SHIFT = 6,
  parameter int CLIP  = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sm_valid,
  input  logic         sm_erase,
  input  logic         erase_enable,
  input  logic [7:0]   sm_slot,
  input  logic [207:0] sm_metric,
  input  logic [15:0]  sm_choice,
  output logic         bm_valid,
  output logic [7:0]   bm_slot,
  output logic [79:0]  bm_metric,
  output logic [127:0] bm_choice
);

  localparam int METRIC_BITS = $clog2(CLIP + 1);

  // Tag
  logic [4:1]      stage_valid;
  logic [4:1]      stage_erase;
  logic [4:1][7:0] stage_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_erase <= '0;
      stage_slot  <= '0;
      bm_valid    <= 1'b0;
      bm_slot     <= 8'd0;
    end else begin
      stage_valid <= {stage_valid[3:1], sm_valid};
      stage_erase <= {stage_erase[3:1], sm_erase};
      stage_slot  <= {stage_slot[3:1], sm_slot};
      bm_valid    <= stage_valid[4];
      bm_slot     <= stage_slot[4];
    end
  end

  // Stage clock gates
  logic [5:1] stage_clk;
  logic [5:1] stage_enable;

  assign stage_enable = {stage_valid, sm_valid};

  for (genvar n = 1; n <= 5; n++) begin : g_stage
    bvd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // Coset metrics by symbol and coset
  logic [3:0][3:0][12:0] coset_metric;

  assign coset_metric = sm_metric;

  // First pair, indexed 4 c0 + c1
  logic [15:0][13:0] m2a;

  for (genvar c0 = 0; c0 < 4; c0++) begin : g_m2a_row
    for (genvar c1 = 0; c1 < 4; c1++) begin : g_m2a
      assign m2a[4*c0+c1] = 14'(coset_metric[0][c0]) + 14'(coset_metric[1][c1]);
    end
  end

  // Second pair, point pairs (u, v) and (u+2, v+2) for u = 0, 1
  logic [7:0][13:0] m2b_low;
  logic [7:0][13:0] m2b_high;
  logic [7:0][13:0] m2b_best;
  logic [7:0]       m2b_low_less;
  logic [7:0]       m2b_high_less;

  for (genvar u = 0; u < 2; u++) begin : g_m2b_row
    for (genvar v = 0; v < 4; v++) begin : g_m2b
      localparam int P = 4 * u + v;

      assign m2b_low[P]       = 14'(coset_metric[2][u]) + 14'(coset_metric[3][v]);
      assign m2b_high[P]      = 14'(coset_metric[2][u+2]) + 14'(coset_metric[3][(v+2)%4]);
      assign m2b_low_less[P]  = m2b_low[P] < m2b_high[P];
      assign m2b_high_less[P] = m2b_high[P] < m2b_low[P];
      assign m2b_best[P]      = m2b_high_less[P] ? m2b_high[P] : m2b_low[P];
    end
  end

  // Per-symbol minima
  logic [3:0][12:0] symbol_min;

  for (genvar k = 0; k < 4; k++) begin : g_symbol_min
    logic [12:0] min01;
    logic [12:0] min23;

    assign min01         = coset_metric[k][1] < coset_metric[k][0] ? coset_metric[k][1] : coset_metric[k][0];
    assign min23         = coset_metric[k][3] < coset_metric[k][2] ? coset_metric[k][3] : coset_metric[k][2];
    assign symbol_min[k] = min23 < min01 ? min23 : min01;
  end

  // Stage 1 registers
  logic [15:0][13:0] stage1_m2a;
  logic [7:0][13:0]  stage1_m2b;
  logic [7:0]        stage1_m2b_low_less;
  logic [7:0]        stage1_m2b_high_less;
  logic [3:0][12:0]  stage1_symbol_min;
  logic [15:0]       stage1_choice;

  always_ff @(posedge stage_clk[1]) begin
    stage1_m2a           <= m2a;
    stage1_m2b           <= m2b_best;
    stage1_m2b_low_less  <= m2b_low_less;
    stage1_m2b_high_less <= m2b_high_less;
    stage1_symbol_min    <= symbol_min;
    stage1_choice        <= sm_choice;
  end

  // 4D sums and minimum over b
  // A candidate key is {metric, q} with q = 8 e + 4 b + a, so the smaller key
  // is the smaller metric and, on a tie, the lower combination index.
  logic [15:0][3:0][14:0] partial_metric;
  logic [15:0][3:0]       partial_e;
  logic [15:0][3:0]       partial_b;

  for (genvar s = 0; s < 16; s++) begin : g_subset2
    localparam int R1 = (s >> 2) & 1;
    localparam int R2 = (s >> 1) & 1;
    localparam int R3 = (((s >> 2) & 1) + ((s >> 1) & 1) + 2 * ((s >> 3) & 1) + (s & 1)) % 4;

    for (genvar a = 0; a < 4; a++) begin : g_a
      logic [1:0][14:0] sum;
      logic [1:0]       e;
      logic [1:0][18:0] key;
      logic             pick_b1;

      for (genvar b = 0; b < 2; b++) begin : g_b
        localparam int C1 = (a + 2 * b + R1) % 4;
        localparam int U  = (a + R2) % 4;
        localparam int V  = (a + 2 * b + R3) % 4;
        localparam int P  = (U < 2) ? 4 * U + V : 4 * (U - 2) + (V + 2) % 4;

        assign sum[b] = 15'(stage1_m2a[4*a+C1]) + 15'(stage1_m2b[P]);

        // A pair is stored with its lower c2 first, so for c2 = 2 or 3 the
        // point with e = 0 is the high one and e = 1 when the low one wins.
        if (U < 2) begin : g_low
          assign e[b] = stage1_m2b_high_less[P];
        end else begin : g_high
          assign e[b] = stage1_m2b_low_less[P];
        end
        assign key[b] = {sum[b], e[b], 1'(b), 2'(a)};
      end

      assign pick_b1              = key[1] < key[0];
      assign partial_metric[s][a] = pick_b1 ? sum[1] : sum[0];
      assign partial_e[s][a]      = pick_b1 ? e[1] : e[0];
      assign partial_b[s][a]      = pick_b1;
    end
  end

  // Smallest subset metric
  logic [14:0] metric_min;

  assign metric_min = 15'(stage1_symbol_min[0]) + 15'(stage1_symbol_min[1]) + 15'(stage1_symbol_min[2]) + 15'(stage1_symbol_min[3]);

  // Stage 2 registers
  logic [15:0][3:0][14:0] stage2_metric;
  logic [15:0][3:0]       stage2_e;
  logic [15:0][3:0]       stage2_b;
  logic [14:0]            stage2_metric_min;
  logic [15:0]            stage2_choice;

  always_ff @(posedge stage_clk[2]) begin
    stage2_metric     <= partial_metric;
    stage2_e          <= partial_e;
    stage2_b          <= partial_b;
    stage2_metric_min <= metric_min;
    stage2_choice     <= stage1_choice;
  end

  // Minimum over a
  logic [15:0][14:0] subset_metric;
  logic [15:0][3:0]  subset_q;

  for (genvar s = 0; s < 16; s++) begin : g_subset3
    logic [3:0][18:0] key;
    logic [18:0]      key01;
    logic [18:0]      key23;

    for (genvar a = 0; a < 4; a++) begin : g_a
      assign key[a] = {stage2_metric[s][a], stage2_e[s][a], stage2_b[s][a], 2'(a)};
    end

    assign key01                           = key[1] < key[0] ? key[1] : key[0];
    assign key23                           = key[3] < key[2] ? key[3] : key[2];
    assign {subset_metric[s], subset_q[s]} = key23 < key01 ? key23 : key01;
  end

  // Stage 3 registers
  logic [15:0][14:0] stage3_metric;
  logic [15:0][3:0]  stage3_q;
  logic [14:0]       stage3_metric_min;
  logic [15:0]       stage3_choice;

  always_ff @(posedge stage_clk[3]) begin
    stage3_metric     <= subset_metric;
    stage3_q          <= subset_q;
    stage3_metric_min <= stage2_metric_min;
    stage3_choice     <= stage2_choice;
  end

  // Normalize, shift and clip
  logic [15:0][METRIC_BITS-1:0] branch_metric;

  for (genvar s = 0; s < 16; s++) begin : g_subset4
    logic [14:0] excess;
    logic [14:0] scaled;

    assign excess           = stage3_metric[s] - stage3_metric_min;
    assign scaled           = excess >> SHIFT;
    assign branch_metric[s] = scaled > 15'(CLIP) ? METRIC_BITS'(CLIP) : METRIC_BITS'(scaled);
  end

  // Stage 4 registers
  logic [15:0][METRIC_BITS-1:0] stage4_metric;
  logic [15:0][3:0]             stage4_q;
  logic [15:0]                  stage4_choice;

  always_ff @(posedge stage_clk[4]) begin
    stage4_metric <= branch_metric;
    stage4_q      <= stage3_q;
    stage4_choice <= stage3_choice;
  end

  // Uncoded bits of the winning point
  logic [15:0][7:0] uncoded;

  for (genvar s = 0; s < 16; s++) begin : g_subset5
    localparam logic [1:0] R1 = 2'((s >> 2) & 1);
    localparam logic [1:0] R2 = 2'((s >> 1) & 1);
    localparam logic [1:0] R3 = 2'((((s >> 2) & 1) + ((s >> 1) & 1) + 2 * ((s >> 3) & 1) + (s & 1)) % 4);

    logic            e;
    logic            b;
    logic [1:0]      a;
    logic [3:0][1:0] coset;
    logic [3:0][2:0] point;
    logic [1:0]      upper_b;
    logic [1:0]      upper_c;
    logic            top_d;

    assign {e, b, a} = stage4_q[s];
    assign coset[0]  = a;
    assign coset[1]  = a + {b, 1'b0} + R1;
    assign coset[2]  = a + {e, 1'b0} + R2;
    assign coset[3]  = a + {b, 1'b0} + {e, 1'b0} + R3;

    for (genvar k = 0; k < 4; k++) begin : g_point
      assign point[k] = {stage4_choice[4*k+coset[k]], coset[k]};
    end

    // A = Z0, and only the upper bits of B, C and D carry uncoded bits
    assign upper_b    = 2'((point[1] - point[0]) >> 1);
    assign upper_c    = 2'((point[2] - point[0]) >> 1);
    assign top_d      = 1'((point[3] - point[1] - point[2] + point[0]) >> 2);
    assign uncoded[s] = {point[0][2], upper_b[1], upper_c[1], point[0][1], top_d, upper_b[0], upper_c[0], point[0][0]};
  end

  // Stage 5 registers
  logic [15:0][METRIC_BITS-1:0] stage5_metric;

  always_ff @(posedge stage_clk[5]) begin
    stage5_metric <= (stage_erase[4] & erase_enable) ? '0 : stage4_metric;
    bm_choice     <= uncoded;
  end

  for (genvar s = 0; s < 16; s++) begin : g_output
    assign bm_metric[5*s +: 5] = 5'(stage5_metric[s]);
  end

endmodule
