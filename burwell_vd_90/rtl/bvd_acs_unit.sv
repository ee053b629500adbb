// Add-compare-select for one trellis state.
//
// Each pair of branches is decided from the predecessor metrics and the
// branch-metric difference of the pair, which the branch metric unit forms a
// cycle early, so the pair compare runs beside the candidate adders instead
// of after them. The four pair winners are then compared all-pairs in the
// modulo order, with the lower index winning every tie, and the winner's
// metric and trace-forward pointer load the unit's registers on the gated
// clock. Successors see the unit's own number in place of its pointer in the
// first valid step of a page.

module bvd_acs_unit #(
  parameter logic [5:0] STATE = 6'd0
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        page_start,
  input  logic [55:0] pred_metric,
  input  logic [47:0] pred_pointer,
  input  logic [39:0] branch_metric,
  input  logic [23:0] pair_difference,
  output logic [6:0]  metric,
  output logic [5:0]  pointer,
  output logic [5:0]  source_pointer,
  output logic [2:0]  decision
);

  // Modulo order by the sign of b - a. A difference of exactly 64 would count
  // as greater both ways, but the candidates of a state never differ by more
  // than 60, which the assertions below check.
  function automatic logic greater(input logic [6:0] a, input logic [6:0] b);
    return 7'(b - a) >= 7'd64;
  endfunction

  // Candidates
  //
  // Seven-bit adders with the carries of a parallel prefix, so that every
  // candidate is ready before the pair select that it feeds. The prefix
  // levels are kept for the reason given at the pair compare.
  logic [6:0] candidate [8];

  for (genvar j = 0; j < 8; j++) begin : g_candidate
    logic [6:0] addend;
    logic [5:0] generate_bit;
    logic [6:0] propagate_bit;
    logic [6:0] carry;

    assign addend        = {2'b00, branch_metric[5*j +: 5]};
    assign generate_bit  = pred_metric[7*j +: 6] & addend[5:0];
    assign propagate_bit = pred_metric[7*j +: 7] ^ addend;

    // Prefix level 1
    (* keep *) logic generate_10;
    (* keep *) logic generate_32;
    (* keep *) logic propagate_32;
    (* keep *) logic generate_54;
    (* keep *) logic propagate_54;

    assign generate_10  = generate_bit[1] | (propagate_bit[1] & generate_bit[0]);
    assign generate_32  = generate_bit[3] | (propagate_bit[3] & generate_bit[2]);
    assign propagate_32 = propagate_bit[3] & propagate_bit[2];
    assign generate_54  = generate_bit[5] | (propagate_bit[5] & generate_bit[4]);
    assign propagate_54 = propagate_bit[5] & propagate_bit[4];

    // Prefix level 2
    (* keep *) logic generate_20;
    (* keep *) logic generate_30;

    assign generate_20 = generate_bit[2] | (propagate_bit[2] & generate_10);
    assign generate_30 = generate_32 | (propagate_32 & generate_10);

    // Prefix level 3
    (* keep *) logic generate_40;
    (* keep *) logic generate_50;

    assign generate_40 = generate_bit[4] | (propagate_bit[4] & generate_30);
    assign generate_50 = generate_54 | (propagate_54 & generate_30);

    assign carry = {generate_50, generate_40, generate_30, generate_20, generate_10, generate_bit[0], 1'b0};
    assign candidate[j] = propagate_bit ^ carry;
  end

  // Pair compare
  //
  // The upper branch wins when PM(2i+1) - PM(2i) + D(i) is negative modulo
  // 128. A row of full adders reduces the upper metric, the inverted lower
  // metric and the sign-extended difference to a sum and a carry word, the
  // missing 1 of the negation enters as bit 0 of the carry word, and a
  // prefix carry into bit 6 gives the sign. Synthesis rebuilds adders that
  // are written out in gates, and without the keep attributes it turned this
  // compare into a ripple of full-adder carries.
  (* keep *) logic [3:0] upper_wins;

  for (genvar i = 0; i < 4; i++) begin : g_pair_compare
    logic [6:0] upper;
    logic [6:0] lower_inverted;
    logic [6:0] difference;
    (* keep *) logic [6:0] save_sum;
    (* keep *) logic [5:0] save_carry;

    assign upper          = pred_metric[7*(2*i+1) +: 7];
    assign lower_inverted = ~pred_metric[7*(2*i) +: 7];
    assign difference     = {pair_difference[6*i+5], pair_difference[6*i +: 6]};

    // Carry-save row
    assign save_sum   = upper ^ lower_inverted ^ difference;
    assign save_carry = (upper[5:0] & lower_inverted[5:0])
                      | (upper[5:0] & difference[5:0])
                      | (lower_inverted[5:0] & difference[5:0]);

    // Generate and propagate of save_sum + {save_carry[5:0], 1}
    //
    // Bit 0 adds the 1 of the negation, so it generates exactly where
    // save_sum[0] is set and never propagates.
    (* keep *) logic [5:1] generate_bit;
    (* keep *) logic [5:1] propagate_bit;

    assign generate_bit  = save_sum[5:1] & save_carry[4:0];
    assign propagate_bit = save_sum[5:1] ^ save_carry[4:0];

    // Prefix level 1
    (* keep *) logic generate_10;
    (* keep *) logic generate_32;
    (* keep *) logic propagate_32;
    (* keep *) logic generate_54;
    (* keep *) logic propagate_54;

    assign generate_10  = generate_bit[1] | (propagate_bit[1] & save_sum[0]);
    assign generate_32  = generate_bit[3] | (propagate_bit[3] & generate_bit[2]);
    assign propagate_32 = propagate_bit[3] & propagate_bit[2];
    assign generate_54  = generate_bit[5] | (propagate_bit[5] & generate_bit[4]);
    assign propagate_54 = propagate_bit[5] & propagate_bit[4];

    // Prefix level 2
    (* keep *) logic generate_30;

    assign generate_30 = generate_32 | (propagate_32 & generate_10);

    // Prefix level 3
    (* keep *) logic generate_50;

    assign generate_50 = generate_54 | (propagate_54 & generate_30);

    // Sign
    assign upper_wins[i] = save_sum[6] ^ save_carry[5] ^ generate_50;
  end

  // Pair select
  logic [6:0] pair_metric  [4];
  logic [5:0] pair_pointer [4];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_metric[i]  = upper_wins[i] ? candidate[2*i+1] : candidate[2*i];
    assign pair_pointer[i] = upper_wins[i] ? pred_pointer[6*(2*i+1) +: 6] : pred_pointer[6*(2*i) +: 6];
  end

  // All-pairs compare
  logic g01;
  logic g02;
  logic g03;
  logic g12;
  logic g13;
  logic g23;

  assign g01 = greater(pair_metric[0], pair_metric[1]);
  assign g02 = greater(pair_metric[0], pair_metric[2]);
  assign g03 = greater(pair_metric[0], pair_metric[3]);
  assign g12 = greater(pair_metric[1], pair_metric[2]);
  assign g13 = greater(pair_metric[1], pair_metric[3]);
  assign g23 = greater(pair_metric[2], pair_metric[3]);

  // One-hot select
  logic [3:0] select;

  assign select[0] = !g01 && !g02 && !g03;
  assign select[1] = g01 && !g12 && !g13;
  assign select[2] = g02 && g12 && !g23;
  assign select[3] = g03 && g13 && g23;

  logic [6:0] next_metric;
  logic [5:0] next_pointer;

  always_comb begin
    next_metric  = '0;
    next_pointer = '0;
    for (int i = 0; i < 4; i++) begin
      next_metric  |= {7{select[i]}} & pair_metric[i];
      next_pointer |= {6{select[i]}} & pair_pointer[i];
    end
  end

  assign decision[2] = select[2] | select[3];
  assign decision[1] = select[1] | select[3];
  assign decision[0] = |(select & upper_wins);

  // State registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric  <= '0;
      pointer <= '0;
    end else begin
      metric  <= next_metric;
      pointer <= next_pointer;
    end
  end

  assign source_pointer = page_start ? STATE : pointer;

  // Modulo bound, pair compare and select checks
  //
  // The free-running clock serves these checks alone, and valid picks out
  // the steps that the gated clock takes.
  function automatic logic near(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] difference;
    difference = a - b;
    return difference < 7'd61 || difference > 7'd67;
  endfunction

  logic pairs_near;
  logic winners_near;
  logic select_one_hot;
  logic [3:0] candidate_upper_wins;

  assign pairs_near = near(candidate[0], candidate[1])
                   && near(candidate[2], candidate[3])
                   && near(candidate[4], candidate[5])
                   && near(candidate[6], candidate[7]);

  assign winners_near = near(pair_metric[0], pair_metric[1])
                     && near(pair_metric[0], pair_metric[2])
                     && near(pair_metric[0], pair_metric[3])
                     && near(pair_metric[1], pair_metric[2])
                     && near(pair_metric[1], pair_metric[3])
                     && near(pair_metric[2], pair_metric[3]);

  assign select_one_hot = (select != 4'b0000) && ((select & (select - 4'd1)) == 4'b0000);

  for (genvar i = 0; i < 4; i++) begin : g_candidate_compare
    assign candidate_upper_wins[i] = greater(candidate[2*i], candidate[2*i+1]);
  end

  a_pairs_near : assert property (@(posedge clk) valid |-> pairs_near);
  a_winners_near : assert property (@(posedge clk) valid |-> winners_near);
  a_select_one_hot : assert property (@(posedge clk) valid |-> select_one_hot);
  a_upper_wins : assert property (@(posedge clk) valid |-> upper_wins == candidate_upper_wins);

endmodule
