// Gate patch of release 1.1 on the released top: new register file registers and the gates at the inputs of changed registers.
module eco1_glue (
  input  logic             clk,
  input  logic [2:0]       set_rst_n,          // core_rst_n_set

  // REGISTER ACCESS
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [13:0]      access_wdata,

  // TOP LOGS
  input  logic [2:0]       log_flag,
  input  logic [2:0][7:0]  log_count,

  // INJECTION STROBES
  input  logic [2:0][6:0]  top_bit_q,
  input  logic [2:0]       top_valid_q,
  input  logic [2:0]       top_valid_d,        // released next value
  output logic [2:0]       top_valid_next,
  input  logic [2:0]       result_valid_q,
  input  logic [2:0]       result_valid_d,     // released next value
  output logic [2:0]       result_valid_next,

  // SEQUENCER STATE BITS 128 TO 142 AND BUSY
  input  logic [2:0][14:0] state_d,            // released next value
  output logic [2:0][14:0] state_next,
  input  logic [2:0]       busy_d,             // released next value
  output logic [2:0]       busy_next,

  // RESPONSE AND INTERRUPT
  input  logic [31:0]      rdata_d,            // released next value
  output logic [31:0]      rdata_next,
  input  logic             error_d,            // released next value
  output logic             error_next,
  input  logic             irq_d,              // released next value
  output logic             irq_next
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h003;
  localparam logic [9:0] ADDR_TOP_LOG = 10'h00a;
  localparam logic [9:0] ADDR_INJ_TOP = 10'h02a;

  logic top_write;
  logic irq_enable_write;
  logic read;
  logic [2:0] log_enable;
  logic [2:0] log_enable_voted;
  logic log_enable_shown;
  logic any_flag;
  logic [31:0] top_log;
  logic [31:0] added;

  // DECODE
  // INJ_TOP and IRQ_EN are always accepted, so no refusal term is needed here.
  assign top_write = access_valid & access_write & (access_address == ADDR_INJ_TOP);
  assign irq_enable_write = access_valid & access_write & (access_address == ADDR_IRQ_EN);
  assign read = access_valid & ~access_write;

  // PER SET
  for (genvar set = 0; set < 3; set++) begin : g_set
    logic hold_q;
    logic high_valid_q;
    logic log_enable_q;
    logic chosen;
    logic holding;

    // Each copy reloads from a voter of its own, which synthesis keeps apart as a module
    majority_voter #(.WIDTH(1)) u_log_enable_voter (
      .in_a (log_enable[0]),
      .in_b (log_enable[1]),
      .in_c (log_enable[2]),
      .voted(log_enable_voted[set])
    );

    assign chosen = access_wdata[0] & (access_wdata[2:1] == 2'(set));
    assign holding = hold_q & ~top_write;

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        hold_q <= 1'b0;
        high_valid_q <= 1'b0;
        log_enable_q <= 1'b0;
      end else begin
        hold_q <= top_write ? (chosen & access_wdata[13]) : hold_q;
        high_valid_q <= (top_write & chosen & access_wdata[12] & (access_wdata[4:3] == 2'b01)) | (holding & high_valid_q);
        log_enable_q <= irq_enable_write ? access_wdata[5] : log_enable_voted[set];
      end
    end

    assign log_enable[set] = log_enable_q;
    assign top_valid_next[set] = top_valid_d[set] | (holding & top_valid_q[set]);
    assign result_valid_next[set] = result_valid_d[set] | (holding & result_valid_q[set]);

    for (genvar bit_number = 0; bit_number < 15; bit_number++) begin : g_state
      assign state_next[set][bit_number] = state_d[set][bit_number] ^ (high_valid_q & (top_bit_q[set] == 7'(bit_number)));
    end
    assign busy_next[set] = busy_d[set] ^ (high_valid_q & (top_bit_q[set] == 7'd15));
  end

  assign log_enable_shown = log_enable_voted[0];

  // READ DATA
  // Release 1.0 refuses a read of TOP_LOG with zero data, so its terms are ORed in and its error cleared.
  assign any_flag = |log_flag;
  assign top_log = {log_count[2], log_count[1], log_count[0], 5'd0, log_flag};

  always_comb begin
    added = '0;
    if (read && (access_address == ADDR_TOP_LOG)) begin
      added = top_log;
    end
    added[0] = added[0] | (read & (access_address == ADDR_ID));
    added[11] = added[11] | (read & (access_address == ADDR_STATUS) & any_flag);
    added[5] = added[5] | (read & (access_address == ADDR_IRQ_EN) & log_enable_shown);
  end

  assign rdata_next = rdata_d | added;
  assign error_next = error_d & ~(read & (access_address == ADDR_TOP_LOG));
  assign irq_next = irq_d | (log_enable_shown & any_flag);

endmodule
