// Branch metric differences and erased steps at a standalone branch metric unit
`timescale 1ns/1ps

module difference_case (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int RandomSteps = 3000;
  localparam int MaxSteps = 8192;
  localparam int MaxCycles = 4 * MaxSteps;
  localparam int MaxCandidates = 400000;
  localparam int OutputDelay = 6;
  localparam int ForceDelay = 4;
  localparam int Shift = 6;
  localparam int Clip = 15;
  localparam int MinimumCount = 20;
  localparam int ReportLimit = 20;

  // Unit under test
  logic         rst_n;
  logic         sm_valid;
  logic         sm_erase;
  logic         erase_enable;
  logic [7:0]   sm_slot;
  logic [207:0] sm_metric;
  logic [15:0]  sm_choice;
  logic         bm_valid;
  logic [7:0]   bm_slot;
  logic [79:0]  bm_metric;
  logic [127:0] bm_choice;
  logic [47:0]  bm_difference;

  bvd_branch_metric u_branch_metric (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sm_valid      (sm_valid),
    .sm_erase      (sm_erase),
    .erase_enable  (erase_enable),
    .sm_slot       (sm_slot),
    .sm_metric     (sm_metric),
    .sm_choice     (sm_choice),
    .bm_valid      (bm_valid),
    .bm_slot       (bm_slot),
    .bm_metric     (bm_metric),
    .bm_choice     (bm_choice),
    .bm_difference (bm_difference)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("BENCH FAIL differences: %s", message);
      $error("differences: %s", message);
    end
  endtask

  // Reference branch metrics
  // From the specification, "4D subset metrics" and "Branch metrics": subset
  // S with bits x0 to x3 has the points with cosets a, a + 2b + R1,
  // a + 2e + R2 and a + 2b + 2e + R3 (mod 4), R1 = x2, R2 = x1 and
  // R3 = (x2 + x1 + 2 x3 + x0) mod 4. Its metric is the smallest sum of the
  // four coset metrics, and BM(S) = min(15, (M(S) - min M) >> 6). The
  // unscaled excess is kept to tell a metric of 15 from a clipped one.
  typedef int excess_t [16];

  function automatic excess_t reference_excess(logic [207:0] metric);
    excess_t excess;
    int subset_metric [16];
    int smallest;

    smallest = 1 << 30;
    for (int s = 0; s < 16; s++) begin
      int r1;
      int r2;
      int r3;

      r1 = (s >> 2) & 1;
      r2 = (s >> 1) & 1;
      r3 = (((s >> 2) & 1) + ((s >> 1) & 1) + 2 * ((s >> 3) & 1) + (s & 1)) % 4;
      subset_metric[s] = 1 << 30;
      for (int q = 0; q < 16; q++) begin
        int a;
        int b;
        int e;
        int coset [4];
        int sum;

        a = q & 3;
        b = (q >> 2) & 1;
        e = (q >> 3) & 1;
        coset[0] = a;
        coset[1] = (a + 2 * b + r1) % 4;
        coset[2] = (a + 2 * e + r2) % 4;
        coset[3] = (a + 2 * b + 2 * e + r3) % 4;
        sum = 0;
        for (int k = 0; k < 4; k++)
          sum += int'(metric[13 * (4 * k + coset[k]) +: 13]);
        if (sum < subset_metric[s])
          subset_metric[s] = sum;
      end
      if (subset_metric[s] < smallest)
        smallest = subset_metric[s];
    end
    foreach (excess[s])
      excess[s] = subset_metric[s] - smallest;
    return excess;
  endfunction

  function automatic int clipped(int excess);
    return (excess >> Shift) > Clip ? Clip : excess >> Shift;
  endfunction

  // D(i, n5) = BM(4i + 2 + n5) - BM(4i + n5), at 4 n5 + i
  function automatic int difference_of(logic [79:0] metric, int pair);
    int i;
    int n5;

    i = pair % 4;
    n5 = pair / 4;
    return int'(metric[5 * (4 * i + 2 + n5) +: 5]) - int'(metric[5 * (4 * i + n5) +: 5]);
  endfunction

  // Steps
  // Coset metrics are drawn with a spread that varies from step to step, so
  // that branch metrics run from 0 to well past the clip. A draw joins the
  // steps when it brings a pair difference or a clip class that the steps do
  // not have yet, and random draws follow.
  logic [207:0] step_metric [MaxSteps];
  logic [15:0]  step_choice [MaxSteps];
  bit           step_erase [MaxSteps];
  int           step_twin [MaxSteps];
  int           step_count;

  bit difference_seen [8][-Clip:Clip];
  int at_clip_count;
  int above_clip_count;

  function automatic logic [207:0] draw_metric();
    logic [207:0] metric;
    int spread;

    spread = 1 << $urandom_range(5, 10);
    for (int c = 0; c < 16; c++)
      metric[13 * c +: 13] = 13'($urandom_range(0, spread));
    if ($urandom_range(0, 7) == 0)
      metric[13 * $urandom_range(0, 15) +: 13] = 13'($urandom_range(4096, 8191));
    return metric;
  endfunction

  function automatic bit adds_coverage(logic [207:0] metric);
    excess_t excess;
    logic [79:0] bm;
    bit adds;

    excess = reference_excess(metric);
    for (int s = 0; s < 16; s++)
      bm[5 * s +: 5] = 5'(clipped(excess[s]));
    adds = 0;
    for (int pair = 0; pair < 8; pair++)
      adds |= !difference_seen[pair][difference_of(bm, pair)];
    for (int s = 0; s < 16; s++) begin
      adds |= (excess[s] >> Shift) == Clip && at_clip_count < MinimumCount;
      adds |= (excess[s] >> Shift) > Clip && above_clip_count < MinimumCount;
    end
    if (adds) begin
      for (int pair = 0; pair < 8; pair++)
        difference_seen[pair][difference_of(bm, pair)] = 1;
      for (int s = 0; s < 16; s++) begin
        at_clip_count += int'((excess[s] >> Shift) == Clip);
        above_clip_count += int'((excess[s] >> Shift) > Clip);
      end
    end
    return adds;
  endfunction

  function automatic bit coverage_complete();
    foreach (difference_seen[pair, d])
      if (!difference_seen[pair][d])
        return 0;
    return at_clip_count >= MinimumCount && above_clip_count >= MinimumCount;
  endfunction

  // Every erased step has a twin, the same metrics and choices without the
  // mark, which is driven after all the other steps.
  task automatic add_step(logic [207:0] metric);
    if (step_count >= MaxSteps / 2) begin
      fail("more steps than the case holds");
      return;
    end
    step_metric[step_count] = metric;
    step_choice[step_count] = 16'($urandom);
    step_erase[step_count] = $urandom_range(0, 2) == 0;
    step_twin[step_count] = -1;
    step_count++;
  endtask

  task automatic build_steps();
    int candidates;
    int first;

    step_count = 0;
    candidates = 0;
    while (!coverage_complete() && candidates < MaxCandidates) begin
      logic [207:0] metric;

      metric = draw_metric();
      candidates++;
      if (adds_coverage(metric))
        add_step(metric);
    end
    if (!coverage_complete())
      fail($sformatf("no steps with every difference and clip class after %0d draws", candidates));
    $display("differences: %0d steps from %0d draws cover every D and the clip", step_count, candidates);
    repeat (RandomSteps)
      add_step(draw_metric());

    first = step_count;
    for (int n = 0; n < first; n++) begin
      if (step_erase[n]) begin
        step_metric[step_count] = step_metric[n];
        step_choice[step_count] = step_choice[n];
        step_erase[step_count] = 0;
        step_twin[step_count] = n;
        step_twin[n] = step_count;
        step_count++;
      end
    end
  endtask

  // Stimulus and checks
  // Inputs change at the falling edge. A step driven at falling edge j is
  // loaded by stage 1 on the next rising edge, E, and leaves on edge E + 5.
  // It is forced when its mark is set and erase_enable is set as held after
  // edge E + 3, that is as driven at falling edge j + 4, which is edge t + 6
  // of a step that enters the decoder on edge t. The outputs are read at
  // each falling edge before the inputs change.
  int           cycle_step [MaxCycles];
  bit           cycle_enable [MaxCycles];
  logic [79:0]  out_metric [MaxSteps];
  logic [47:0]  out_difference [MaxSteps];
  logic [127:0] out_choice [MaxSteps];
  bit           out_forced [MaxSteps];
  bit           out_seen [MaxSteps];
  int           cycle;
  int           forced_count;
  int           kept_count;
  int           late_differs_count;
  int           early_differs_count;

  task automatic check_outputs();
    int sent;
    int step;
    excess_t excess;
    bit forced;

    sent = cycle - OutputDelay;
    step = sent < 0 ? -1 : cycle_step[sent];
    if (step < 0) begin
      if (bm_valid !== 1'b0)
        fail($sformatf("bm_valid set %0d cycles after a bubble", OutputDelay));
      return;
    end
    if (bm_valid !== 1'b1) begin
      fail($sformatf("bm_valid not set %0d cycles after step %0d", OutputDelay, step));
      return;
    end
    forced = step_erase[step] && cycle_enable[sent + ForceDelay];
    if (bm_slot !== 8'(sent))
      fail($sformatf("step %0d: slot %0d, expected %0d", step, bm_slot, 8'(sent)));

    // Differences of the same slot's metrics
    if ($isunknown(bm_difference) || $isunknown(bm_metric)) begin
      fail($sformatf("step %0d: unknown metric or difference", step));
      return;
    end
    for (int pair = 0; pair < 8; pair++) begin
      if (int'(signed'(bm_difference[6 * pair +: 6])) != difference_of(bm_metric, pair))
        fail($sformatf("step %0d: D(%0d, %0d) = %0d, metrics give %0d", step, pair % 4, pair / 4,
                       int'(signed'(bm_difference[6 * pair +: 6])), difference_of(bm_metric, pair)));
    end

    // Metrics against the reference, zero on a forced step
    excess = reference_excess(step_metric[step]);
    for (int s = 0; s < 16; s++) begin
      int expected;

      expected = forced ? 0 : clipped(excess[s]);
      if (bm_metric[5 * s +: 5] !== 5'(expected))
        fail($sformatf("step %0d: BM(%0d) = %0d, expected %0d%s", step, s, bm_metric[5 * s +: 5], expected,
                       forced ? " (forced)" : ""));
    end
    if (forced && bm_difference !== '0)
      fail($sformatf("step %0d: differences not zero on a forced step", step));

    // Erase_enable around the edge that takes it
    if (step_erase[step]) begin
      forced_count += int'(forced);
      kept_count += int'(!forced);
      late_differs_count += int'(cycle_enable[sent + ForceDelay] != cycle_enable[sent + ForceDelay + 1]);
      early_differs_count += int'(cycle_enable[sent + ForceDelay] != cycle_enable[sent + ForceDelay - 1]);
    end

    out_metric[step] = bm_metric;
    out_difference[step] = bm_difference;
    out_choice[step] = bm_choice;
    out_forced[step] = forced;
    out_seen[step] = 1;
  endtask

  // One falling edge: read the outputs, then drive a step or a bubble
  task automatic next_cycle(int step);
    @(negedge clk);
    check_outputs();
    cycle_step[cycle] = step;
    cycle_enable[cycle] = $urandom_range(0, 1);
    erase_enable = cycle_enable[cycle];
    sm_slot = 8'(cycle);
    if (step < 0) begin
      sm_valid = 1'b0;
      sm_erase = $urandom_range(0, 1);
      sm_metric = draw_metric();
      sm_choice = 16'($urandom);
    end else begin
      sm_valid = 1'b1;
      sm_erase = step_erase[step];
      sm_metric = step_metric[step];
      sm_choice = step_choice[step];
    end
    cycle++;
  endtask

  task automatic drive();
    int order [$];
    int next;

    // Erased steps go in random order with the others, and twins after them.
    for (int n = 0; n < step_count; n++)
      if (step_twin[n] < 0 || step_erase[n])
        order.push_back(n);
    order.shuffle();
    for (int n = 0; n < step_count; n++)
      if (step_twin[n] >= 0 && !step_erase[n])
        order.push_back(n);

    next = 0;
    while (next < order.size()) begin
      if (cycle >= MaxCycles - OutputDelay - 1) begin
        fail("more cycles than the case holds");
        return;
      end
      if ($urandom_range(0, 3) == 0) begin
        next_cycle(-1);
      end else begin
        next_cycle(order[next]);
        next++;
      end
    end

    // Bubbles until the last step has left
    repeat (OutputDelay + 1)
      next_cycle(-1);
  endtask

  // Erased steps against their twins
  task automatic compare_twins();
    int compared;

    compared = 0;
    for (int n = 0; n < step_count; n++) begin
      int twin;

      if (!step_erase[n])
        continue;
      twin = step_twin[n];
      if (!out_seen[n] || !out_seen[twin]) begin
        fail($sformatf("step %0d or its twin %0d never left the unit", n, twin));
        continue;
      end
      compared++;
      if (out_choice[n] !== out_choice[twin])
        fail($sformatf("step %0d: choices differ from its twin", n));
      if (out_forced[n]) begin
        if (out_metric[n] !== '0 || out_difference[n] !== '0)
          fail($sformatf("step %0d: forced, but metrics or differences not zero", n));
      end else if (out_metric[n] !== out_metric[twin] || out_difference[n] !== out_difference[twin]) begin
        fail($sformatf("step %0d: erased with erase_enable low, but differs from its twin", n));
      end
    end
    $display("differences: %0d erased steps against their twins, %0d forced, %0d kept", compared, forced_count, kept_count);
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    sm_valid = 1'b0;
    sm_erase = 1'b0;
    erase_enable = 1'b0;
    sm_slot = '0;
    sm_metric = '0;
    sm_choice = '0;
    done = 1'b0;
    if (!$test$plusargs("test=differences")) begin
      done = 1'b1;
    end else begin
      foreach (cycle_step[c])
        cycle_step[c] = -1;
      cycle = 0;
      build_steps();
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      drive();
      compare_twins();

      // Both outcomes of the switch, and changes of erase_enable at the
      // edges beside the one that takes it, must occur often enough.
      if (forced_count < MinimumCount || kept_count < MinimumCount)
        fail($sformatf("only %0d forced and %0d kept erased steps", forced_count, kept_count));
      if (late_differs_count < MinimumCount || early_differs_count < MinimumCount)
        fail($sformatf("erase_enable changed at the edge before or after the one that takes it only %0d and %0d times",
                       early_differs_count, late_differs_count));
      $display("differences: %0d steps in %0d cycles, %0d errors", step_count, cycle, errors);
      done = 1'b1;
    end
  end

endmodule
