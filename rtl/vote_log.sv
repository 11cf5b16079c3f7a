// Disagreement log of one set of the top, kept out of the vote.
module vote_log #(
  parameter int STATE_W   = 143,
  parameter int CONTROL_W = 20,
  parameter int WIDTH     = STATE_W + CONTROL_W + 1
) (
  input  logic             clk,
  input  logic             rst_n,           // core_rst_n_major
  input  logic             clear,           // registered CLEAR strobe of the set

  input  logic [WIDTH-1:0] copy,            // {busy, result FIFO control, sequencer state}
  input  logic [WIDTH-1:0] voted,

  output logic             flag,
  output logic [7:0]       count
);

  logic state_differ;
  logic control_differ;
  logic differ;
  logic differ_q;
  logic clear_q;
  logic flag_q;
  logic [7:0] count_q;

  // COMPARES
  // Each group is compared in a module of its own, so that the sequencer compares can stand in
  // the set's band at their votes and the control compares beside the result FIFO copy.
  vote_compare #(
    .WIDTH(STATE_W)
  ) u_state (
    .copy  (copy[STATE_W-1:0]),
    .voted (voted[STATE_W-1:0]),
    .differ(state_differ)
  );

  vote_compare #(
    .WIDTH(CONTROL_W)
  ) u_control (
    .copy  (copy[STATE_W +: CONTROL_W]),
    .voted (voted[STATE_W +: CONTROL_W]),
    .differ(control_differ)
  );

  assign differ = state_differ | control_differ | (copy[WIDTH-1] ^ voted[WIDTH-1]);

  // COMPARE STAGE
  // The votes settle late in the cycle, so the OR of the compares is registered before the count,
  // and the clear strobe with it. A cycle's disagreement reaches the count one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      differ_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      differ_q <= differ;
      clear_q <= clear;
    end
  end

  // STICKY STATE
  // A disagreement in the clearing cycle still counts after the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= 1'b0;
      count_q <= 8'd0;
    end else if (clear_q) begin
      flag_q <= differ_q;
      count_q <= {7'd0, differ_q};
    end else begin
      flag_q <= flag_q | differ_q;
      count_q <= (count_q == 8'hff) ? 8'hff : count_q + {7'd0, differ_q};
    end
  end

  assign flag = flag_q;
  assign count = count_q;

endmodule
