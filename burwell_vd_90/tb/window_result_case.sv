// Window results read over the ring at 16 phases of the ring edge after the status toggle
`timescale 1ns/1ps

module window_result_case (
  input  logic        clk,
  output logic        done,
  output int          errors,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [39:0] in_data,
  output logic        in_erase,
  output logic        ring_in_valid,
  output logic [7:0]  ring_in_data,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data,
  output int          ring_stretch_ps
);

  localparam int MaxSlots = 1 << 12;
  localparam int MaxWindows = 64;
  localparam int Phases = 16;
  localparam int WindowSteps = 16;
  localparam int ToggleDelay = 14;
  localparam logic [5:0] NodeAddress = 6'h15;
  localparam logic [7:0] RegWindow = 8'h01;
  localparam logic [7:0] RegThreshold0 = 8'h02;
  localparam logic [7:0] RegThreshold1 = 8'h03;
  localparam logic [7:0] RegThreshold2 = 8'h04;
  localparam logic [7:0] RegStatus = 8'h05;
  localparam logic [7:0] RegGrowth0 = 8'h06;
  localparam logic [7:0] RegGrowth1 = 8'h07;
  localparam logic [7:0] RegGrowth2 = 8'h08;
  localparam logic [7:0] RegResults = 8'h09;
  localparam logic [7:0] StickyClear = 8'h04;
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
    selected = $test$plusargs("test=window_result");
    done = !selected;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("BENCH FAIL window_result: %s", message);
      $error("window_result: %s", message);
    end
  endfunction

  // Case files
  // monitor_alternating has 16-step windows whose flags alternate at its
  // threshold, so every window's growth differs from the one before it.
  logic [43:0] case_input [MaxSlots];
  logic [24:0] case_windows [MaxWindows + 1];
  logic [31:0] case_params [8];
  int step_line [MaxWindows * WindowSteps];
  int window_count;
  logic [3:0] window_code;
  logic [23:0] case_threshold;

  task automatic load_case();
    string folder;
    int slots;
    int steps;

    folder = "tests/cases/";
    void'($value$plusargs("cases=%s", folder));
    folder = {folder, "monitor_alternating/"};
    foreach (case_input[i]) case_input[i] = '1;
    foreach (case_windows[i]) case_windows[i] = '1;
    foreach (case_params[i]) case_params[i] = '1;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "windows.hex"}, case_windows);
    slots = case_params[0];
    window_count = case_params[2];
    window_code = case_params[3][3:0];
    case_threshold = case_params[4][23:0];
    if (case_params[0] === '1 || slots < 1 || slots >= MaxSlots || window_count < 2 * Phases
        || window_count > MaxWindows || case_params[3] !== 32'd0) begin
      fail($sformatf("%sparams.hex missing or not a case of %0d-step windows", folder, WindowSteps));
      window_count = 0;
      return;
    end

    // valid slots, in windows of 16
    steps = 0;
    for (int i = 0; i < slots; i++) begin
      if (case_input[i][43] !== 1'b0 || $isunknown(case_input[i]))
        fail($sformatf("%sinput.hex: line %0d missing", folder, i));
      else if (case_input[i][40] && steps < MaxWindows * WindowSteps)
        step_line[steps++] = i;
    end
    if (steps < window_count * WindowSteps)
      fail($sformatf("%sinput.hex has %0d valid slots for %0d windows", folder, steps, window_count));

    // flags as the case's threshold gives them, and no growth twice in a row,
    // so that a stale result shows
    for (int w = 0; w < window_count; w++) begin
      if ($isunknown(case_windows[w]) || case_windows[w][24] !== (case_windows[w][23:0] > case_threshold))
        fail($sformatf("%swindows.hex: line %0d missing or flagged against threshold %0d", folder, w, case_threshold));
      else if (w > 0 && case_windows[w][23:0] == case_windows[w - 1][23:0])
        fail($sformatf("%swindows.hex: windows %0d and %0d have the same growth", folder, w - 1, w));
    end
    if (case_windows[window_count] !== '1)
      fail($sformatf("%swindows.hex: more than %0d lines", folder, window_count));
  endtask

  // Core edges, counted from 0
  int edge_count = 0;
  real edge_time;
  int toggle_edge = -1;
  real toggle_seen;

  always @(posedge clk) begin
    if (edge_count == toggle_edge)
      toggle_seen = $realtime;
    edge_time = $realtime;
    edge_count++;
  end

  // Steps of one window
  // Window w goes in on edges window_first to window_first + 15, with bubbles
  // around it. Bubbles are no steps, so the windows keep the case's results.
  int window_first = -1;
  int window_index;

  initial begin
    wait (selected);
    forever begin
      @(negedge clk);
      #(Skew);
      if (window_first >= 0 && edge_count >= window_first && edge_count < window_first + WindowSteps) begin
        in_valid = 1'b1;
        in_data = case_input[step_line[window_index * WindowSteps + edge_count - window_first]][39:0];
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  // Ring frames
  logic [8:0] ring_sent [$];
  logic [8:0] ring_seen [$];

  function automatic void ring_frame(logic write, logic [7:0] address, logic [7:0] data);
    ring_sent.push_back({1'b1, write, 1'b0, NodeAddress});
    ring_sent.push_back({1'b1, address});
    ring_sent.push_back({1'b1, data});
  endfunction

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

  // Every frame comes back acknowledged, a write unchanged and a read with
  // its register. Returns the data byte of frame i.
  function automatic logic [7:0] frame_reply(int i);
    logic [7:0] header;

    header = ring_sent[3 * i][7:0];
    if (ring_seen[3 * i] !== {1'b1, header | 8'h40} || ring_seen[3 * i + 1] !== ring_sent[3 * i + 1]
        || ring_seen[3 * i + 2][8] !== 1'b1 || $isunknown(ring_seen[3 * i + 2])
        || (header[7] && ring_seen[3 * i + 2] !== ring_sent[3 * i + 2]))
      fail($sformatf("frame %03h %03h %03h came back as %03h %03h %03h", ring_sent[3 * i], ring_sent[3 * i + 1],
                     ring_sent[3 * i + 2], ring_seen[3 * i], ring_seen[3 * i + 1], ring_seen[3 * i + 2]));
    return ring_seen[3 * i + 2][7:0];
  endfunction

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

  // Expected state of the ring's result registers
  logic [23:0] threshold;
  int flagged_in_row = 0;
  bit sticky = 0;

  // Rounds of 16 windows run at thresholds of 11, 5, 11 and 6, so that runs of
  // four flagged windows set the sticky bit. Each round starts with the bit
  // cleared, and the last one clears it after every read that finds it set, so
  // that the next flagged result of a run sets it again.
  function automatic logic [23:0] round_threshold(int round);
    case (round)
      1: return 24'd5;
      3: return 24'd6;
      default: return case_threshold;
    endcase
  endfunction

  task automatic configure();
    logic [7:0] status;
    logic [7:0] results;

    ring_sent.delete();
    ring_frame(1'b0, RegStatus, 8'h00);
    ring_frame(1'b0, RegResults, 8'h00);
    ring_frame(1'b1, RegThreshold0, threshold[7:0]);
    ring_frame(1'b1, RegThreshold1, threshold[15:8]);
    ring_frame(1'b1, RegThreshold2, threshold[23:16]);
    ring_frame(1'b1, RegWindow, {4'h0, window_code});
    ring_transfer();
    status = frame_reply(0);
    results = frame_reply(1);
    if (status !== 8'h00 || results !== 8'h00)
      fail($sformatf("before the first window STATUS reads %02h and RESULTS %02h", status, results));
    for (int i = 2; i < 6; i++)
      void'(frame_reply(i));
    repeat (4) @(posedge ring_clk);
  endtask

  // One window, and its result read over the ring
  // The ring edge after the toggle comes at (phase + 1/2) / 16 of a ring
  // period, so the ring takes the result 81.25 to 118.75 ns after the flip. The
  // first read of RESULTS is taken on the capture edge in even windows and one
  // ring edge later in odd ones, which shows where the capture falls.
  real core_period;
  int phase_windows [Phases];

  task automatic window_round(int w);
    int round;
    int phase;
    int late;
    real delay;
    real toggle_time;
    real capture_time;
    logic [23:0] growth;
    logic [23:0] previous;
    bit flag;
    logic [7:0] count;
    logic [7:0] probe;
    logic [7:0] status;
    logic [23:0] growth_read;
    logic [7:0] results;
    string where;

    round = w / Phases;
    phase = (w + round) % Phases;
    late = w % 2;
    delay = (phase + 0.5) * 2.0 * RingHalfPeriod / Phases;

    // steps and the toggle edge
    @(negedge clk);
    window_index = w;
    window_first = edge_count + 1;
    toggle_edge = window_first + WindowSteps - 1 + ToggleDelay;
    toggle_time = edge_time + (toggle_edge - edge_count + 1) * core_period;
    toggle_time = $rtoi(toggle_time * 1000.0 + 0.5) / 1000.0;
    capture_time = toggle_time + delay + 4.0 * RingHalfPeriod;

    // reads from the first ring edge after the toggle, or from the next one
    ring_sent.delete();
    ring_frame(1'b0, RegResults, 8'h00);
    ring_frame(1'b0, RegStatus, 8'h00);
    ring_frame(1'b0, RegGrowth0, 8'h00);
    ring_frame(1'b0, RegGrowth1, 8'h00);
    ring_frame(1'b0, RegGrowth2, 8'h00);
    ring_frame(1'b0, RegResults, 8'h00);
    ring_align(toggle_time + delay + late * 2.0 * RingHalfPeriod);
    ring_transfer();
    if (toggle_seen > toggle_time + 0.0005 || toggle_seen < toggle_time - 0.0005)
      fail($sformatf("window %0d: edge %0d came at %0.3f ns, planned %0.3f ns", w, toggle_edge, toggle_seen,
                     toggle_time));

    // expected result
    growth = case_windows[w][23:0];
    previous = (w > 0) ? case_windows[w - 1][23:0] : 24'd0;
    flag = growth > threshold;
    if (!flag)
      flagged_in_row = 0;
    else if (flagged_in_row < 3)
      flagged_in_row++;
    else
      sticky = 1'b1;
    count = 8'(w + 1);
    probe = frame_reply(0);
    status = frame_reply(1);
    growth_read = {frame_reply(4), frame_reply(3), frame_reply(2)};
    results = frame_reply(5);
    where = $sformatf("window %0d, phase %0d, ring edge %0.2f ns and capture %0.2f ns after the toggle", w, phase,
                      delay, capture_time - toggle_time);
    if (probe !== (late ? count : count - 8'd1))
      fail($sformatf("%s: RESULTS read %0d on the %s, expected %0d", where, probe,
                     late ? "edge after the capture" : "capture edge", late ? count : count - 8'd1));
    if (growth_read !== growth)
      fail($sformatf("%s: GROWTH %0d, expected %0d (the window before had %0d)", where, growth_read, growth, previous));
    if (status[0] !== flag || status[1] !== 1'b1)
      fail($sformatf("%s: STATUS %02h, expected flag %b of growth %0d against threshold %0d", where, status, flag,
                     growth, threshold));
    if (status[2] !== sticky || status[7:3] !== 5'b0)
      fail($sformatf("%s: STATUS %02h, expected sticky bit %b", where, status, sticky));
    if (results !== count)
      fail($sformatf("%s: RESULTS %0d, expected %0d", where, results, count));
    phase_windows[phase]++;
    $display("window_result: %s, growth %0d, STATUS %02h, RESULTS %0d", where, growth_read, status, results);

    // threshold of the next round, and sticky clears
    ring_sent.delete();
    if ((w + 1) % Phases == 0 && w + 1 < window_count) begin
      threshold = round_threshold(round + 1);
      ring_frame(1'b1, RegThreshold0, threshold[7:0]);
      ring_frame(1'b1, RegThreshold1, threshold[15:8]);
      ring_frame(1'b1, RegThreshold2, threshold[23:16]);
      ring_frame(1'b1, RegStatus, StickyClear);
      sticky = 1'b0;
    end else if (round == 3 && sticky) begin
      ring_frame(1'b1, RegStatus, StickyClear);
      sticky = 1'b0;
    end
    if (ring_sent.size() > 0) begin
      ring_transfer();
      for (int i = 0; i < ring_sent.size() / 3; i++)
        void'(frame_reply(i));
      repeat (4) @(posedge ring_clk);
    end
  endtask

  initial begin
    real first_edge;

    wait (selected);
    load_case();
    threshold = case_threshold;
    wait (rst_n === 1'b1);
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    core_period = $realtime - first_edge;
    repeat (8) @(posedge ring_clk);
    configure();
    for (int w = 0; w < window_count; w++)
      window_round(w);
    foreach (phase_windows[i])
      if (phase_windows[i] == 0)
        fail($sformatf("no window read at phase %0d", i));
    $display("window_result: %0d windows at %0d phases, %0d errors", window_count, Phases, errors);
    done = 1'b1;
  end

endmodule
