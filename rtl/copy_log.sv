// Disagreement log of one copy, kept out of the vote.
module copy_log (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [9:0] mismatch,        // per boundary, masks applied
  input  logic       uncorrectable,   // fresh read with no two words equal
  input  logic       clear,
  input  logic       reload_start,

  output logic       flag_q,
  output logic       uncorr_q,
  output logic [7:0] count_q,
  output logic       recorded_q,
  output logic [3:0] boundary_q
);

  logic any_mismatch;
  logic [3:0] lowest;

  assign any_mismatch = |mismatch;

  // LOWEST BOUNDARY
  always_comb begin
    lowest = 4'd0;
    for (int index = 9; index >= 0; index--) begin
      if (mismatch[index]) begin
        lowest = 4'(index);
      end
    end
  end

  // CLOCK GATE
  // The log changes only on a clear, a reload start, a mismatch, an uncorrectable read, or while a
  // boundary is held without a record.
  logic log_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (clear || reload_start || any_mismatch || uncorrectable || (|boundary_q)),
    .scan_en  (scan_en),
    .gated_clk(log_clk)
  );

  // STICKY STATE
  // A disagreement in the clearing cycle still counts after the clear
  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= 1'b0;
      uncorr_q <= 1'b0;
      count_q <= 8'd0;
      recorded_q <= 1'b0;
      boundary_q <= 4'd0;
    end else begin
      flag_q <= (flag_q && !reload_start) || any_mismatch;
      uncorr_q <= (uncorr_q && !clear) || uncorrectable;

      if (clear) begin
        count_q <= {7'd0, any_mismatch};
      end else if (any_mismatch && (count_q != 8'hff)) begin
        count_q <= count_q + 8'd1;
      end

      if (clear || !recorded_q) begin
        recorded_q <= any_mismatch;
        boundary_q <= lowest;
      end
    end
  end

endmodule
