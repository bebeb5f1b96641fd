module band_output (
  input         clk,
  input         rst,
  input  [13:0] rotated_i,
  input  [13:0] rotated_q,
  input  [8:0]  pilot_i,
  input  [8:0]  pilot_q,
  input         marker,
  output [11:0] dac_i,
  output [11:0] dac_q,
  output        dac_mark
);

  reg [11:0] sum_i;
  reg [11:0] sum_q;
  reg        sum_mark;
  reg [11:0] dac_i_q;
  reg [11:0] dac_q_q;
  reg        dac_mark_q;

  // pilots added, saturated to 12 bits
  wire [14:0] total_i = {rotated_i[13], rotated_i} + {{6{pilot_i[8]}}, pilot_i};
  wire [14:0] total_q = {rotated_q[13], rotated_q} + {{6{pilot_q[8]}}, pilot_q};

  always @(posedge clk) begin
    sum_i <= saturate(total_i);
    sum_q <= saturate(total_q);
    sum_mark <= marker;
  end

  // port registers in offset binary, mid-scale in reset
  // The sign bit is inverted ahead of the register, so the register resets
  // to 1.
  always @(posedge clk) begin
    if (rst) begin
      dac_i_q <= 12'h800;
      dac_q_q <= 12'h800;
      dac_mark_q <= 1'b0;
    end else begin
      dac_i_q <= {~sum_i[11], sum_i[10:0]};
      dac_q_q <= {~sum_q[11], sum_q[10:0]};
      dac_mark_q <= sum_mark;
    end
  end

  function [11:0] saturate;
    input [14:0] value;
    begin
      if (value[14:11] == {4{value[11]}})
        saturate = value[11:0];
      else
        saturate = value[14] ? 12'h800 : 12'h7ff;
    end
  endfunction

  assign dac_i = dac_i_q;
  assign dac_q = dac_q_q;
  assign dac_mark = dac_mark_q;

endmodule
