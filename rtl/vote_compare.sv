// Compare of a group of copy bits with their vote, with an OR for each field range.
module vote_compare #(
  parameter int                      WIDTH     = 1,
  parameter int                      RANGES    = 1,
  parameter logic [RANGES-1:0][7:0]  RANGE_MSB = 8'(WIDTH - 1)  // last bit of each range, rising
) (
  input  logic [WIDTH-1:0]  copy,
  input  logic [WIDTH-1:0]  voted,
  output logic [RANGES-1:0] range_differ,
  output logic              differ
);

  logic [WIDTH-1:0] mismatch;

  assign mismatch = copy ^ voted;

  for (genvar range = 0; range < RANGES; range++) begin : g_range
    if (range == 0) begin : g_first
      assign range_differ[range] = |mismatch[RANGE_MSB[range]:0];
    end else begin : g_next
      assign range_differ[range] = |mismatch[RANGE_MSB[range]:RANGE_MSB[range-1]+1];
    end
  end

  assign differ = |range_differ;

endmodule
