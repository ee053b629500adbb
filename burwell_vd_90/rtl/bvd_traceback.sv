// Survivor memory, backward trace and reorder buffer.
// The decisions of every slot are written to six macros at the slot's address,
// and its tag to a flip-flop file beside them. While page q is written, page
// q-2 is read backward from the start state that the monitor found at the end
// of page q-1. A 64-entry buffer whose address direction flips every page puts
// the decoded steps back in slot order.
//
// Cycle offsets. Slot k sits on acs_slot in cycle c(k) and is stored at the end
// of it. The read address in cycle c(k) is that of slot k-2 with the page bits
// advanced by two and the offset bits inverted, so page q-2 is read backward
// while page q is written. An entry is traced three cycles after its address,
// the first of a page in the cycle after start_valid, and enters the reorder
// buffer at the end of that cycle. Slot k leaves on tb_valid and tb_step in
// cycle c(k)+198.
module bvd_traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acs_valid,
  input  logic [7:0]   acs_slot,
  input  logic [191:0] acs_decision,
  input  logic         start_valid,
  input  logic [5:0]   start_state,
  input  logic [1:0]   start_page,
  output logic         tb_valid,
  output logic [3:0]   tb_step
);

  // Read address, two slots behind the write
  logic [7:0] slot_delay [2];
  logic [7:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay <= '{default: '0};
    end else begin
      slot_delay[0] <= acs_slot;
      slot_delay[1] <= slot_delay[0];
    end
  end

  assign read_address = slot_delay[1] ^ 8'b1011_1111;

  // Survivor macros
  logic [191:0] macro_data;

  bvd_sram_256x32 u_survivor_0 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (acs_slot),
    .write_data    (acs_decision[31:0]),
    .read_address  (read_address),
    .read_data     (macro_data[31:0])
  );

  bvd_sram_256x32 u_survivor_1 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (acs_slot),
    .write_data    (acs_decision[63:32]),
    .read_address  (read_address),
    .read_data     (macro_data[63:32])
  );

  bvd_sram_256x32 u_survivor_2 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (acs_slot),
    .write_data    (acs_decision[95:64]),
    .read_address  (read_address),
    .read_data     (macro_data[95:64])
  );

  bvd_sram_256x32 u_survivor_3 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (acs_slot),
    .write_data    (acs_decision[127:96]),
    .read_address  (read_address),
    .read_data     (macro_data[127:96])
  );

  bvd_sram_256x32 u_survivor_4 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (acs_slot),
    .write_data    (acs_decision[159:128]),
    .read_address  (read_address),
    .read_data     (macro_data[159:128])
  );

  bvd_sram_256x32 u_survivor_5 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (acs_slot),
    .write_data    (acs_decision[191:160]),
    .read_address  (read_address),
    .read_data     (macro_data[191:160])
  );

  // Tag file, gated per group of eight entries
  logic [255:0] tag_file;

  for (genvar g = 0; g < 32; g++) begin : g_tag_group
    logic       group_clk;
    logic [7:0] entries;

    bvd_clock_gate u_gate (
      .clk         (clk),
      .enable      (acs_slot[7:3] == 5'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar e = 0; e < 8; e++) begin : g_entry
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n)
          entries[e] <= 1'b0;
        else if (acs_slot[2:0] == 3'(e))
          entries[e] <= acs_valid;
      end
    end

    assign tag_file[8*g +: 8] = entries;
  end

  // Read data and tag to the trace
  logic [191:0] decisions;
  logic [2:0]   tag_delay;

  always_ff @(posedge clk)
    decisions <= macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tag_delay <= '0;
    else
      tag_delay <= {tag_delay[1:0], tag_file[read_address]};
  end

  // Trace recursion
  logic [5:0] state;
  logic [2:0] input_bits;
  logic [5:0] predecessor;
  logic       trace_tag;

  assign trace_tag = tag_delay[2];
  assign input_bits = decisions[3*state +: 3];

  assign predecessor[0] = state[5];
  assign predecessor[1] = state[0] ^ state[5] ^ input_bits[0];
  assign predecessor[2] = state[1] ^ input_bits[1] ^ input_bits[0];
  assign predecessor[3] = state[2] ^ input_bits[2];
  assign predecessor[4] = state[3] ^ input_bits[1];
  assign predecessor[5] = state[4] ^ input_bits[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= '0;
    else if (start_valid)
      state <= start_state;
    else if (trace_tag)
      state <= predecessor;
  end

  // Reorder address, direction by traced page
  logic [5:0] entry_count;
  logic       descending;
  logic [5:0] reorder_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      descending <= 1'b0;
    end else if (start_valid) begin
      entry_count <= '0;
      descending <= ~start_page[0];
    end else begin
      entry_count <= entry_count + 6'd1;
    end
  end

  assign reorder_address = entry_count ^ {6{descending}};

  // Reorder buffer, gated per group of eight entries. Every cycle reads the
  // entry that it overwrites, so the previous page leaves in slot order while
  // the next one comes in reversed.
  logic [4:0] reorder_word;
  logic [4:0] reorder_buffer [64];

  assign reorder_word = {trace_tag, input_bits, state[5]};

  for (genvar g = 0; g < 8; g++) begin : g_reorder_group
    logic       group_clk;
    logic [7:0] tags;
    logic [3:0] steps [8];

    bvd_clock_gate u_gate (
      .clk         (clk),
      .enable      (reorder_address[5:3] == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar e = 0; e < 8; e++) begin : g_entry
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n)
          tags[e] <= 1'b0;
        else if (reorder_address[2:0] == 3'(e))
          tags[e] <= reorder_word[4];
      end

      always_ff @(posedge group_clk) begin
        if (reorder_address[2:0] == 3'(e))
          steps[e] <= reorder_word[3:0];
      end

      assign reorder_buffer[8*g+e] = {tags[e], steps[e]};
    end
  end

  // Steps in slot order
  logic [4:0] reorder_read;

  assign reorder_read = reorder_buffer[reorder_address];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tb_valid <= 1'b0;
    else
      tb_valid <= reorder_read[4];
  end

  always_ff @(posedge clk)
    tb_step <= reorder_read[3:0];

  // start_valid at offset 4 of the page after start_page
  a_start_in_time : assert property (@(posedge clk) disable iff (!rst_n) start_valid |-> acs_slot == {start_page + 2'd1, 6'd4});

  // A read stays 63 to 189 cycles ahead of the next write of its entry. The
  // slot count holds 0 for some cycles after a reset, so the check starts once
  // the delayed count moves.
  a_read_clear : assert property (@(posedge clk) disable iff (!rst_n)
    slot_delay[0] != slot_delay[1] |-> 8'(read_address - acs_slot) inside {[8'd63:8'd189]});

endmodule
