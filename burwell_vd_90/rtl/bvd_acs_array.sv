// Add-compare-select array, one unit per trellis state.
//
// Every unit takes the metrics and pointers of its eight predecessors, wired
// from the encoder's observer form, the branch metrics of subsets 2j + n5 and
// the four branch-metric differences of its pairs for n5.
// Metrics and pointers sit behind one clock gate per butterfly group and hold
// on bubbles. The page flag on the free-running clock tells the units when a
// valid step is the first of its page, so that pointers restart there.

module bvd_acs_array #(
  parameter int ACS_UNITS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bm_valid,
  input  logic [7:0]   bm_slot,
  input  logic [79:0]  bm_metric,
  input  logic [47:0]  bm_difference,
  output logic         acs_valid,
  output logic [7:0]   acs_slot,
  output logic [191:0] acs_decision,
  output logic [447:0] acs_metric,
  output logic [383:0] acs_pointer
);

  // Predecessor of a state on input j = 4 x3 + 2 x2 + x1
  function automatic logic [5:0] predecessor(input logic [5:0] state, input logic [2:0] branch);
    logic [5:0] previous;
    previous[0] = state[5];
    previous[5] = state[4] ^ branch[2];
    previous[4] = state[3] ^ branch[1];
    previous[3] = state[2] ^ branch[2];
    previous[2] = state[1] ^ branch[1] ^ branch[0];
    previous[1] = state[0] ^ state[5] ^ branch[0];
    return previous;
  endfunction

  // Butterfly group of a state
  function automatic logic [2:0] group_of(input logic [5:0] state);
    return {state[5], state[4] ^ state[2], state[3] ^ state[1] ^ state[0] ^ state[5]};
  endfunction

  // Page flag
  // Each butterfly group has its own copy of the flag, because a single
  // register would drive the pointer select of all 64 units across the
  // array. The copies load the same value.
  logic [7:0] page_open;
  logic [7:0] page_start;

  for (genvar g = 0; g < 8; g++) begin : g_page
    assign page_start[g] = (bm_slot[5:0] == 6'd0) || page_open[g];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        page_open[g] <= 1'b1;
      end else begin
        page_open[g] <= page_start[g] && !bm_valid;
      end
    end
  end

  // Group clock gates
  logic [7:0] gated_clk;

  for (genvar g = 0; g < 8; g++) begin : g_group
    bvd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bm_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[g])
    );
  end

  // Units
  logic [6:0] metric         [ACS_UNITS];
  logic [5:0] pointer        [ACS_UNITS];
  logic [5:0] source_pointer [ACS_UNITS];
  logic [2:0] decision       [ACS_UNITS];

  for (genvar n = 0; n < ACS_UNITS; n++) begin : g_state
    localparam logic [5:0] STATE = 6'(n);
    localparam logic [2:0] GROUP = group_of(STATE);

    logic [55:0] pred_metric;
    logic [47:0] pred_pointer;
    logic [39:0] branch_metric;
    logic [23:0] pair_difference;

    for (genvar j = 0; j < 8; j++) begin : g_branch
      localparam logic [5:0] PRED = predecessor(STATE, 3'(j));
      localparam int SUBSET = 2 * j + int'(STATE[5]);

      assign pred_metric[7*j +: 7]   = metric[PRED];
      assign pred_pointer[6*j +: 6]  = source_pointer[PRED];
      assign branch_metric[5*j +: 5] = bm_metric[5*SUBSET +: 5];
    end

    assign pair_difference = bm_difference[24*int'(STATE[5]) +: 24];

    bvd_acs_unit #(
      .STATE (STATE)
    ) u_unit (
      .clk             (clk),
      .gated_clk       (gated_clk[GROUP]),
      .rst_n           (rst_n),
      .valid           (bm_valid),
      .page_start      (page_start[GROUP]),
      .pred_metric     (pred_metric),
      .pred_pointer    (pred_pointer),
      .branch_metric   (branch_metric),
      .pair_difference (pair_difference),
      .metric          (metric[n]),
      .pointer         (pointer[n]),
      .source_pointer  (source_pointer[n]),
      .decision        (decision[n])
    );

    assign acs_metric[7*n +: 7]  = metric[n];
    assign acs_pointer[6*n +: 6] = page_open[GROUP] ? STATE : pointer[n];
  end

  // Decisions and tag
  logic [191:0] next_decision;

  always_comb begin
    for (int n = 0; n < ACS_UNITS; n++) begin
      next_decision[3*n +: 3] = decision[n];
    end
  end

  // The decision register runs on the free clock, so a bubble writes the
  // compare results of the held metrics, which the traceback ignores.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid    <= 1'b0;
      acs_slot     <= '0;
      acs_decision <= '0;
    end else begin
      acs_valid    <= bm_valid;
      acs_slot     <= bm_slot;
      acs_decision <= next_decision;
    end
  end

endmodule
