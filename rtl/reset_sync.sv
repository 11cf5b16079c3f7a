// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous, active low
  input  logic test_mode,
  input  logic force_low,   // one cycle: output low in the next cycle
  output logic rst_n_out
);

  logic meta_q;
  logic hold_q;

  // A forced cycle goes through the second flop, so the output still changes only at a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      hold_q <= meta_q & ~force_low;
    end
  end

  // Scan takes the reset straight from the port
  assign rst_n_out = test_mode ? rst_n : hold_q;

endmodule
