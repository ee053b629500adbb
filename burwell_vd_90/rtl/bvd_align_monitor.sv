// Minimum path metric, decode start state and metric growth.
//
// A six-level tree over the 64 path metrics in five register stages finds the
// smallest metric in the modulo order and carries its state's effective
// pointer, which becomes the traceback start state at each page end. The
// first stage takes one level next to the array's long wires, the middle
// three one level each, and the last two. The growth of the minimum over
// valid steps is summed over a window of 2^(k+4) valid steps, and each
// window's sum and threshold flag are held for the ring, with a toggle that
// tells the ring of a new result.

module bvd_align_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acs_valid,
  input  logic [7:0]   acs_slot,
  input  logic [447:0] acs_metric,
  input  logic [383:0] acs_pointer,
  input  logic [3:0]   cfg_window,
  input  logic [23:0]  cfg_threshold,
  input  logic         cfg_load,
  output logic         start_valid,
  output logic [5:0]   start_state,
  output logic [1:0]   start_page,
  output logic [23:0]  status_growth,
  output logic         status_flag,
  output logic         status_toggle
);

  // Tree node of metric and pointer, the lower state number on the left. The
  // sign of the difference orders the metrics, since they span at most 45.
  function automatic logic [12:0] lesser(input logic [12:0] left, input logic [12:0] right);
    return (7'(right[12:6] - left[12:6]) >= 7'd64) ? right : left;
  endfunction

  // a > b by a prefix tree of (greater, equal) pairs
  function automatic logic greater(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] above;
    logic [31:0] same;

    above = '0;
    same  = '1;
    for (int i = 0; i < 24; i++) begin
      above[i] = a[i] & ~b[i];
      same[i]  = ~(a[i] ^ b[i]);
    end
    for (int span = 1; span < 32; span *= 2) begin
      for (int i = 0; i < 32; i += 2 * span) begin
        above[i] = above[i + span] | (same[i + span] & above[i]);
        same[i]  = same[i + span] & same[i];
      end
    end
    return above[0];
  endfunction

  // Tree level 1
  logic [12:0] leaf    [64];
  logic [12:0] level_1 [32];
  logic [12:0] stage_1 [32];

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      leaf[n] = {acs_metric[7*n +: 7], acs_pointer[6*n +: 6]};
    end
    for (int n = 0; n < 32; n++) begin
      level_1[n] = lesser(leaf[2*n], leaf[2*n+1]);
    end
  end

  always_ff @(posedge clk) begin
    stage_1 <= level_1;
  end

  // Tree level 2
  logic [12:0] level_2 [16];
  logic [12:0] stage_2 [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      level_2[n] = lesser(stage_1[2*n], stage_1[2*n+1]);
    end
  end

  always_ff @(posedge clk) begin
    stage_2 <= level_2;
  end

  // Tree level 3
  logic [12:0] level_3 [8];
  logic [12:0] stage_3 [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      level_3[n] = lesser(stage_2[2*n], stage_2[2*n+1]);
    end
  end

  always_ff @(posedge clk) begin
    stage_3 <= level_3;
  end

  // Tree level 4
  logic [12:0] level_4 [4];
  logic [12:0] stage_4 [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      level_4[n] = lesser(stage_3[2*n], stage_3[2*n+1]);
    end
  end

  always_ff @(posedge clk) begin
    stage_4 <= level_4;
  end

  // Tree levels 5 and 6
  logic [12:0] level_6;
  logic [6:0]  minimum;

  assign level_6 = lesser(lesser(stage_4[0], stage_4[1]), lesser(stage_4[2], stage_4[3]));

  always_ff @(posedge clk) begin
    minimum     <= level_6[12:6];
    start_state <= level_6[5:0];
  end

  // Tag through the tree
  logic [4:0] tree_valid;
  logic [3:0] page_end;
  logic [1:0] page [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid  <= '0;
      page_end    <= '0;
      page        <= '{default: '0};
      start_valid <= 1'b0;
      start_page  <= '0;
    end else begin
      tree_valid  <= {tree_valid[3:0], acs_valid};
      page_end    <= {page_end[2:0], acs_slot[5:0] == 6'd63};
      page[0]     <= acs_slot[7:6];
      page[1]     <= page[0];
      page[2]     <= page[1];
      page[3]     <= page[2];
      start_valid <= page_end[3];
      start_page  <= page[3];
    end
  end

  // Window count
  // The count runs three cycles after acs_valid, twelve after the step's
  // input edge, so that a configuration load meets the same step and the
  // toggle flips on the same edge as in the 80 MHz revisions. The sum gets
  // the step's growth three cycles later, so the held result changes two
  // cycles after the toggle, long before the ring takes it.
  localparam int SUM_LAG = 3;

  logic        step_valid;
  logic        count_clk;
  logic [18:0] count;
  logic [18:0] last_count;
  logic        window_end;

  assign step_valid = tree_valid[5 - SUM_LAG];
  assign last_count = 19'((20'd1 << (5'd4 + 5'(cfg_window))) - 20'd1);
  assign window_end = step_valid && !cfg_load && count == last_count;

  bvd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (step_valid || cfg_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (cfg_load || window_end) begin
      count <= '0;
    end else begin
      count <= count + 19'd1;
    end
  end

  // Status toggle
  logic result_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_written <= 1'b0;
      status_toggle  <= 1'b0;
    end else begin
      result_written <= window_end;
      status_toggle  <= status_toggle ^ result_written;
    end
  end

  // Window events on their way to the sum
  logic [SUM_LAG-1:0] restart;
  logic [SUM_LAG-1:0] result_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart    <= '0;
      result_due <= '0;
    end else begin
      restart    <= {restart[SUM_LAG-2:0], cfg_load || window_end};
      result_due <= {result_due[SUM_LAG-2:0], window_end};
    end
  end

  // A load in the cycles after a window end must not change that window's
  // flag, so the threshold is held from the end.
  logic        threshold_clk;
  logic [23:0] window_threshold;

  bvd_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (window_end),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    window_threshold <= cfg_threshold;
  end

  // Growth per valid step
  logic [6:0] last_minimum;
  logic [6:0] growth;
  logic       growth_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_minimum <= '0;
      growth_valid <= 1'b0;
    end else begin
      if (tree_valid[4]) begin
        last_minimum <= minimum;
      end
      growth_valid <= tree_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    growth <= minimum - last_minimum;
  end

  // Window sum
  logic        sum_clk;
  logic [22:0] sum;
  logic [22:0] total;

  assign total = sum + {16'd0, growth};

  bvd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (growth_valid || restart[SUM_LAG-1]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (restart[SUM_LAG-1]) begin
      sum <= '0;
    end else begin
      sum <= total;
    end
  end

  // Window result
  logic        result_clk;
  logic [22:0] window_growth;

  bvd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_due[SUM_LAG-1]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_growth <= '0;
      status_flag   <= 1'b0;
    end else begin
      window_growth <= total;
      status_flag   <= greater({1'b0, total}, window_threshold);
    end
  end

  assign status_growth = {1'b0, window_growth};

endmodule
