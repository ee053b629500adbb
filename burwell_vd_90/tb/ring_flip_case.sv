// Ring resets 1 ns after a configuration toggle flip, at six phases of the flip against the core clock
`timescale 1ns/1ps

module ring_flip_case (
  input  logic        clk,
  output logic        done,
  output int          errors,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  output logic        flip_ring_rst_n,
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
  localparam int Resets = 6;
  localparam int ResetCycles = 240;
  localparam int LoadDelay = 6;
  localparam int Span = 40;
  localparam real FallDelay = 1.0;
  localparam logic [3:0] WindowCode = 4'd1;
  localparam logic [7:0] WindowDefault = 8'h06;
  localparam logic [5:0] NodeAddress = 6'h15;
  localparam logic [7:0] RegWindow = 8'h01;
  localparam real RingHalfPeriod = 20.0;
  localparam real Skew = 1.0;
  localparam int ReportLimit = 20;

  bit selected;

  initial begin
    errors = 0;
    flip_ring_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_erase = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_stretch_ps = 0;
    selected = $test$plusargs("test=ring_flip");
    done = !selected;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("BENCH FAIL ring_flip: %s", message);
      $error("ring_flip: %s", message);
    end
  endtask

  // Case files
  // The ring_flip case of the copy's cases. Bit 42 of an input line marks an
  // erased step that the core must take with ERASE_EN at 0.
  logic [43:0] case_input [MaxSlots];
  logic [11:0] case_expect [MaxSlots];
  int case_slots;
  int case_valid;
  int runs_first [$];
  int runs_end [$];

  task automatic load_case();
    string folder;
    int expect_lines;
    bit forced;
    bit was_forced;

    folder = "tests/cases/";
    void'($value$plusargs("cases=%s", folder));
    foreach (case_input[i]) case_input[i] = '1;
    foreach (case_expect[i]) case_expect[i] = '1;
    $readmemh({folder, "ring_flip/input.hex"}, case_input);
    $readmemh({folder, "ring_flip/expect.hex"}, case_expect);
    case_slots = 0;
    while (case_slots < MaxSlots - 1 && case_input[case_slots] !== '1) begin
      if (case_input[case_slots][43] !== 1'b0 || $isunknown(case_input[case_slots]))
        fail($sformatf("%sring_flip/input.hex: line %0d malformed", folder, case_slots + 1));
      case_slots++;
    end
    expect_lines = 0;
    while (expect_lines < MaxSlots - 1 && case_expect[expect_lines] !== '1) begin
      if ($isunknown(case_expect[expect_lines]) || case_expect[expect_lines][11])
        fail($sformatf("%sring_flip/expect.hex: line %0d malformed", folder, expect_lines + 1));
      expect_lines++;
    end
    case_valid = 0;
    for (int i = 0; i < case_slots; i++)
      case_valid += case_input[i][40];
    if (case_slots == 0 || expect_lines != case_valid)
      fail($sformatf("ring_flip: %0d words for the %0d valid slots", expect_lines, case_valid));

    // forced runs, each from its first step to the first unforced one after it
    was_forced = 0;
    for (int i = 0; i < case_slots; i++) begin
      forced = case_input[i][42:40] == 3'b011;
      if (forced && !was_forced)
        runs_first.push_back(i);
      if (!forced && was_forced)
        runs_end.push_back(i);
      was_forced = forced;
    end
    if (runs_first.size() != Resets || runs_end.size() != Resets)
      fail($sformatf("ring_flip has %0d forced runs, expected %0d", runs_first.size(), Resets));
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
  // slot 0 being the third rising edge after rst_n rises.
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

  always @(negedge clk) begin
    if (selected && rst_n === 1'b1) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown");
      end else if (out_valid) begin
        if (words_seen >= case_valid) begin
          fail($sformatf("word %0d out, the case has %0d", words_seen, case_valid));
        end else if (out_data !== case_expect[words_seen][10:0]) begin
          word_misses.push_back(words_seen);
          fail($sformatf("word %0d (slot %0d): out_data %03h, expected %03h", words_seen,
                         word_line[words_seen], out_data, case_expect[words_seen][10:0]));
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

  // A write of WINDOW with its data byte taken at data_edge, and an optional
  // read of WINDOW after it
  task automatic window_write(real data_edge, bit erase_enable, bit read_back);
    logic [7:0] written;

    written = {3'b000, erase_enable, WindowCode};
    ring_sent.delete();
    ring_frame(1'b1, RegWindow, written);
    if (read_back)
      ring_frame(1'b0, RegWindow, 8'h00);
    ring_align(data_edge - 4.0 * RingHalfPeriod);
    ring_transfer();
    if (ring_seen[0] !== {1'b1, 2'b11, 6'(NodeAddress)} || ring_seen[1] !== {1'b1, RegWindow}
        || ring_seen[2] !== {1'b1, written})
      fail($sformatf("write of WINDOW came back as %03h %03h %03h", ring_seen[0], ring_seen[1], ring_seen[2]));
    if (read_back && ring_seen[5] !== {1'b1, written})
      fail($sformatf("WINDOW read back as %03h after writing %02h", ring_seen[5], written));
  endtask

  // One forced run: ERASE_EN written to 1 for the step at first, then to 0
  // with the toggle flip at phase of the core cycle that begins three edges
  // after slot stop's, and the ring reset asserted 1 ns after the flip for
  // 240 core cycles. The core loads the defaults on its third edge after the
  // fall, so stop is the first step that decodes unforced.
  real fall_times [Resets];
  real flip_times [Resets];

  task automatic flip_reset(int r, real phase);
    real data_edge;

    data_edge = planned_edge(slot_zero + runs_first[r]) + 3.5 * core_period - 2.0 * RingHalfPeriod;
    window_write(data_edge, 1'b1, 1'b1);

    data_edge = planned_edge(slot_zero + runs_end[r]) + (3.0 + phase) * core_period - 2.0 * RingHalfPeriod;
    data_edge = $rtoi(data_edge * 1000.0 + 0.5) / 1000.0;
    window_write(data_edge, 1'b0, 1'b0);
    @(posedge ring_clk);
    flip_times[r] = $realtime;
    if (flip_times[r] > data_edge + 2.0 * RingHalfPeriod + 0.0005
        || flip_times[r] < data_edge + 2.0 * RingHalfPeriod - 0.0005)
      fail($sformatf("reset %0d: toggle flip at %0.3f ns, planned %0.3f ns", r, flip_times[r],
                     data_edge + 2.0 * RingHalfPeriod));
    #(FallDelay);
    flip_ring_rst_n = 1'b0;
    fall_times[r] = $realtime;
    #(ResetCycles * core_period);
    @(negedge ring_clk);
    #(Skew);
    flip_ring_rst_n = 1'b1;

    // the ring's own copy is back at its default
    ring_sent.delete();
    ring_frame(1'b0, RegWindow, 8'h00);
    repeat (2) @(negedge ring_clk);
    ring_transfer();
    if (ring_seen[2] !== {1'b1, WindowDefault})
      fail($sformatf("reset %0d: WINDOW read as %03h after the ring reset, expected %02h", r, ring_seen[2],
                     WindowDefault));
  endtask

  // The step that the reset's load meets, from the edges seen. The load is on
  // the third edge after the fall, or after the flip where an edge sees the
  // toggle at 1 before the fall.
  task automatic judge_reset(int r, real phase);
    int flip_edge;
    int load_edge;
    int met;
    int misses;

    flip_edge = edge_after(flip_times[r]);
    load_edge = edge_after(fall_times[r]) + 2;
    if (flip_edge >= 0 && edge_times[flip_edge] < fall_times[r])
      load_edge = flip_edge + 2;
    met = -1;
    for (int k = runs_end[r]; k >= runs_first[r]; k--)
      if (line_edge[k] + LoadDelay >= load_edge)
        met = k;
    misses = 0;
    foreach (word_misses[i])
      if (word_line[word_misses[i]] >= runs_first[r] - Span && word_line[word_misses[i]] < runs_end[r] + ResetCycles)
        misses++;
    $display("ring_flip: reset %0d, flip %0.3f ns after edge %0d (phase %0.3f), ring_rst_n falls %0.3f ns later, load on edge %0d meets slot %0d, %0d words differ",
             r, flip_times[r] - edge_times[flip_edge - 1], flip_edge - 1, phase, fall_times[r] - flip_times[r],
             load_edge, met, misses);
    if (met != runs_end[r])
      fail($sformatf("reset %0d: the load on edge %0d meets slot %0d, not slot %0d", r, load_edge, met, runs_end[r]));
    if (misses > 0)
      fail($sformatf("reset %0d: %0d words from slot %0d to %0d differ", r, misses, runs_first[r] - Span,
                     runs_end[r] + ResetCycles - 1));
  endtask

  bit lines_started = 0;
  bit lines_done = 0;

  initial begin
    wait (lines_started);
    drive_lines();
    lines_done = 1;
  end

  initial begin
    real phases [Resets] = '{0.083, 0.250, 0.417, 0.583, 0.750, 0.917};

    wait (selected);
    load_case();
    wait (edge_count >= 2);
    @(negedge clk);
    core_period = edge_times[1] - edge_times[0];
    wait (ring_rst_n === 1'b1);
    lines_started = 1;
    wait (driving);
    for (int r = 0; r < runs_first.size() && r < Resets; r++)
      flip_reset(r, phases[r]);
    wait (lines_done);
    repeat (400) @(posedge clk);
    if (words_seen != case_valid)
      fail($sformatf("%0d words out, the case has %0d", words_seen, case_valid));
    for (int r = 0; r < runs_first.size() && r < Resets; r++)
      judge_reset(r, phases[r]);
    $display("ring_flip: %0d ring resets, %0d words checked, %0d errors", runs_first.size(), words_seen, errors);
    done = 1'b1;
  end

endmodule
