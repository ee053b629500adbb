// Branch metrics, their pair differences and the parallel-transition choices
// of the 16 subsets.
//
// Stage 1 adds the 2D metrics of the first symbol pair and, for the second
// pair, keeps the better of the two points that differ only in e. Stage 2
// forms the 128 4D sums and the smallest subset metric, stage 3 keeps the
// better b for each subset and a, and stage 4 the better a. Stage 5 subtracts
// the smallest metric, and the output stage clips, forms the eight
// differences D(i, n5) = BM(4i + 2 + n5) - BM(4i + n5) and the uncoded bits.
// It loads zero metrics and differences for an erased step while
// erase_enable is set, and keeps its choices.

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
  output logic [127:0] bm_choice,
  output logic [47:0]  bm_difference
);

  localparam int METRIC_BITS = $clog2(CLIP + 1);
  localparam int EXCESS_BITS = 15 - SHIFT;

  // Adders and compares
  // Every adder is a Sklansky carry tree and every compare a binary tree of
  // greater and equal flags, with a kept net at each level. From a plain '+'
  // or '<', or from a tree without kept levels, synthesis builds a ripple of
  // full adders wherever its estimate shows slack, and the wires and skew of
  // the layout then take that slack away. Each level is a variable of its
  // own, so that simulators see no loop within one variable.
  //
  // At level l of a Sklansky tree, bit i with bit l - 1 set takes the carry
  // out of the block below its own, through the propagate of its own part.
  // At level l of a compare tree, entry j takes entries 2j + 1 (the higher
  // bits) and 2j of the level below.

  // Tag
  logic [5:1]      stage_valid;
  logic [4:1]      stage_erase;
  logic [5:5]      stage_force;
  logic [5:1][7:0] stage_slot;

  // The forcing decision is taken a cycle before the output stage. An erased
  // step then reads erase_enable as held after edge t + 6 of its input edge t,
  // the same edge as before stage 2 was added, so the first step that a
  // switch reaches does not move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_erase <= '0;
      stage_force <= '0;
      stage_slot  <= '0;
      bm_valid    <= 1'b0;
      bm_slot     <= 8'd0;
    end else begin
      stage_valid    <= {stage_valid[4:1], sm_valid};
      stage_erase    <= {stage_erase[3:1], sm_erase};
      stage_force[5] <= stage_erase[4] & erase_enable;
      stage_slot     <= {stage_slot[4:1], sm_slot};
      bm_valid       <= stage_valid[5];
      bm_slot        <= stage_slot[5];
    end
  end

  // Stage clock gates
  logic [6:1] stage_clk;
  logic [6:1] stage_enable;

  assign stage_enable = {stage_valid, sm_valid};

  for (genvar n = 1; n <= 6; n++) begin : g_stage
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

  // 2D sums
  // Sums 0 to 15 are the first pair's, 4 c0 + c1. Sums 16 + 4u + v and
  // 24 + 4u + v are the second pair's point pairs (u, v) and (u+2, v+2) for
  // u = 0, 1.
  logic [31:0][12:0] pair_x;
  logic [31:0][12:0] pair_y;
  logic [31:0][13:0] pair_sum;

  for (genvar c0 = 0; c0 < 4; c0++) begin : g_m2a_row
    for (genvar c1 = 0; c1 < 4; c1++) begin : g_m2a
      assign pair_x[4*c0+c1] = coset_metric[0][c0];
      assign pair_y[4*c0+c1] = coset_metric[1][c1];
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_m2b_row
    for (genvar v = 0; v < 4; v++) begin : g_m2b
      assign pair_x[16+4*u+v] = coset_metric[2][u];
      assign pair_y[16+4*u+v] = coset_metric[3][v];
      assign pair_x[24+4*u+v] = coset_metric[2][u+2];
      assign pair_y[24+4*u+v] = coset_metric[3][(v+2)%4];
    end
  end

  for (genvar n = 0; n < 32; n++) begin : g_pair_sum
    localparam int W = 13;
    localparam int L = $clog2(W);

    logic [W-1:0] x;
    logic [W-1:0] y;
    logic [W-1:0] propagate;

    assign x         = pair_x[n];
    assign y         = pair_y[n];
    assign propagate = x ^ y;

    for (genvar l = 0; l <= L; l++) begin : g_level
      (* keep *) logic [W-1:0] carry;

      for (genvar i = 0; i < W; i++) begin : g_bit
        if (l == 0) begin : g_first
          assign carry[i] = x[i] & y[i];
        end else if (((i >> (l - 1)) & 1) == 0) begin : g_pass
          assign carry[i] = g_level[l-1].carry[i];
        end else begin : g_node
          localparam int START = (i >> (l - 1)) << (l - 1);

          assign carry[i] = g_level[l-1].carry[i] | (&propagate[i:START] & g_level[l-1].carry[START-1]);
        end
      end
    end

    assign pair_sum[n] = {g_level[L].carry[W-1], propagate ^ {g_level[L].carry[W-2:0], 1'b0}};
  end

  // Better point of each second pair
  logic [15:0][13:0] m2a;
  logic [7:0][13:0]  m2b_low;
  logic [7:0][13:0]  m2b_high;
  logic [7:0][13:0]  m2b_best;
  logic [7:0]        m2b_low_less;
  logic [7:0]        m2b_high_less;

  assign m2a      = pair_sum[15:0];
  assign m2b_low  = pair_sum[23:16];
  assign m2b_high = pair_sum[31:24];

  for (genvar n = 0; n < 8; n++) begin : g_m2b_compare
    localparam int W = 14;
    localparam int L = $clog2(W);

    logic [W-1:0] lower;
    logic [W-1:0] upper;

    assign lower = m2b_low[n];
    assign upper = m2b_high[n];

    for (genvar l = 0; l <= L; l++) begin : g_level
      localparam int COUNT = ((W - 1) >> l) + 1;

      (* keep *) logic [COUNT-1:0] greater;
      logic [COUNT-1:0]            equal;

      for (genvar j = 0; j < COUNT; j++) begin : g_entry
        if (l == 0) begin : g_first
          assign greater[j] = lower[j] & ~upper[j];
          assign equal[j]   = lower[j] ~^ upper[j];
        end else if (2 * j + 1 < ((W - 1) >> (l - 1)) + 1) begin : g_node
          assign greater[j] = g_level[l-1].greater[2*j+1] | (g_level[l-1].equal[2*j+1] & g_level[l-1].greater[2*j]);
          assign equal[j]   = g_level[l-1].equal[2*j+1] & g_level[l-1].equal[2*j];
        end else begin : g_pass
          assign greater[j] = g_level[l-1].greater[2*j];
          assign equal[j]   = g_level[l-1].equal[2*j];
        end
      end
    end

    assign m2b_high_less[n] = g_level[L].greater[0];
    assign m2b_low_less[n]  = !g_level[L].greater[0] && !g_level[L].equal[0];
    assign m2b_best[n]      = m2b_high_less[n] ? m2b_high[n] : m2b_low[n];
  end

  // Per-symbol minima
  // Compares 0 and 1 take cosets 0 and 1 and cosets 2 and 3, and compare 2
  // their winners. Of equal metrics the lower coset wins.
  logic [3:0][12:0] symbol_min;

  for (genvar k = 0; k < 4; k++) begin : g_symbol_min
    logic [1:0][12:0] pair_lower;
    logic [1:0][12:0] pair_upper;
    logic [1:0]       pair_upper_less;
    logic [12:0]      winner_lower;
    logic [12:0]      winner_upper;
    logic             winner_upper_less;

    assign pair_lower[0] = coset_metric[k][0];
    assign pair_upper[0] = coset_metric[k][1];
    assign pair_lower[1] = coset_metric[k][2];
    assign pair_upper[1] = coset_metric[k][3];
    assign winner_lower  = pair_upper_less[0] ? pair_upper[0] : pair_lower[0];
    assign winner_upper  = pair_upper_less[1] ? pair_upper[1] : pair_lower[1];

    for (genvar n = 0; n < 3; n++) begin : g_compare
      localparam int W = 13;
      localparam int L = $clog2(W);

      logic [W-1:0] lower;
      logic [W-1:0] upper;

      if (n < 2) begin : g_pair
        assign lower = pair_lower[n];
        assign upper = pair_upper[n];
      end else begin : g_winner
        assign lower = winner_lower;
        assign upper = winner_upper;
      end

      for (genvar l = 0; l <= L; l++) begin : g_level
        localparam int COUNT = ((W - 1) >> l) + 1;

        (* keep *) logic [COUNT-1:0] greater;
        logic [COUNT-1:0]            equal;

        for (genvar j = 0; j < COUNT; j++) begin : g_entry
          if (l == 0) begin : g_first
            assign greater[j] = lower[j] & ~upper[j];
            assign equal[j]   = lower[j] ~^ upper[j];
          end else if (2 * j + 1 < ((W - 1) >> (l - 1)) + 1) begin : g_node
            assign greater[j] = g_level[l-1].greater[2*j+1] | (g_level[l-1].equal[2*j+1] & g_level[l-1].greater[2*j]);
            assign equal[j]   = g_level[l-1].equal[2*j+1] & g_level[l-1].equal[2*j];
          end else begin : g_pass
            assign greater[j] = g_level[l-1].greater[2*j];
            assign equal[j]   = g_level[l-1].equal[2*j];
          end
        end
      end

      if (n < 2) begin : g_pair_result
        assign pair_upper_less[n] = g_level[L].greater[0];
      end else begin : g_winner_result
        assign winner_upper_less = g_level[L].greater[0];
      end
    end

    assign symbol_min[k] = winner_upper_less ? winner_upper : winner_lower;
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

  // 4D sums
  logic [15:0][3:0][1:0][14:0] sum_4d;

  for (genvar s = 0; s < 16; s++) begin : g_subset2
    localparam int R1 = (s >> 2) & 1;
    localparam int R2 = (s >> 1) & 1;
    localparam int R3 = (((s >> 2) & 1) + ((s >> 1) & 1) + 2 * ((s >> 3) & 1) + (s & 1)) % 4;

    for (genvar a = 0; a < 4; a++) begin : g_a
      for (genvar b = 0; b < 2; b++) begin : g_b
        localparam int C1 = (a + 2 * b + R1) % 4;
        localparam int U  = (a + R2) % 4;
        localparam int V  = (a + 2 * b + R3) % 4;
        localparam int P  = (U < 2) ? 4 * U + V : 4 * (U - 2) + (V + 2) % 4;
        localparam int W  = 14;
        localparam int L  = $clog2(W);

        logic [W-1:0] x;
        logic [W-1:0] y;
        logic [W-1:0] propagate;

        assign x         = stage1_m2a[4*a+C1];
        assign y         = stage1_m2b[P];
        assign propagate = x ^ y;

        for (genvar l = 0; l <= L; l++) begin : g_level
          (* keep *) logic [W-1:0] carry;

          for (genvar i = 0; i < W; i++) begin : g_bit
            if (l == 0) begin : g_first
              assign carry[i] = x[i] & y[i];
            end else if (((i >> (l - 1)) & 1) == 0) begin : g_pass
              assign carry[i] = g_level[l-1].carry[i];
            end else begin : g_node
              localparam int START = (i >> (l - 1)) << (l - 1);

              assign carry[i] = g_level[l-1].carry[i] | (&propagate[i:START] & g_level[l-1].carry[START-1]);
            end
          end
        end

        assign sum_4d[s][a][b] = {g_level[L].carry[W-1], propagate ^ {g_level[L].carry[W-2:0], 1'b0}};
      end
    end
  end

  // Smallest subset metric, the sum of the per-symbol minima
  // Sums 0 and 1 take minima 0 and 1 and minima 2 and 3, and sum 2 adds them.
  logic [1:0][13:0] half_min;
  logic [14:0]      metric_min;

  for (genvar n = 0; n < 3; n++) begin : g_min_sum
    localparam int W = (n < 2) ? 13 : 14;
    localparam int L = $clog2(W);

    logic [W-1:0] x;
    logic [W-1:0] y;
    logic [W-1:0] propagate;

    if (n < 2) begin : g_half
      assign x = stage1_symbol_min[2*n];
      assign y = stage1_symbol_min[2*n+1];
    end else begin : g_whole
      assign x = half_min[0];
      assign y = half_min[1];
    end

    assign propagate = x ^ y;

    for (genvar l = 0; l <= L; l++) begin : g_level
      (* keep *) logic [W-1:0] carry;

      for (genvar i = 0; i < W; i++) begin : g_bit
        if (l == 0) begin : g_first
          assign carry[i] = x[i] & y[i];
        end else if (((i >> (l - 1)) & 1) == 0) begin : g_pass
          assign carry[i] = g_level[l-1].carry[i];
        end else begin : g_node
          localparam int START = (i >> (l - 1)) << (l - 1);

          assign carry[i] = g_level[l-1].carry[i] | (&propagate[i:START] & g_level[l-1].carry[START-1]);
        end
      end
    end

    if (n < 2) begin : g_half_result
      assign half_min[n] = {g_level[L].carry[W-1], propagate ^ {g_level[L].carry[W-2:0], 1'b0}};
    end else begin : g_whole_result
      assign metric_min = {g_level[L].carry[W-1], propagate ^ {g_level[L].carry[W-2:0], 1'b0}};
    end
  end

  // Stage 2 registers
  // The e bit of a sum is one of the 16 pair flags of stage 1, so the flags
  // are registered once rather than beside each of the 128 sums.
  logic [15:0][3:0][1:0][14:0] stage2_sum;
  logic [7:0]                  stage2_m2b_low_less;
  logic [7:0]                  stage2_m2b_high_less;
  logic [14:0]                 stage2_metric_min;
  logic [15:0]                 stage2_choice;

  always_ff @(posedge stage_clk[2]) begin
    stage2_sum           <= sum_4d;
    stage2_m2b_low_less  <= stage1_m2b_low_less;
    stage2_m2b_high_less <= stage1_m2b_high_less;
    stage2_metric_min    <= metric_min;
    stage2_choice        <= stage1_choice;
  end

  // Minimum over b
  // Of two equal sums the one with e = 0 wins, then b = 0, as the key
  // {metric, e, b, a} orders them.
  logic [15:0][3:0][14:0] partial_metric;
  logic [15:0][3:0]       partial_e;
  logic [15:0][3:0]       partial_b;

  for (genvar s = 0; s < 16; s++) begin : g_subset3
    localparam int R2 = (s >> 1) & 1;
    localparam int R3 = (((s >> 2) & 1) + ((s >> 1) & 1) + 2 * ((s >> 3) & 1) + (s & 1)) % 4;

    for (genvar a = 0; a < 4; a++) begin : g_a
      localparam int W = 16;
      localparam int L = $clog2(W);

      logic [1:0]   e;
      logic [W-1:0] lower;
      logic [W-1:0] upper;
      logic         pick_b1;

      for (genvar b = 0; b < 2; b++) begin : g_b
        localparam int U = (a + R2) % 4;
        localparam int V = (a + 2 * b + R3) % 4;
        localparam int P = (U < 2) ? 4 * U + V : 4 * (U - 2) + (V + 2) % 4;

        // A pair is stored with its lower c2 first, so for c2 = 2 or 3 the
        // point with e = 0 is the high one and e = 1 when the low one wins.
        if (U < 2) begin : g_low
          assign e[b] = stage2_m2b_high_less[P];
        end else begin : g_high
          assign e[b] = stage2_m2b_low_less[P];
        end
      end

      assign lower = {stage2_sum[s][a][0], e[0]};
      assign upper = {stage2_sum[s][a][1], e[1]};

      for (genvar l = 0; l <= L; l++) begin : g_level
        localparam int COUNT = ((W - 1) >> l) + 1;

        (* keep *) logic [COUNT-1:0] greater;
        logic [COUNT-1:0]            equal;

        for (genvar j = 0; j < COUNT; j++) begin : g_entry
          if (l == 0) begin : g_first
            assign greater[j] = lower[j] & ~upper[j];
            assign equal[j]   = lower[j] ~^ upper[j];
          end else if (2 * j + 1 < ((W - 1) >> (l - 1)) + 1) begin : g_node
            assign greater[j] = g_level[l-1].greater[2*j+1] | (g_level[l-1].equal[2*j+1] & g_level[l-1].greater[2*j]);
            assign equal[j]   = g_level[l-1].equal[2*j+1] & g_level[l-1].equal[2*j];
          end else begin : g_pass
            assign greater[j] = g_level[l-1].greater[2*j];
            assign equal[j]   = g_level[l-1].equal[2*j];
          end
        end
      end

      assign pick_b1              = g_level[L].greater[0];
      assign partial_metric[s][a] = pick_b1 ? stage2_sum[s][a][1] : stage2_sum[s][a][0];
      assign partial_e[s][a]      = pick_b1 ? e[1] : e[0];
      assign partial_b[s][a]      = pick_b1;
    end
  end

  // Stage 3 registers
  logic [15:0][3:0][14:0] stage3_metric;
  logic [15:0][3:0]       stage3_e;
  logic [15:0][3:0]       stage3_b;
  logic [14:0]            stage3_metric_min;
  logic [15:0]            stage3_choice;

  always_ff @(posedge stage_clk[3]) begin
    stage3_metric     <= partial_metric;
    stage3_e          <= partial_e;
    stage3_b          <= partial_b;
    stage3_metric_min <= stage2_metric_min;
    stage3_choice     <= stage2_choice;
  end

  // Minimum over a
  // Compares 0 and 1 take a = 0 and 1 and a = 2 and 3, and compare 2 their
  // winners. A key is {metric, e, b, a}. The upper key of a compare has the
  // higher a, so it wins only when {metric, e, b} is strictly less, and a tie
  // goes to the lower a.
  logic [15:0][14:0] subset_metric;
  logic [15:0][3:0]  subset_q;

  for (genvar s = 0; s < 16; s++) begin : g_subset4
    logic [1:0][18:0] pair_lower;
    logic [1:0][18:0] pair_upper;
    logic [1:0]       pair_upper_less;
    logic [18:0]      winner_lower;
    logic [18:0]      winner_upper;
    logic             winner_upper_less;

    assign pair_lower[0] = {stage3_metric[s][0], stage3_e[s][0], stage3_b[s][0], 2'd0};
    assign pair_upper[0] = {stage3_metric[s][1], stage3_e[s][1], stage3_b[s][1], 2'd1};
    assign pair_lower[1] = {stage3_metric[s][2], stage3_e[s][2], stage3_b[s][2], 2'd2};
    assign pair_upper[1] = {stage3_metric[s][3], stage3_e[s][3], stage3_b[s][3], 2'd3};
    assign winner_lower  = pair_upper_less[0] ? pair_upper[0] : pair_lower[0];
    assign winner_upper  = pair_upper_less[1] ? pair_upper[1] : pair_lower[1];

    for (genvar n = 0; n < 3; n++) begin : g_compare
      localparam int W = 17;
      localparam int L = $clog2(W);

      logic [W-1:0] lower;
      logic [W-1:0] upper;

      if (n < 2) begin : g_pair
        assign lower = pair_lower[n][18:2];
        assign upper = pair_upper[n][18:2];
      end else begin : g_winner
        assign lower = winner_lower[18:2];
        assign upper = winner_upper[18:2];
      end

      for (genvar l = 0; l <= L; l++) begin : g_level
        localparam int COUNT = ((W - 1) >> l) + 1;

        (* keep *) logic [COUNT-1:0] greater;
        logic [COUNT-1:0]            equal;

        for (genvar j = 0; j < COUNT; j++) begin : g_entry
          if (l == 0) begin : g_first
            assign greater[j] = lower[j] & ~upper[j];
            assign equal[j]   = lower[j] ~^ upper[j];
          end else if (2 * j + 1 < ((W - 1) >> (l - 1)) + 1) begin : g_node
            assign greater[j] = g_level[l-1].greater[2*j+1] | (g_level[l-1].equal[2*j+1] & g_level[l-1].greater[2*j]);
            assign equal[j]   = g_level[l-1].equal[2*j+1] & g_level[l-1].equal[2*j];
          end else begin : g_pass
            assign greater[j] = g_level[l-1].greater[2*j];
            assign equal[j]   = g_level[l-1].equal[2*j];
          end
        end
      end

      if (n < 2) begin : g_pair_result
        assign pair_upper_less[n] = g_level[L].greater[0];
      end else begin : g_winner_result
        assign winner_upper_less = g_level[L].greater[0];
      end
    end

    assign {subset_metric[s], subset_q[s]} = winner_upper_less ? winner_upper : winner_lower;
  end

  // Stage 4 registers
  logic [15:0][14:0] stage4_metric;
  logic [15:0][3:0]  stage4_q;
  logic [14:0]       stage4_metric_min;
  logic [15:0]       stage4_choice;

  always_ff @(posedge stage_clk[4]) begin
    stage4_metric     <= subset_metric;
    stage4_q          <= subset_q;
    stage4_metric_min <= stage3_metric_min;
    stage4_choice     <= stage3_choice;
  end

  // Excess over the smallest metric
  // Only bits SHIFT and up go on. The low bits decide only the borrow into
  // bit SHIFT, so they take a compare, and the high bits a subtraction with
  // that borrow. The subtraction never borrows out of bit 14, because the
  // smallest metric is the sum of the per-symbol minima, so its carry tree
  // stops a bit short.
  logic [15:0][EXCESS_BITS-1:0] excess;

  for (genvar s = 0; s < 16; s++) begin : g_subset5
    localparam int W = SHIFT;
    localparam int L = $clog2(W);
    localparam int H = EXCESS_BITS;
    localparam int T = H - 1;
    localparam int M = $clog2(T);

    logic [W-1:0] lower;
    logic [W-1:0] upper;
    logic [H-1:0] x;
    logic [H-1:0] y;
    logic [H-1:0] propagate;
    logic [T-1:0] generate_bit;
    logic         carry_in;

    assign lower = stage4_metric_min[SHIFT-1:0];
    assign upper = stage4_metric[s][SHIFT-1:0];

    for (genvar l = 0; l <= L; l++) begin : g_level
      localparam int COUNT = ((W - 1) >> l) + 1;

      (* keep *) logic [COUNT-1:0] greater;
      logic [COUNT-1:0]            equal;

      for (genvar j = 0; j < COUNT; j++) begin : g_entry
        if (l == 0) begin : g_first
          assign greater[j] = lower[j] & ~upper[j];
          assign equal[j]   = lower[j] ~^ upper[j];
        end else if (2 * j + 1 < ((W - 1) >> (l - 1)) + 1) begin : g_node
          assign greater[j] = g_level[l-1].greater[2*j+1] | (g_level[l-1].equal[2*j+1] & g_level[l-1].greater[2*j]);
          assign equal[j]   = g_level[l-1].equal[2*j+1] & g_level[l-1].equal[2*j];
        end else begin : g_pass
          assign greater[j] = g_level[l-1].greater[2*j];
          assign equal[j]   = g_level[l-1].equal[2*j];
        end
      end
    end

    assign x            = stage4_metric[s][14:SHIFT];
    assign y            = ~stage4_metric_min[14:SHIFT];
    assign carry_in     = !g_level[L].greater[0];
    assign propagate    = x ^ y;
    assign generate_bit = (x[T-1:0] & y[T-1:0]) | T'(propagate[0] & carry_in);

    for (genvar l = 0; l <= M; l++) begin : g_carry_level
      (* keep *) logic [T-1:0] carry;

      for (genvar i = 0; i < T; i++) begin : g_bit
        if (l == 0) begin : g_first
          assign carry[i] = generate_bit[i];
        end else if (((i >> (l - 1)) & 1) == 0) begin : g_pass
          assign carry[i] = g_carry_level[l-1].carry[i];
        end else begin : g_node
          localparam int START = (i >> (l - 1)) << (l - 1);

          assign carry[i] = g_carry_level[l-1].carry[i] | (&propagate[i:START] & g_carry_level[l-1].carry[START-1]);
        end
      end
    end

    assign excess[s] = propagate ^ {g_carry_level[M].carry, carry_in};
  end

  // Stage 5 registers
  logic [15:0][EXCESS_BITS-1:0] stage5_excess;
  logic [15:0][3:0]             stage5_q;
  logic [15:0]                  stage5_choice;

  always_ff @(posedge stage_clk[5]) begin
    stage5_excess <= excess;
    stage5_q      <= stage4_q;
    stage5_choice <= stage4_choice;
  end

  // Clip
  logic [15:0][METRIC_BITS-1:0] branch_metric;

  for (genvar s = 0; s < 16; s++) begin : g_clip
    assign branch_metric[s] = stage5_excess[s] > EXCESS_BITS'(CLIP) ? METRIC_BITS'(CLIP) : METRIC_BITS'(stage5_excess[s]);
  end

  // Pair differences, D(i, n5) at 4 n5 + i
  // The carry out of upper + ~lower + 1 is set where the difference is not
  // negative, so its complement is the sign.
  logic [7:0][5:0] pair_difference;

  for (genvar n5 = 0; n5 < 2; n5++) begin : g_difference_n5
    for (genvar d = 0; d < 4; d++) begin : g_difference
      localparam int W = METRIC_BITS;
      localparam int L = $clog2(W);

      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] propagate;
      logic [W-1:0] generate_bit;

      assign x            = branch_metric[4*d+2+n5];
      assign y            = ~branch_metric[4*d+n5];
      assign propagate    = x ^ y;
      assign generate_bit = (x & y) | W'(propagate[0]);

      for (genvar l = 0; l <= L; l++) begin : g_level
        (* keep *) logic [W-1:0] carry;

        for (genvar i = 0; i < W; i++) begin : g_bit
          if (l == 0) begin : g_first
            assign carry[i] = generate_bit[i];
          end else if (((i >> (l - 1)) & 1) == 0) begin : g_pass
            assign carry[i] = g_level[l-1].carry[i];
          end else begin : g_node
            localparam int START = (i >> (l - 1)) << (l - 1);

            assign carry[i] = g_level[l-1].carry[i] | (&propagate[i:START] & g_level[l-1].carry[START-1]);
          end
        end
      end

      assign pair_difference[4*n5+d] = 6'(signed'({!g_level[L].carry[W-1], propagate ^ {g_level[L].carry[W-2:0], 1'b1}}));
    end
  end

  // Uncoded bits of the winning point
  logic [15:0][7:0] uncoded;

  for (genvar s = 0; s < 16; s++) begin : g_subset6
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

    assign {e, b, a} = stage5_q[s];
    assign coset[0]  = a;
    assign coset[1]  = a + {b, 1'b0} + R1;
    assign coset[2]  = a + {e, 1'b0} + R2;
    assign coset[3]  = a + {b, 1'b0} + {e, 1'b0} + R3;

    for (genvar k = 0; k < 4; k++) begin : g_point
      assign point[k] = {stage5_choice[4*k+coset[k]], coset[k]};
    end

    // A = Z0, and only the upper bits of B, C and D carry uncoded bits
    assign upper_b    = 2'((point[1] - point[0]) >> 1);
    assign upper_c    = 2'((point[2] - point[0]) >> 1);
    assign top_d      = 1'((point[3] - point[1] - point[2] + point[0]) >> 2);
    assign uncoded[s] = {point[0][2], upper_b[1], upper_c[1], point[0][1], top_d, upper_b[0], upper_c[0], point[0][0]};
  end

  // Output registers
  logic [15:0][METRIC_BITS-1:0] stage6_metric;
  logic [7:0][5:0]              stage6_difference;

  always_ff @(posedge stage_clk[6]) begin
    stage6_metric     <= stage_force[5] ? '0 : branch_metric;
    stage6_difference <= stage_force[5] ? '0 : pair_difference;
    bm_choice         <= uncoded;
  end

  for (genvar s = 0; s < 16; s++) begin : g_output
    assign bm_metric[5*s +: 5] = 5'(stage6_metric[s]);
  end

  assign bm_difference = stage6_difference;

endmodule
