// Traceback start from the monitor's five-stage tree, against the model
`timescale 1ns/1ps

module start_case (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int MaxSlots = 1 << 13;
  localparam int MaxPages = MaxSlots / 64;
  localparam int Latency = 5;
  localparam int ReportLimit = 20;

  bit selected;

  initial begin
    errors = 0;
    selected = $test$plusargs("test=start");
    done = !selected;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("BENCH FAIL start: %s", message);
      $error("start: %s", message);
    end
  endtask

  // Units from the input register to the monitor, as the top connects them
  logic         unit_rst_n = 1'b0;
  logic         input_valid = 1'b0;
  logic         input_erase = 1'b0;
  logic [7:0]   input_slot = '0;
  logic [39:0]  input_data = '0;
  logic         sm_valid;
  logic         sm_erase;
  logic [7:0]   sm_slot;
  logic [207:0] sm_metric;
  logic [15:0]  sm_choice;
  logic         bm_valid;
  logic [7:0]   bm_slot;
  logic [79:0]  bm_metric;
  logic [127:0] bm_choice;
  logic [47:0]  bm_difference;
  logic         acs_valid;
  logic [7:0]   acs_slot;
  logic [191:0] acs_decision;
  logic [447:0] acs_metric;
  logic [383:0] acs_pointer;
  logic         start_valid;
  logic [5:0]   start_state;
  logic [1:0]   start_page;
  logic [23:0]  status_growth;
  logic         status_flag;
  logic         status_toggle;

  bvd_symbol_metric u_symbol_metric (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .in_valid  (input_valid),
    .in_erase  (input_erase),
    .in_slot   (input_slot),
    .in_data   (input_data),
    .sm_valid  (sm_valid),
    .sm_erase  (sm_erase),
    .sm_slot   (sm_slot),
    .sm_metric (sm_metric),
    .sm_choice (sm_choice)
  );

  bvd_branch_metric u_branch_metric (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (1'b0),
    .sm_valid      (sm_valid),
    .sm_erase      (sm_erase),
    .erase_enable  (1'b0),
    .sm_slot       (sm_slot),
    .sm_metric     (sm_metric),
    .sm_choice     (sm_choice),
    .bm_valid      (bm_valid),
    .bm_slot       (bm_slot),
    .bm_metric     (bm_metric),
    .bm_choice     (bm_choice),
    .bm_difference (bm_difference)
  );

  bvd_acs_array u_acs_array (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (1'b0),
    .bm_valid      (bm_valid),
    .bm_slot       (bm_slot),
    .bm_metric     (bm_metric),
    .bm_difference (bm_difference),
    .acs_valid     (acs_valid),
    .acs_slot      (acs_slot),
    .acs_decision  (acs_decision),
    .acs_metric    (acs_metric),
    .acs_pointer   (acs_pointer)
  );

  bvd_align_monitor u_align_monitor (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (1'b0),
    .acs_valid     (acs_valid),
    .acs_slot      (acs_slot),
    .acs_metric    (acs_metric),
    .acs_pointer   (acs_pointer),
    .cfg_window    (4'h6),
    .cfg_threshold (24'h000240),
    .cfg_load      (1'b0),
    .start_valid   (start_valid),
    .start_state   (start_state),
    .start_page    (start_page),
    .status_growth (status_growth),
    .status_flag   (status_flag),
    .status_toggle (status_toggle)
  );

  // Gaps input, the added pages from the next page boundary on, and the
  // expected starts, one per page end
  logic [43:0] case_input [MaxSlots];
  logic [43:0] added_input [MaxSlots];
  logic [31:0] case_params [8];
  logic [8:0]  expected [MaxPages];
  int case_slots;
  int added_first;
  int added;
  int total_slots;
  int pages;

  task automatic load_files();
    string folder;
    string input_file;
    string expect_file;

    folder = "tests/cases/";
    void'($value$plusargs("cases=%s", folder));
    folder = {folder, "gaps/"};
    input_file = "burwell_vd_90/tb/start_input.hex";
    void'($value$plusargs("start_input=%s", input_file));
    expect_file = "burwell_vd_90/tb/start_expect.hex";
    void'($value$plusargs("start_expect=%s", expect_file));
    foreach (case_input[i]) case_input[i] = '1;
    foreach (added_input[i]) added_input[i] = '1;
    foreach (case_params[i]) case_params[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh(input_file, added_input);
    $readmemh(expect_file, expected);
    case_slots = case_params[0];
    if (case_params[0] === '1 || case_slots < 1 || case_slots >= MaxSlots / 2) begin
      fail($sformatf("%sparams.hex missing or out of range", folder));
      case_slots = 0;
    end
    for (int i = 0; i < case_slots; i++)
      if (case_input[i][43] !== 1'b0 || $isunknown(case_input[i]))
        fail($sformatf("%sinput.hex: line %0d missing", folder, i));
    if (case_input[case_slots] !== '1)
      fail($sformatf("%sinput.hex: more than %0d lines", folder, case_slots));

    // added pages
    added = 0;
    while (added < MaxSlots / 2 && added_input[added] !== '1) begin
      if ($isunknown(added_input[added]) || added_input[added][43:41] != 3'b000)
        fail($sformatf("%s: line %0d malformed", input_file, added + 2));
      added++;
    end
    if (added == 0 || added % 64 != 0)
      fail($sformatf("%s: %0d lines, not whole pages", input_file, added));
    added_first = (case_slots + 63) / 64 * 64;
    for (int i = case_slots; i < added_first; i++)
      case_input[i] = '0;
    for (int i = 0; i < added; i++)
      case_input[added_first + i] = added_input[i];
    total_slots = added_first + added;

    pages = 0;
    while (pages < MaxPages && expected[pages] !== '1) begin
      if ($isunknown(expected[pages]) || expected[pages][8])
        fail($sformatf("%s: line %0d malformed", expect_file, pages + 2));
      pages++;
    end
    if (pages == 0 || pages * 64 > total_slots + 64)
      fail($sformatf("%s: %0d page ends for %0d slots", expect_file, pages, total_slots));
  endtask

  // Starts as they leave the monitor. The traceback takes one at offset 4 of
  // the page after the one that ended, five cycles after its last slot.
  int starts_seen = 0;
  logic [1:0] page_expected;
  logic [5:0] state_expected;

  always @(negedge clk) begin
    if (selected && unit_rst_n) begin
      if ($isunknown(start_valid)) begin
        fail("start_valid is unknown");
      end else if (start_valid) begin
        if (starts_seen >= pages) begin
          fail($sformatf("start %0d, the model has %0d page ends", starts_seen, pages));
        end else begin
          {page_expected, state_expected} = expected[starts_seen][7:0];
          if (start_page !== page_expected || start_state !== state_expected)
            fail($sformatf("page %0d: start state %0d page %0d, the model gives state %0d page %0d", starts_seen,
                           start_state, start_page, state_expected, page_expected));
          if (acs_slot !== {page_expected + 2'd1, 6'd4})
            fail($sformatf("page %0d: start_valid with slot %02h on acs_slot, expected %02h", starts_seen, acs_slot,
                           {page_expected + 2'd1, 6'd4}));
        end
        starts_seen++;
      end
    end
  end

  // Lines are driven after the falling edge, so line k loads the symbol
  // metric unit on the rising edge that the top's input register would
  // give it slot k on.
  initial begin
    wait (selected);
    load_files();
    repeat (4) @(negedge clk);
    unit_rst_n = 1'b1;
    for (int k = 0; k < pages * 64 + Latency + 8; k++) begin
      @(negedge clk);
      input_slot = 8'(k);
      if (k < total_slots && k < pages * 64) begin
        input_valid = case_input[k][40];
        input_erase = case_input[k][41];
        input_data = case_input[k][39:0];
      end else begin
        input_valid = 1'b0;
        input_erase = 1'b0;
        input_data = '0;
      end
    end
    repeat (16) @(negedge clk);
    if (starts_seen != pages)
      fail($sformatf("%0d starts for %0d page ends", starts_seen, pages));
    $display("start: %0d page ends checked, the gaps input and %0d added pages, %0d errors", starts_seen, added / 64,
             errors);
    done = 1'b1;
  end

endmodule
