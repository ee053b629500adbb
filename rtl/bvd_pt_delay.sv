// Parallel-transition choices held in four macros for DELAY cycles
module bvd_pt_delay #(
  parameter int DELAY = 197
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] bm_choice,
  output logic [127:0] pt_choice
);

  // The read address is taken two cycles early, one for the macro's own input
  // register and one for the read data register in the wrapper.
  localparam logic [8:0] READ_OFFSET = 9'(DELAY - 2);

  logic [8:0] write_address;
  logic [8:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_address <= '0;
    else
      write_address <= write_address + 9'd1;
  end

  assign read_address = write_address - READ_OFFSET;

  bvd_sram_512x32 u_delay_0 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (bm_choice[31:0]),
    .read_address  (read_address),
    .read_data     (pt_choice[31:0])
  );

  bvd_sram_512x32 u_delay_1 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (bm_choice[63:32]),
    .read_address  (read_address),
    .read_data     (pt_choice[63:32])
  );

  bvd_sram_512x32 u_delay_2 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (bm_choice[95:64]),
    .read_address  (read_address),
    .read_data     (pt_choice[95:64])
  );

  bvd_sram_512x32 u_delay_3 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (bm_choice[127:96]),
    .read_address  (read_address),
    .read_data     (pt_choice[127:96])
  );

endmodule
