// Rounding shift, int8 saturation and optional ReLU of one accumulator.
module requantizer
  import conv_pkg::*;
(
  input  logic [ACC_W-1:0] accumulator,
  input  logic [3:0]       shift,
  input  logic             relu,
  output logic [7:0]       result
);

  logic signed [ACC_W-1:0] value;
  logic signed [ACC_W-1:0] truncated;
  logic [15:0] round_bits;
  logic round_up;
  logic above;
  logic below;
  logic [7:0] saturated;

  // ROUND AND SHIFT
  // (A + 2^(s-1)) >>> s equals (A >>> s) plus bit s-1 of A. The rounding is
  // then an increment after the shift, which cannot overflow.
  assign value = accumulator;
  assign truncated = value >>> shift;
  assign round_bits = {accumulator[14:0], 1'b0};
  assign round_up = round_bits[shift];

  // SATURATE
  assign above = !truncated[ACC_W-1] && ((truncated[ACC_W-2:7] != '0) || (round_up && (&truncated[6:0])));
  assign below = truncated[ACC_W-1] && (truncated[ACC_W-2:7] != '1);
  assign saturated = above ? 8'h7f : below ? 8'h80 : truncated[7:0] + {7'd0, round_up};

  // RELU
  assign result = (relu && saturated[7]) ? 8'h00 : saturated;

endmodule
