// The speed grade's ACS unit against the released unit
`timescale 1ns/1ps

module acs_compare_case (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int RandomDraws = 1000000;
  localparam int ReportLimit = 8;

  // Units on a clock of their own
  logic        unit_clk;
  logic        rst_n;
  logic        valid;
  logic        page_start;
  logic [55:0] pred_metric;
  logic [47:0] pred_pointer;
  logic [39:0] branch_metric;
  logic [23:0] pair_difference;

  logic [6:0] metric;
  logic [5:0] pointer;
  logic [5:0] source_pointer;
  logic [2:0] decision;
  logic [6:0] released_metric;
  logic [5:0] released_pointer;
  logic [5:0] released_source_pointer;
  logic [2:0] released_decision;

  bvd_acs_unit u_unit (
    .clk             (unit_clk),
    .gated_clk       (unit_clk),
    .rst_n           (rst_n),
    .valid           (valid),
    .page_start      (page_start),
    .pred_metric     (pred_metric),
    .pred_pointer    (pred_pointer),
    .branch_metric   (branch_metric),
    .pair_difference (pair_difference),
    .metric          (metric),
    .pointer         (pointer),
    .source_pointer  (source_pointer),
    .decision        (decision)
  );

  bvd_acs_unit_released u_released (
    .clk            (unit_clk),
    .gated_clk      (unit_clk),
    .rst_n          (rst_n),
    .valid          (valid),
    .page_start     (page_start),
    .pred_metric    (pred_metric),
    .pred_pointer   (pred_pointer),
    .branch_metric  (branch_metric),
    .metric         (released_metric),
    .pointer        (released_pointer),
    .source_pointer (released_source_pointer),
    .decision       (released_decision)
  );

  // Inputs of a step
  logic [6:0] path_metric     [8];
  logic [4:0] branch          [8];
  logic [5:0] difference      [4];
  logic [5:0] pointer_in      [8];
  logic       difference_real;

  // Draws
  logic [31:0] random_state = 32'h2545f491;

  function automatic int draw(input int count);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(count));
  endfunction

  function automatic int draw_between(input int low, input int high);
    return low + draw(high - low + 1);
  endfunction

  // Branch metrics of the clip (0 to 15) in half the draws, all 5-bit values
  // in the others.
  function automatic logic [4:0] draw_branch();
    return 5'(draw(2) == 0 ? draw(16) : draw(32));
  endfunction

  // A pair with the given candidates, its branch metrics drawn
  task automatic place_pair(input int i, input int lower, input int upper);
    branch[2*i]        = draw_branch();
    branch[2*i+1]      = draw_branch();
    path_metric[2*i]   = 7'(lower - int'(branch[2*i]));
    path_metric[2*i+1] = 7'(upper - int'(branch[2*i+1]));
    difference[i]      = 6'(int'(branch[2*i+1]) - int'(branch[2*i]));
  endtask

  // A pair with difference D whose compare sees PM(2i+1) - PM(2i) + D =
  // offset. No two 5-bit branch metrics differ by -32, so that value gets
  // the metrics 31 and 0, the nearest.
  task automatic place_pair_difference(input int i, input int lower, input int offset, input int d);
    if (d == -32) begin
      branch[2*i]   = 5'd31;
      branch[2*i+1] = 5'd0;
    end else if (d >= 0) begin
      branch[2*i]   = 5'(draw(32 - d));
      branch[2*i+1] = 5'(int'(branch[2*i]) + d);
    end else begin
      branch[2*i+1] = 5'(draw(32 + d));
      branch[2*i]   = 5'(int'(branch[2*i+1]) - d);
    end
    path_metric[2*i]   = 7'(lower - int'(branch[2*i]));
    path_metric[2*i+1] = 7'(int'(path_metric[2*i]) + offset - d);
    difference[i]      = 6'(d);
  endtask

  // Released rule with the pair decided by the difference
  //
  // Where the difference is no difference of the two branch metrics, the
  // released unit cannot stand in, and this model of the rule does.
  function automatic logic greater(input logic [6:0] a, input logic [6:0] b);
    return 7'(b - a) >= 7'd64;
  endfunction

  function automatic void model(output logic [6:0] next_metric, output logic [5:0] next_pointer, output logic [2:0] next_decision);
    logic [6:0] candidate [8];
    logic [3:0] upper_wins;
    logic [6:0] pair_metric [4];
    logic [5:0] pair_pointer [4];
    logic [3:0] select;

    for (int j = 0; j < 8; j++) begin
      candidate[j] = path_metric[j] + 7'(branch[j]);
    end
    for (int i = 0; i < 4; i++) begin
      upper_wins[i]   = 7'(path_metric[2*i+1] - path_metric[2*i] + 7'(signed'(difference[i]))) >= 7'd64;
      pair_metric[i]  = upper_wins[i] ? candidate[2*i+1] : candidate[2*i];
      pair_pointer[i] = upper_wins[i] ? pointer_in[2*i+1] : pointer_in[2*i];
    end
    select[0] = !greater(pair_metric[0], pair_metric[1]) && !greater(pair_metric[0], pair_metric[2]) && !greater(pair_metric[0], pair_metric[3]);
    select[1] = greater(pair_metric[0], pair_metric[1]) && !greater(pair_metric[1], pair_metric[2]) && !greater(pair_metric[1], pair_metric[3]);
    select[2] = greater(pair_metric[0], pair_metric[2]) && greater(pair_metric[1], pair_metric[2]) && !greater(pair_metric[2], pair_metric[3]);
    select[3] = greater(pair_metric[0], pair_metric[3]) && greater(pair_metric[1], pair_metric[3]) && greater(pair_metric[2], pair_metric[3]);

    next_metric  = '0;
    next_pointer = '0;
    for (int i = 0; i < 4; i++) begin
      next_metric  |= {7{select[i]}} & pair_metric[i];
      next_pointer |= {6{select[i]}} & pair_pointer[i];
    end
    next_decision = {select[2] | select[3], select[1] | select[3], |(select & upper_wins)};
  endfunction

  // One step
  int steps;
  int mismatches;

  task automatic report(input string what, input string text);
    errors++;
    mismatches++;
    if (mismatches <= ReportLimit) begin
      $display("BENCH FAIL acs_compare: %s, step %0d: %s", what, steps, text);
      $display("  metrics %h, branch metrics %h, differences %h", pred_metric, branch_metric, pair_difference);
      $error("acs_compare: %s", text);
    end
  endtask

  task automatic step(input string what);
    logic [6:0] expected_metric;
    logic [5:0] expected_pointer;
    logic [2:0] expected_decision;
    logic [5:0] expected_source_pointer;

    for (int j = 0; j < 8; j++) begin
      pointer_in[j]           = 6'(draw(64));
      pred_metric[7*j +: 7]   = path_metric[j];
      branch_metric[5*j +: 5] = branch[j];
      pred_pointer[6*j +: 6]  = pointer_in[j];
    end
    for (int i = 0; i < 4; i++) begin
      pair_difference[6*i +: 6] = difference[i];
    end
    page_start = draw(8) == 0;

    // The assertions of both units hold the pair compare to the candidates,
    // so a step whose difference is no difference of its branch metrics runs
    // without valid.
    valid = difference_real;
    steps++;
    #1;

    if (difference_real) begin
      expected_decision = released_decision;
    end else begin
      model(expected_metric, expected_pointer, expected_decision);
    end
    if (decision !== expected_decision) begin
      report(what, $sformatf("decision %b, expected %b", decision, expected_decision));
    end

    unit_clk = 1'b1;
    #1;

    if (difference_real) begin
      expected_metric         = released_metric;
      expected_pointer        = released_pointer;
      expected_source_pointer = released_source_pointer;
    end else begin
      expected_source_pointer = page_start ? 6'd0 : expected_pointer;
    end
    if (metric !== expected_metric) begin
      report(what, $sformatf("metric %0d, expected %0d", metric, expected_metric));
    end
    if (pointer !== expected_pointer) begin
      report(what, $sformatf("pointer %0d, expected %0d", pointer, expected_pointer));
    end
    if (source_pointer !== expected_source_pointer) begin
      report(what, $sformatf("source_pointer %0d, expected %0d", source_pointer, expected_source_pointer));
    end

    unit_clk = 1'b0;
  endtask

  // Sweeps
  int base;
  int lowest;
  int other;
  int winner [4];
  int tied;
  int partner;

  initial begin
    done = 1'b0;
    errors = 0;
    mismatches = 0;
    steps = 0;
    unit_clk = 1'b0;
    rst_n = 1'b0;
    valid = 1'b0;
    page_start = 1'b0;
    pred_metric = '0;
    pred_pointer = '0;
    branch_metric = '0;
    pair_difference = '0;
    difference_real = 1'b1;

    if (!$test$plusargs("test=acs_compare")) begin
      done = 1'b1;
    end else begin
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      #1;

      // Every difference D against pair offsets of -45 to 45
      //
      // The pair under test wins the step, and its lower candidate sits at
      // 16 places around the modulo circle, so that the pair crosses the
      // wrap from both sides.
      for (int d = -32; d < 32; d++) begin
        for (int offset = -45; offset <= 45; offset++) begin
          for (int place = 0; place < 16; place++) begin
            for (int i = 0; i < 4; i++) begin
              base = 8 * place;
              lowest = base + (offset < 0 ? offset : 0);
              difference_real = d != -32;
              place_pair_difference(i, base, offset, d);
              for (int k = 0; k < 4; k++) begin
                if (k != i) begin
                  other = lowest + draw_between(47, 60);
                  place_pair(k, other, lowest + draw_between(47, 60));
                end
              end
              step("difference sweep");
            end
          end
        end
      end
      difference_real = 1'b1;

      // Winner differences of -60 to 60 between every two pairs
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          for (int offset = -60; offset <= 60; offset++) begin
            for (base = 0; base < 128; base++) begin
              winner[first]  = base;
              winner[second] = base + offset;
              for (int k = 0; k < 4; k++) begin
                if (k != first && k != second) begin
                  if (offset == 0) begin
                    winner[k] = base + draw_between(1, 60);
                  end else begin
                    winner[k] = (offset > 0 ? base + offset : base) + draw(61 - (offset > 0 ? offset : -offset));
                  end
                end
              end
              for (int k = 0; k < 4; k++) begin
                if (draw(2) == 0) begin
                  place_pair(k, winner[k], winner[k] + draw(46));
                end else begin
                  place_pair(k, winner[k] + draw(46), winner[k]);
                end
              end
              step("winner sweep");
            end
          end
        end
      end

      // Ties of two, three and four pair winners at the lowest metric, each
      // pair's candidates equal or apart
      for (int tie_set = 3; tie_set < 16; tie_set++) begin
        if ((tie_set & (tie_set - 1)) != 0) begin
          for (base = 0; base < 128; base++) begin
            for (int pair_tie = 0; pair_tie < 2; pair_tie++) begin
              for (int k = 0; k < 4; k++) begin
                tied = (tie_set >> k) & 1;
                winner[k] = tied != 0 ? base : base + draw_between(1, 60);
                if (pair_tie != 0) begin
                  place_pair(k, winner[k], winner[k]);
                end else if (draw(2) == 0) begin
                  place_pair(k, winner[k], winner[k] + draw_between(1, 45));
                end else begin
                  place_pair(k, winner[k] + draw_between(1, 45), winner[k]);
                end
              end
              step("winner ties");
            end
          end
        end
      end

      // Random steps within the modulo bound: all eight candidates within
      // 60 of each other, and the two of a pair within 45
      for (int n = 0; n < RandomDraws; n++) begin
        base = draw(128);
        for (int i = 0; i < 4; i++) begin
          winner[i] = draw(61);
          partner = winner[i] + draw_between(-45, 45);
          while (partner < 0 || partner > 60) begin
            partner = winner[i] + draw_between(-45, 45);
          end
          place_pair(i, base + winner[i], base + partner);
        end
        step("random");
      end

      $display("acs_compare: %0d steps, %0d mismatches", steps, mismatches);
      if (mismatches > ReportLimit) begin
        $display("BENCH FAIL acs_compare: %0d mismatches in all", mismatches);
      end
      done = 1'b1;
    end
  end

endmodule
