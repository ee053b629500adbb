// Add-compare-select for one trellis state.
//
// The unit adds the branch metric of each of its eight branches to the path
// metric of the branch's predecessor, keeps the smaller of each pair and then
// the smallest of the four pair winners, all in the modulo order, with the
// lower index winning every tie. The winner's metric and trace-forward
// pointer load the unit's registers on the gated clock, which only runs on
// valid steps. Successors see the unit's own number in place of its pointer
// in the first valid step of a page.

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
  logic [6:0] candidate [8];

  for (genvar j = 0; j < 8; j++) begin : g_candidate
    assign candidate[j] = pred_metric[7*j +: 7] + {2'b00, branch_metric[5*j +: 5]};
  end

  // Pairwise compare
  logic [3:0] upper_wins;
  logic [6:0] pair_metric  [4];
  logic [5:0] pair_pointer [4];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign upper_wins[i]   = greater(candidate[2*i], candidate[2*i+1]);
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

  // Modulo bound and select checks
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

  a_pairs_near : assert property (@(posedge clk) valid |-> pairs_near);
  a_winners_near : assert property (@(posedge clk) valid |-> winners_near);
  a_select_one_hot : assert property (@(posedge clk) valid |-> select_one_hot);

endmodule
