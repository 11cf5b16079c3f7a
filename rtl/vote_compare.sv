// Compare of a group of copy bits with their vote.
module vote_compare #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] copy,
  input  logic [WIDTH-1:0] voted,
  output logic             differ
);

  assign differ = |(copy ^ voted);

endmodule
