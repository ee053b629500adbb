// Survivor reads against the writes of the same entry, every cycle from reset
`timescale 1ns/1ps

package read_clear;
  int errors = 0;
endpackage

module read_clear_check (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] acs_slot,
  input logic [7:0] read_address
);

  localparam int Entries = 256;
  localparam int LeadLimit = 63;
  localparam int AgeLimit = 67;
  localparam int ReportLimit = 20;

  task automatic fail(string message);
    read_clear::errors++;
    if (read_clear::errors <= ReportLimit) begin
      $display("BENCH FAIL read_clear: %s", message);
      $error("read_clear: %s", message);
    end
  endtask

  // Every cycle writes entry acs_slot at its end. The count holds 0 for some
  // cycles after a reset and then advances by one every cycle, bubbles
  // included, so an entry read with a lead of d slots over the count is not
  // written for at least d cycles, in the hold as in running.
  int cycle;
  bit moved;
  logic [7:0] last_slot;
  int written [Entries];
  logic [7:0] lead;
  int age;

  always @(negedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      cycle = 0;
      moved = 0;
      last_slot = '0;
      foreach (written[i])
        written[i] = -1;
    end else if ($isunknown({acs_slot, read_address})) begin
      fail($sformatf("cycle %0d: slot %h, read address %h", cycle, acs_slot, read_address));
    end else begin
      // Count
      if (moved && acs_slot != last_slot + 8'd1)
        fail($sformatf("cycle %0d: slot %02h after %02h in running", cycle, acs_slot, last_slot));
      if (!moved && acs_slot != last_slot && acs_slot != 8'd1)
        fail($sformatf("cycle %0d: slot %02h after the hold at %02h", cycle, acs_slot, last_slot));
      moved |= acs_slot != last_slot;

      // Next write of the entry read
      lead = read_address - acs_slot;
      if (lead < 8'(LeadLimit))
        fail($sformatf("cycle %0d: entry %02h read while slot %02h is written, %0d cycles before its next write",
                       cycle, read_address, acs_slot, lead));

      // Last write of the entry read. An entry not written since the reset
      // holds no decisions that a trace uses, because its tag is clear.
      if (written[read_address] >= 0) begin
        age = cycle - written[read_address];
        if (age < AgeLimit)
          fail($sformatf("cycle %0d: entry %02h read %0d cycles after its write", cycle, read_address, age));
      end

      written[acs_slot] = cycle;
      last_slot = acs_slot;
      cycle++;
    end
  end

endmodule

bind bvd_traceback read_clear_check u_read_clear_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .acs_slot     (acs_slot),
  .read_address (read_address)
);
