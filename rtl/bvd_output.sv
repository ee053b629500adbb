// Uncoded bits of the decoded subset, differential decoding and output port
module bvd_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tb_valid,
  input  logic [3:0]   tb_step,
  input  logic [127:0] pt_choice,
  output logic         out_valid,
  output logic [10:0]  out_data
);

  // Subset choice
  logic       pick_valid;
  logic [2:0] coded;
  logic [7:0] uncoded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= tb_valid;
  end

  always_ff @(posedge clk) begin
    coded <= tb_step[3:1];
    uncoded <= pt_choice[8*tb_step +: 8];
  end

  // Differential decoding, u = v - v' mod 8
  logic [2:0] rotation;
  logic [2:0] previous_rotation;
  logic [2:0] difference;

  assign rotation = {uncoded[7], uncoded[4], uncoded[0]};
  assign difference = rotation - previous_rotation;

  // out_data holds the last word between valid cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_rotation <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= pick_valid;
      if (pick_valid) begin
        previous_rotation <= rotation;
        out_data <= {difference[2], uncoded[6:5], difference[1], uncoded[3:1], difference[0], coded};
      end
    end
  end

endmodule
