// Bitwise majority of three copies of a vector.
module majority_voter #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] voted
);

  assign voted = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

endmodule
