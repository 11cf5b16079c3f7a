// Result FIFO in front of the result stream, with its control state held three times.
module result_stream (
  input  logic        clk,
  input  logic        rst_n,            // core_rst_n_major
  input  logic [2:0]  set_rst_n,        // core_rst_n_set, one per state copy

  input  logic [2:0]  drain_issue,      // per set: a DRAIN left the sequencer in this cycle
  input  logic [2:0]  drain_last,       // per set: that DRAIN reads the strip's last word
  output logic [2:0]  drain_credit,     // per set: another DRAIN may be issued
  output logic [2:0]  empty,            // per set: nothing stored and nothing in flight

  input  logic [2:0]  inject_valid,     // per set: invert one bit of its copy for one cycle
  input  logic [2:0][6:0] inject_bit,

  output logic [2:0][19:0] control_copy,  // per set: its own copy, for the top's log
  output logic [2:0][19:0] control_vote,  // per set: the vote that the copy steps from

  input  logic        arrive_valid,
  input  logic [31:0] arrive_data,
  input  logic [3:0]  arrive_parity,
  output logic        parity_error,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic [3:0]  res_parity,
  output logic        res_last,
  input  logic        res_ready
);

  typedef struct packed {
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [4:0] occupancy;
    logic [4:0] in_flight;
    logic       valid;
    logic       last_pending;
  } control_t;

  typedef struct packed {
    logic        last;
    logic [3:0]  parity;
    logic [31:0] data;
  } entry_t;

  localparam int CONTROL_W = $bits(control_t);

  control_t control_q [3];
  control_t control_voted [3];
  entry_t entry_q [16];

  logic arrive_last;
  logic [3:0] expected_parity;

  // CONTROL COPIES
  // Each copy steps from its own vote, so an upset in one copy is gone after one cycle
  for (genvar set = 0; set < 3; set++) begin : g_set
    control_t copy_q;
    control_t state;
    control_t next;
    logic push;
    logic pop;
    logic [5:0] committed;
    logic [CONTROL_W-1:0] flip;

    majority_voter #(.WIDTH($bits(control_t))) u_voter (
      .in_a (control_q[0]),
      .in_b (control_q[1]),
      .in_c (control_q[2]),
      .voted(control_voted[set])
    );

    assign state = control_voted[set];
    assign push = arrive_valid;
    assign pop = state.valid & res_ready;

    always_comb begin
      next = state;
      next.write_pointer = state.write_pointer + 4'(push);
      next.read_pointer = state.read_pointer + 4'(pop);
      next.occupancy = state.occupancy + 5'(push) - 5'(pop);
      next.in_flight = state.in_flight + 5'(drain_issue[set]) - 5'(arrive_valid);
      next.valid = next.occupancy != 5'd0;
      next.last_pending = (state.last_pending & ~(arrive_valid & (state.in_flight == 5'd1)))
                        | (drain_issue[set] & drain_last[set]);
    end

    // A bit number past the control's width shifts the bit out, so nothing is inverted
    assign flip = inject_valid[set] ? (CONTROL_W'(1) << inject_bit[set]) : '0;

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        copy_q <= '0;
      end else begin
        copy_q <= next ^ flip;
      end
    end

    assign control_q[set] = copy_q;
    assign control_copy[set] = copy_q;
    assign control_vote[set] = state;

    // CREDIT
    // Two free entries are asked for, so a sequencer whose issue flag lags its decision by one
    // cycle still cannot overfill the FIFO.
    assign committed = {1'b0, state.occupancy} + {1'b0, state.in_flight};
    assign drain_credit[set] = committed <= 6'd14;
    assign empty[set] = (state.occupancy == 5'd0) & (state.in_flight == 5'd0);
  end

  // ENTRIES
  // The word that brings the in-flight count to zero after the last DRAIN is the strip's last
  assign arrive_last = control_voted[0].last_pending & (control_voted[0].in_flight == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        entry_q[index] <= '0;
      end
    end else if (arrive_valid) begin
      entry_q[control_voted[0].write_pointer] <= {arrive_last, arrive_parity, arrive_data};
    end
  end

  // PARITY CHECK
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      expected_parity[byte_index] = ^arrive_data[8 * byte_index +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= arrive_valid & (arrive_parity != expected_parity);
    end
  end

  // STREAM
  assign res_valid = control_voted[0].valid;
  assign res_data = entry_q[control_voted[0].read_pointer].data;
  assign res_parity = entry_q[control_voted[0].read_pointer].parity;
  assign res_last = entry_q[control_voted[0].read_pointer].last;

  // CHECKS
  no_overflow: assert property (@(posedge clk) !(arrive_valid && (control_voted[0].occupancy == 5'd16)));

endmodule
