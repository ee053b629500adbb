// Erasure switch written at 16 phases of the ring edge against the core clock
`timescale 1ns/1ps

module switch_phases_case (
  input  logic        clk,
  output logic        done,
  output int          errors,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [39:0] in_data,
  output logic        in_erase,
  input  logic        out_valid,
  input  logic [10:0] out_data,
  output logic        ring_in_valid,
  output logic [7:0]  ring_in_data,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data,
  output int          ring_stretch_ps
);

  localparam int MaxSlots = 1 << 12;
  localparam int MaxEdges = 1 << 13;
  localparam int Phases = 16;
  localparam int BurstLength = 4;
  localparam int SwitchStep = 2;
  localparam int Span = 40;
  localparam logic [3:0] WindowCode = 4'd2;
  localparam int LoadDelay = 6;
  localparam logic [5:0] NodeAddress = 6'h15;
  localparam logic [7:0] RegWindow = 8'h01;
  localparam real RingHalfPeriod = 20.0;
  localparam real Skew = 1.0;
  localparam int ReportLimit = 20;

  bit selected;

  initial begin
    errors = 0;
    in_valid = 1'b0;
    in_data = '0;
    in_erase = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_stretch_ps = 0;
    selected = $test$plusargs("test=switch_phases");
    done = !selected;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("BENCH FAIL switch_phases: %s", message);
      $error("switch_phases: %s", message);
    end
  endtask

  // Case files
  // Each line of the expected words holds the word for a switch at step 3,
  // step 2 and step 1 of the burst whose span holds the slot.
  logic [43:0] case_input [MaxSlots];
  logic [35:0] case_expect [MaxSlots];
  int case_slots;
  int case_valid;
  int bursts [$];

  function automatic logic [11:0] step_word(int index, int step);
    return case_expect[index][12*(step-1) +: 12];
  endfunction

  task automatic load_case();
    string input_file;
    string expect_file;
    int expect_lines;

    input_file = "burwell_vd_90/tb/switch_input.hex";
    void'($value$plusargs("switch_input=%s", input_file));
    expect_file = "burwell_vd_90/tb/switch_expect.hex";
    void'($value$plusargs("switch_expect=%s", expect_file));
    foreach (case_input[i]) case_input[i] = '1;
    foreach (case_expect[i]) case_expect[i] = '1;
    $readmemh(input_file, case_input);
    $readmemh(expect_file, case_expect);
    case_slots = 0;
    while (case_slots < MaxSlots - 1 && case_input[case_slots] !== '1) begin
      if (case_input[case_slots][43] !== 1'b0 || $isunknown(case_input[case_slots]))
        fail($sformatf("%s: line %0d malformed", input_file, case_slots + 2));
      case_slots++;
    end
    expect_lines = 0;
    while (expect_lines < MaxSlots - 1 && case_expect[expect_lines] !== '1) begin
      if ($isunknown(case_expect[expect_lines]) || step_word(expect_lines, 1)[11] || step_word(expect_lines, 2)[11]
          || step_word(expect_lines, 3)[11])
        fail($sformatf("%s: line %0d malformed", expect_file, expect_lines + 2));
      expect_lines++;
    end
    case_valid = 0;
    for (int i = 0; i < case_slots; i++)
      case_valid += case_input[i][40];
    if (case_slots == 0 || expect_lines != case_valid) begin
      fail($sformatf("%s: %0d words for the %0d valid slots of %s", expect_file, expect_lines, case_valid, input_file));
      return;
    end

    // bursts of erased valid steps
    for (int i = 0; i < case_slots; i++)
      if (case_input[i][41:40] == 2'b11 && (i == 0 || case_input[i - 1][41:40] != 2'b11))
        bursts.push_back(i);
    if (bursts.size() != Phases)
      fail($sformatf("%s has %0d bursts, expected %0d", input_file, bursts.size(), Phases));
    // Bit 42 marks an erased step made for ERASE_EN at 0.
    foreach (bursts[r]) begin
      bit made_for_switch;

      made_for_switch = 1;
      for (int k = 0; k < BurstLength; k++)
        made_for_switch &= case_input[bursts[r] + k][41:40] == 2'b11
                           && case_input[bursts[r] + k][42] == ((k < SwitchStep) != r[0]);
      if (!made_for_switch)
        fail($sformatf("burst %0d at slot %0d is not made for a switch %s at its step %0d", r, bursts[r],
                       r[0] ? "off" : "on", SwitchStep));
    end
  endtask

  // Core edges as seen
  int edge_count = 0;
  real edge_times [MaxEdges];

  always @(posedge clk) begin
    if (edge_count < MaxEdges)
      edge_times[edge_count] = $realtime;
    edge_count++;
  end

  real core_period;

  function automatic real planned_edge(int index);
    return edge_times[0] + index * core_period;
  endfunction

  // Index of the first core edge strictly after a time
  function automatic int edge_after(real time_ns);
    for (int n = 0; n < edge_count && n < MaxEdges; n++)
      if (edge_times[n] > time_ns)
        return n;
    return -1;
  endfunction

  // Input lines
  // Line k is driven after a falling edge and taken on edge slot_zero + k,
  // slot 0 being the third rising edge after rst_n rises. Edges are counted
  // from 0, and between edges edge_count is the number of the next one.
  int slot_zero = -1;
  int line_edge [MaxSlots];
  int word_line [MaxSlots];
  bit driving = 0;

  always @(posedge rst_n)
    slot_zero = edge_count + 2;

  task automatic drive_lines();
    int words;

    wait (slot_zero >= 0);
    do
      @(negedge clk);
    while (edge_count < slot_zero);
    words = 0;
    driving = 1;
    for (int k = 0; k < case_slots; k++) begin
      if (k > 0)
        @(negedge clk);
      #(Skew);
      line_edge[k] = edge_count;
      if (line_edge[k] != slot_zero + k)
        fail($sformatf("line %0d goes in on edge %0d, expected %0d", k, line_edge[k], slot_zero + k));
      in_valid = case_input[k][40];
      in_erase = case_input[k][41];
      in_data = case_input[k][39:0];
      if (case_input[k][40]) begin
        word_line[words] = k;
        words++;
      end
    end
    @(negedge clk);
    #(Skew);
    in_valid = 1'b0;
    in_erase = 1'b0;
    driving = 0;
  endtask

  // Decoded words, sampled half a cycle after the edge that launches them
  int words_seen = 0;
  int word_misses [$];
  logic [10:0] words_out [MaxSlots];

  always @(negedge clk) begin
    if (selected && rst_n === 1'b1) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown");
      end else if (out_valid) begin
        if (words_seen >= case_valid) begin
          fail($sformatf("word %0d out, the case has %0d", words_seen, case_valid));
        end else begin
          words_out[words_seen] = out_data;
          if (out_data !== step_word(words_seen, SwitchStep)[10:0]) begin
            word_misses.push_back(words_seen);
            fail($sformatf("word %0d (slot %0d): out_data %03h, expected %03h", words_seen,
                           word_line[words_seen], out_data, step_word(words_seen, SwitchStep)[10:0]));
          end
        end
        words_seen++;
      end
    end
  end

  // Ring frames
  logic [8:0] ring_sent [$];
  logic [8:0] ring_seen [$];

  task automatic ring_frame(logic write, logic [7:0] address, logic [7:0] data);
    ring_sent.push_back({1'b1, write, 1'b0, 6'(NodeAddress)});
    ring_sent.push_back({1'b1, address});
    ring_sent.push_back({1'b1, data});
  endtask

  // Byte i goes out after a falling edge, is taken on the next rising edge and
  // comes back on the falling edge after that.
  task automatic ring_transfer();
    ring_seen.delete();
    for (int i = 0; i <= ring_sent.size(); i++) begin
      @(negedge ring_clk);
      if (i > 0)
        ring_seen.push_back({ring_out_valid, ring_out_data});
      #(Skew);
      if (i < ring_sent.size()) begin
        ring_in_valid = ring_sent[i][8];
        ring_in_data = ring_sent[i][7:0];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
      end
    end
  endtask

  // Stretches one low phase of the ring clock so that a later rising edge
  // comes exactly at rise, and returns on the rising edge one cycle before it.
  task automatic ring_align(real rise);
    real next_rise;
    real stretch;

    @(posedge ring_clk);
    next_rise = $realtime + 2.0 * RingHalfPeriod;
    stretch = rise - next_rise - 2.0 * RingHalfPeriod * $floor((rise - next_rise) / (2.0 * RingHalfPeriod));
    if (stretch > 2.0 * RingHalfPeriod - 0.0005)
      stretch = 0.0;
    if (rise - next_rise - stretch < 2.0 * RingHalfPeriod - 0.0005) begin
      fail($sformatf("ring edge wanted at %0.3f ns, too soon after %0.3f ns", rise, $realtime));
      return;
    end
    ring_stretch_ps = $rtoi(stretch * 1000.0 + 0.5);
    @(posedge ring_clk);
    ring_stretch_ps = 0;
    while ($realtime < rise - 3.0 * RingHalfPeriod)
      @(posedge ring_clk);
    if ($realtime > rise - 2.0 * RingHalfPeriod + 0.0005 || $realtime < rise - 2.0 * RingHalfPeriod - 0.0005)
      fail($sformatf("ring edge before %0.3f ns came at %0.3f ns", rise, $realtime));
  endtask

  // Ring edges that take the bytes of a write
  // A process of its own counts them, because the simulator used by the
  // coverage and mutant runs fails to build a fork in this task.
  bit watching = 0;
  int watched = 0;
  real watched_time;

  always @(posedge ring_clk) begin
    if (watching && ring_in_valid === 1'b1) begin
      watched++;
      if (watched == 3) begin
        watched_time = $realtime;
        watching = 0;
      end
    end
  end

  // One write of ERASE_EN and a read of WINDOW, with the write's data byte
  // taken on the ring edge at data_edge. Returns the edge seen.
  task automatic switch_write(real data_edge, bit value, output real data_seen);
    logic [7:0] written;

    written = {3'b000, value, WindowCode};
    ring_sent.delete();
    ring_frame(1'b1, RegWindow, written);
    ring_frame(1'b0, RegWindow, 8'h00);
    ring_align(data_edge - 4.0 * RingHalfPeriod);
    watched = 0;
    watching = 1;
    ring_transfer();
    if (watching)
      fail("the data byte of a write was never taken");
    data_seen = watched_time;
    if (ring_seen[0] !== {1'b1, 2'b11, 6'(NodeAddress)} || ring_seen[1] !== {1'b1, RegWindow}
        || ring_seen[2] !== {1'b1, written})
      fail($sformatf("write of WINDOW came back as %03h %03h %03h", ring_seen[0], ring_seen[1], ring_seen[2]));
    if (ring_seen[5] !== {1'b1, written})
      fail($sformatf("WINDOW read back as %03h after writing %02h", ring_seen[5], written));
  endtask

  // Writes, one per burst
  // The words around a burst differ for a switch at its second, third and
  // fourth step (steps 1 to 3). Each write is planned so that the core loads
  // on the sixth edge after the third step's, with E, the ring edge that
  // takes the data byte, at phase (r + 1/2) / 16 of the core clock.
  real data_edges [Phases];
  real phases [Phases];

  task automatic write_all();
    int switch_edge;
    real lowest;
    real target;
    real phase;
    real offset;

    wait (driving);
    for (int r = 0; r < bursts.size() && r < Phases; r++) begin
      // toggle at E + 40 ns between edges t + 3 and t + 4
      switch_edge = slot_zero + bursts[r] + SwitchStep;
      phase = (r + 0.5) / Phases;
      lowest = planned_edge(switch_edge + LoadDelay - 3) - 2.0 * RingHalfPeriod;
      offset = (lowest - edge_times[0]) / core_period;
      offset = phase - (offset - $floor(offset));
      target = lowest + (offset - $floor(offset)) * core_period;
      target = $rtoi(target * 1000.0 + 0.5) / 1000.0;
      phases[r] = phase;
      switch_write(target, !r[0], data_edges[r]);
      if (data_edges[r] > target + 0.0005 || data_edges[r] < target - 0.0005)
        fail($sformatf("burst %0d: data byte taken at %0.3f ns, planned %0.3f ns", r, data_edges[r], target));
      judge_write(r);
    end
  endtask

  // The step that takes a write, from the edges seen. A step that goes in on
  // edge t takes the new setting when t + 6 is at or after the load edge, the
  // third after the toggle.
  task automatic judge_write(int r);
    int toggle_edge;
    int load_edge;
    int met;
    real toggle;
    real after;

    toggle = data_edges[r] + 2.0 * RingHalfPeriod;
    toggle_edge = edge_after(toggle);
    if (toggle_edge < 1) begin
      fail($sformatf("burst %0d: no core edge after the toggle at %0.3f ns", r, toggle));
      return;
    end
    after = toggle - edge_times[toggle_edge - 1];
    if (after < 0.0005)
      fail($sformatf("burst %0d: toggle at %0.3f ns meets a core edge", r, toggle));
    load_edge = toggle_edge + 2;
    met = -1;
    for (int k = BurstLength - 1; k >= 0; k--)
      if (line_edge[bursts[r] + k] + LoadDelay >= load_edge)
        met = k;
    $display("switch_phases: phase %0.3f, ERASE_EN %0d, data byte at %0.3f ns, toggle %0.3f ns after edge %0d, load on edge %0d, step met %0d of burst %0d (slot %0d)",
             phases[r], !r[0], data_edges[r], after, toggle_edge - 1, load_edge, met, r, bursts[r] + met);
    if (met != SwitchStep)
      fail($sformatf("burst %0d: the load on edge %0d meets step %0d, not step %0d", r, load_edge, met, SwitchStep));
  endtask

  // The step that the words around each burst show
  task automatic judge_words();
    int misses;
    int shown;
    bit same;
    string steps;

    steps = "";
    foreach (bursts[r]) begin
      misses = 0;
      foreach (word_misses[i])
        if (word_line[word_misses[i]] >= bursts[r] - Span && word_line[word_misses[i]] < bursts[r] + Span)
          misses++;
      shown = -1;
      for (int step = 1; step <= 3; step++) begin
        same = 1;
        for (int i = 0; i < words_seen; i++)
          if (word_line[i] >= bursts[r] - Span && word_line[i] < bursts[r] + Span)
            same &= words_out[i] === step_word(i, step)[10:0];
        if (same)
          shown = step;
      end
      if (shown < 0)
        fail($sformatf("burst %0d: %0d words around it differ, as from no switch at steps 1 to 3", r, misses));
      else if (shown != SwitchStep)
        fail($sformatf("burst %0d: %0d words around it differ, as from a switch at step %0d", r, misses, shown));
      steps = {steps, shown < 0 ? " none" : $sformatf(" %0d", shown)};
    end
    $display("switch_phases: switch step by the words around bursts 0 to %0d:%s", bursts.size() - 1, steps);
  endtask

  bit lines_started = 0;
  bit lines_done = 0;

  initial begin
    wait (lines_started);
    drive_lines();
    lines_done = 1;
  end

  initial begin
    wait (selected);
    load_case();
    wait (edge_count >= 2);
    @(negedge clk);
    core_period = edge_times[1] - edge_times[0];
    wait (ring_rst_n === 1'b1);
    lines_started = 1;
    write_all();
    wait (lines_done);
    repeat (400) @(posedge clk);
    if (words_seen != case_valid)
      fail($sformatf("%0d words out, the case has %0d", words_seen, case_valid));
    judge_words();
    $display("switch_phases: %0d writes, %0d words checked, %0d errors", bursts.size(), words_seen, errors);
    done = 1'b1;
  end

endmodule
