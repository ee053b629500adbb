// Burwell-VD 4D-8PSK TCM Viterbi decoder
module burwell_vd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        in_erase,
  output logic        out_valid,
  output logic [10:0] out_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The choice word of slot k leaves the branch metric unit after edge k+8
  // and its decoded step leaves the traceback after edge k+207.
  localparam int PT_DELAY = 199;

  // Reset synchronizers
  logic core_rst_n;
  logic ring_sync_rst_n;

  bvd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  bvd_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Input register and slot count
  logic        input_valid;
  logic        input_erase;
  logic [7:0]  input_slot;
  logic [39:0] input_data;
  logic        slot_running;

  // The slot count holds 0 through the first edge out of reset, so slot 0 is
  // that edge and slot k the k-th after it. The erase mark is taken in every
  // cycle. A mark on a bubble goes no further than stage 5 of the branch
  // metric unit, which does not load on bubbles.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_erase <= 1'b0;
      input_slot <= '0;
      slot_running <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_erase <= in_erase;
      slot_running <= 1'b1;
      if (slot_running)
        input_slot <= input_slot + 8'd1;
    end
  end

  always_ff @(posedge clk)
    input_data <= in_data;

  // Symbol and branch metrics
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

  bvd_symbol_metric u_symbol_metric (
    .clk       (clk),
    .rst_n     (core_rst_n),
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

  // Erasure switch, from the register ring
  logic         cfg_erase_enable;

  bvd_branch_metric u_branch_metric (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .sm_valid  (sm_valid),
    .sm_erase  (sm_erase),
    .erase_enable (cfg_erase_enable),
    .sm_slot   (sm_slot),
    .sm_metric (sm_metric),
    .sm_choice (sm_choice),
    .bm_valid  (bm_valid),
    .bm_slot   (bm_slot),
    .bm_metric (bm_metric),
    .bm_choice (bm_choice),
    .bm_difference (bm_difference)
  );

  // Add-compare-select and alignment monitor
  logic         acs_valid;
  logic [7:0]   acs_slot;
  logic [191:0] acs_decision;
  logic [447:0] acs_metric;
  logic [383:0] acs_pointer;
  logic         start_valid;
  logic [5:0]   start_state;
  logic [1:0]   start_page;
  logic [3:0]   cfg_window;
  logic [23:0]  cfg_threshold;
  logic         cfg_load;
  logic [23:0]  status_growth;
  logic         status_flag;
  logic         status_toggle;

  bvd_acs_array u_acs_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bm_valid     (bm_valid),
    .bm_slot      (bm_slot),
    .bm_metric    (bm_metric),
    .bm_difference (bm_difference),
    .acs_valid    (acs_valid),
    .acs_slot     (acs_slot),
    .acs_decision (acs_decision),
    .acs_metric   (acs_metric),
    .acs_pointer  (acs_pointer)
  );

  bvd_align_monitor u_align_monitor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .acs_valid     (acs_valid),
    .acs_slot      (acs_slot),
    .acs_metric    (acs_metric),
    .acs_pointer   (acs_pointer),
    .cfg_window    (cfg_window),
    .cfg_threshold (cfg_threshold),
    .cfg_load      (cfg_load),
    .start_valid   (start_valid),
    .start_state   (start_state),
    .start_page    (start_page),
    .status_growth (status_growth),
    .status_flag   (status_flag),
    .status_toggle (status_toggle)
  );

  // Survivor memory, choice delay and output
  logic         tb_valid;
  logic [3:0]   tb_step;
  logic [127:0] pt_choice;

  bvd_traceback u_traceback (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acs_valid    (acs_valid),
    .acs_slot     (acs_slot),
    .acs_decision (acs_decision),
    .start_valid  (start_valid),
    .start_state  (start_state),
    .start_page   (start_page),
    .tb_valid     (tb_valid),
    .tb_step      (tb_step)
  );

  bvd_pt_delay #(
    .DELAY (PT_DELAY)
  ) u_pt_delay (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bm_choice (bm_choice),
    .pt_choice (pt_choice)
  );

  bvd_output u_output (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tb_valid  (tb_valid),
    .tb_step   (tb_step),
    .pt_choice (pt_choice),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Register ring
  bvd_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .status_growth  (status_growth),
    .status_flag    (status_flag),
    .status_toggle  (status_toggle),
    .cfg_window     (cfg_window),
    .cfg_threshold  (cfg_threshold),
    .cfg_load       (cfg_load),
    .cfg_erase_enable (cfg_erase_enable)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
