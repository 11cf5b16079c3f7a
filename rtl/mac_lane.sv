// One MAC lane: signed 8x8 product and 20-bit wrapping accumulator.
module mac_lane
  import conv_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       activation,          // voted multiplier input
  input  logic [7:0]       weight,
  input  logic [15:0]      product_voted,
  input  logic [ACC_W-1:0] accumulator_voted,
  input  logic             wrap_voted,
  input  logic             beat_valid,          // voted product stage
  input  logic             beat_first,
  input  logic             clear,
  input  logic [15:0]      product_flip,
  input  logic [ACC_W-1:0] accumulator_flip,

  output logic [15:0]      product_q,
  output logic [ACC_W-1:0] accumulator_q,
  output logic             wrap_q
);

  logic signed [15:0] activation_wide;
  logic signed [15:0] weight_wide;
  logic signed [15:0] product;
  logic [ACC_W-1:0] addend;
  logic [ACC_W-1:0] sum;
  logic overflow;
  logic [ACC_W-1:0] accumulator_next;
  logic wrap_next;

  // PRODUCT
  assign activation_wide = {{8{activation[7]}}, activation};
  assign weight_wide = {{8{weight[7]}}, weight};
  assign product = activation_wide * weight_wide;

  // ACCUMULATE
  // The first-beat select follows the adder to keep it off the carry chain
  assign addend = {{(ACC_W - 16){product_voted[15]}}, product_voted};
  assign sum = accumulator_voted + addend;
  assign overflow = !beat_first && (accumulator_voted[ACC_W-1] == addend[ACC_W-1])
                    && (sum[ACC_W-1] != accumulator_voted[ACC_W-1]);
  assign accumulator_next = !beat_valid ? accumulator_voted : beat_first ? addend : sum;

  // STICKY WRAP FLAG
  // An overflow in the clearing cycle survives the clear
  assign wrap_next = (wrap_voted && !clear) || (beat_valid && overflow);

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      accumulator_q <= '0;
      wrap_q <= 1'b0;
    end else begin
      product_q <= product ^ product_flip;
      accumulator_q <= accumulator_next ^ accumulator_flip;
      wrap_q <= wrap_next;
    end
  end

endmodule
