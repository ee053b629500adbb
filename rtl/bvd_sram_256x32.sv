// Survivor memory macro with its read data register
module bvd_sram_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (1'b0),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // The macro drives dout1 after the falling edge and holds it only until
  // about 1 ns after the next rising edge, so we capture it at that edge on
  // the macro's own clock leaf.
  always_ff @(posedge clk)
    read_data <= macro_data;

endmodule
