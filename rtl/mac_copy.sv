// One voted copy of the MAC datapath with its activation SRAM and log.
module mac_copy
  import conv_pkg::*;
#(
  localparam int CONTROL_W = 23,   // control_t
  localparam int MULTIPLIER_W = 8 + 8 * LANES,
  localparam int STATE_W = CMD_W + 6 + WGT_W + CONTROL_W + WORD_W + MULTIPLIER_W + 16 * LANES
                           + ACC_W * LANES + LANES + 16 * LANES + COPIES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         part_index,
  input  logic [COPIES-1:0]  copy_select,     // one-hot, own index

  // OWN SET
  input  cmd_t               cmd,
  input  logic               wgt_valid,
  input  logic [WGT_W-1:0]   wgt_data,
  input  logic [3:0]         cfg_shift,
  input  logic               cfg_relu,
  input  logic               cfg_clear,
  input  logic               inject_here,
  input  logic               inject_sram,
  input  logic [10:0]        inject_target,   // {group, bit}

  // VOTING
  output logic [STATE_W-1:0] state,
  input  logic [STATE_W-1:0] peer_a,
  input  logic [STATE_W-1:0] peer_b,
  input  logic [COPIES-1:0]  flags,           // copy k in bit k

  // COMMON PART
  output logic [WORD_W-1:0]  read_word,
  output logic               read_drain,
  output logic [LANES-1:0]   wrap,
  output logic               log_flag,
  output logic               log_uncorr,
  output logic [7:0]         log_count,
  output logic [4:0]         log_first
);

  // STATE LAYOUT
  localparam int CMD_LSB = 0;
  localparam int CONFIG_LSB = CMD_LSB + CMD_W;
  localparam int CLEAR_LSB = CONFIG_LSB + 5;
  localparam int WEIGHT_LSB = CLEAR_LSB + 1;
  localparam int CONTROL_LSB = WEIGHT_LSB + WGT_W;
  localparam int READ_LSB = CONTROL_LSB + CONTROL_W;
  localparam int MULTIPLIER_LSB = READ_LSB + WORD_W;
  localparam int PRODUCT_LSB = MULTIPLIER_LSB + MULTIPLIER_W;
  localparam int ACCUMULATOR_LSB = PRODUCT_LSB + 16 * LANES;
  localparam int WRAP_LSB = ACCUMULATOR_LSB + ACC_W * LANES;
  localparam int RESULT_LSB = WRAP_LSB + LANES;
  localparam int RELOAD_LSB = RESULT_LSB + 16 * LANES;

  // CONTROL DELAY LINE
  typedef struct packed {
    logic drain;
    logic read;
    logic pad;
    logic [1:0] sel;
    logic last;
    logic first;
    logic valid;
  } access_stage_t;

  typedef struct packed {
    logic drain;
    logic fresh;
    logic pad;
    logic [1:0] sel;
    logic last;
    logic first;
    logic valid;
  } read_stage_t;

  typedef struct packed {
    logic last;
    logic first;
    logic valid;
  } beat_stage_t;

  typedef struct packed {
    logic result_load;        // edge n+6
    beat_stage_t product;     // edge n+5
    beat_stage_t multiply;    // edge n+4
    read_stage_t read;        // edge n+3
    access_stage_t access;    // edge n+2
  } control_t;

  // REGISTERS
  cmd_t cmd_q;
  logic [4:0] config_q;                   // {relu, shift}
  logic clear_q;
  logic [WGT_W-1:0] weight_q;
  control_t control_q;
  logic [WORD_W-1:0] read_q;
  logic [MULTIPLIER_W-1:0] multiplier_q;  // {lane weights, activation}
  logic [16*LANES-1:0] product_q;
  logic [ACC_W*LANES-1:0] accumulator_q;
  logic [LANES-1:0] wrap_q;
  logic [16*LANES-1:0] result_q;          // {previous result, result}
  logic [COPIES-1:0] reload_q;
  logic settled_q;
  logic inject_valid_q;
  logic inject_sram_q;
  logic [3:0] inject_group_q;
  logic [6:0] inject_bit_q;
  logic control_clk;                      // config, clear, reload, settled and injection valid
  logic result_clk;

  // VOTE
  logic [STATE_W-1:0] voted;
  cmd_t cmd_voted;
  logic [4:0] config_voted;
  logic clear_voted;
  logic [WGT_W-1:0] weight_voted;
  control_t control_voted;
  logic [WORD_W-1:0] read_voted;
  logic [MULTIPLIER_W-1:0] multiplier_voted;
  logic [16*LANES-1:0] product_voted;
  logic [ACC_W*LANES-1:0] accumulator_voted;
  logic [LANES-1:0] wrap_voted;
  logic [16*LANES-1:0] result_voted;
  logic [COPIES-1:0] reload_voted;

  assign state = {reload_q, result_q, wrap_q, accumulator_q, product_q, multiplier_q, read_q,
                  control_q, weight_q, clear_q, config_q, cmd_q};

  majority_voter #(
    .WIDTH(STATE_W)
  ) u_voter (
    .in_a (state),
    .in_b (peer_a),
    .in_c (peer_b),
    .voted(voted)
  );

  assign cmd_voted = voted[CMD_LSB +: CMD_W];
  assign config_voted = voted[CONFIG_LSB +: 5];
  assign clear_voted = voted[CLEAR_LSB];
  assign weight_voted = voted[WEIGHT_LSB +: WGT_W];
  assign control_voted = voted[CONTROL_LSB +: CONTROL_W];
  assign read_voted = voted[READ_LSB +: WORD_W];
  assign multiplier_voted = voted[MULTIPLIER_LSB +: MULTIPLIER_W];
  assign product_voted = voted[PRODUCT_LSB +: 16*LANES];
  assign accumulator_voted = voted[ACCUMULATOR_LSB +: ACC_W*LANES];
  assign wrap_voted = voted[WRAP_LSB +: LANES];
  assign result_voted = voted[RESULT_LSB +: 16*LANES];
  assign reload_voted = voted[RELOAD_LSB +: COPIES];

  // INJECTION
  logic [127:0] inject_bits;
  logic [8:0] inject_group;
  logic [CMD_W-1:0] cmd_flip;
  logic [4:0] config_flip;
  logic [WGT_W-1:0] weight_flip;
  logic [CONTROL_W-1:0] control_flip;
  logic [WORD_W-1:0] read_flip;
  logic [MULTIPLIER_W-1:0] multiplier_flip;
  logic [16*LANES-1:0] product_flip;
  logic [ACC_W*LANES-1:0] accumulator_flip;
  logic [16*LANES-1:0] result_flip;
  logic [WORD_W-1:0] sram_flip;
  logic inject_waits;
  logic sram_read;
  logic sram_write;

  assign inject_bits = 128'(1) << inject_bit_q;

  always_comb begin
    for (int group = 0; group < 9; group++) begin
      inject_group[group] = inject_valid_q && !inject_sram_q && (inject_group_q == 4'(group));
    end
  end

  assign cmd_flip = inject_group[0] ? inject_bits[CMD_W-1:0] : '0;
  assign config_flip = inject_group[1] ? inject_bits[4:0] : '0;
  assign weight_flip = inject_group[2] ? inject_bits[WGT_W-1:0] : '0;
  assign control_flip = inject_group[3] ? inject_bits[CONTROL_W-1:0] : '0;
  assign read_flip = inject_group[4] ? inject_bits[WORD_W-1:0] : '0;
  assign multiplier_flip = inject_group[5] ? inject_bits[MULTIPLIER_W-1:0] : '0;
  assign product_flip = inject_group[6] ? inject_bits[16*LANES-1:0] : '0;
  assign accumulator_flip = inject_group[7] ? inject_bits[ACC_W*LANES-1:0] : '0;
  assign result_flip = inject_group[8] ? inject_bits[16*LANES-1:0] : '0;
  assign sram_flip = (inject_valid_q && inject_sram_q) ? inject_bits[WORD_W-1:0] : '0;

  // A request on the weight or read register waits for that register's next
  // load, and one on the SRAM for its next write. Both registers are compared
  // only after a load.
  always_comb begin
    if (inject_sram_q) begin
      inject_waits = !sram_write;
    end else if (inject_group_q == 4'd2) begin
      inject_waits = !wgt_valid;
    end else if (inject_group_q == 4'd4) begin
      inject_waits = !control_voted.access.read;
    end else begin
      inject_waits = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_sram_q <= 1'b0;
      inject_group_q <= 4'd0;
      inject_bit_q <= 7'd0;
    end else if (inject_here) begin
      inject_sram_q <= inject_sram;
      inject_group_q <= inject_target[10:7];
      inject_bit_q <= inject_target[6:0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_valid_q <= 1'b0;
    end else begin
      inject_valid_q <= inject_here || (inject_valid_q && inject_waits);
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= cmd ^ cmd_flip;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= '0;
      clear_q <= 1'b0;
    end else begin
      config_q <= {cfg_relu, cfg_shift} ^ config_flip;
      clear_q <= cfg_clear;
    end
  end

  // WEIGHT REGISTER
  // The bank is gated because every block loads its weight word before the first beat
  logic weight_clk;

  clock_gate u_weight_gate (
    .clk      (clk),
    .enable   (wgt_valid),
    .scan_en  (scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_q <= '0;
    end else begin
      weight_q <= wgt_data ^ weight_flip;
    end
  end

  // SRAM PORT
  logic reloading;
  logic [16*LANES+7:0] result_bytes;
  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] sram_data;

  assign reloading = |(reload_voted & copy_select);
  assign sram_read = (cmd_voted.op == OP_READ) || (cmd_voted.op == OP_DRAIN) || (cmd_voted.op == OP_RL_READ);
  assign sram_write = (cmd_voted.op == OP_WRITE) || (cmd_voted.op == OP_LOAD)
                      || ((cmd_voted.op == OP_RL_WRITE) && reloading);

  // A WRITE takes four bytes of the last two group results, the previous one in the low bytes
  assign result_bytes = {8'd0, result_voted[0 +: 8*LANES], result_voted[8*LANES +: 8*LANES]};

  always_comb begin
    case (cmd_voted.op)
      OP_WRITE: write_word = result_bytes[8 * cmd_voted.pack +: WORD_W];
      OP_LOAD: write_word = weight_voted[WORD_W * part_index +: WORD_W];
      default: write_word = read_voted;
    endcase
  end

  sram_512x32 u_sram (
    .clk         (clk),
    .write_enable(sram_write),
    .read_enable (sram_read),
    .address     (cmd_voted.addr),
    .write_data  (write_word ^ sram_flip),
    .read_data   (sram_data)
  );

  // CONTROL DELAY LINE
  control_t control_next;

  always_comb begin
    control_next.access.valid = cmd_voted.valid;
    control_next.access.first = cmd_voted.first;
    control_next.access.last = cmd_voted.last;
    control_next.access.sel = cmd_voted.sel;
    control_next.access.pad = cmd_voted.pad;
    control_next.access.read = sram_read;
    control_next.access.drain = cmd_voted.op == OP_DRAIN;

    control_next.read.valid = control_voted.access.valid;
    control_next.read.first = control_voted.access.first;
    control_next.read.last = control_voted.access.last;
    control_next.read.sel = control_voted.access.sel;
    control_next.read.pad = control_voted.access.pad;
    control_next.read.fresh = control_voted.access.read;
    control_next.read.drain = control_voted.access.drain;

    control_next.multiply.valid = control_voted.read.valid;
    control_next.multiply.first = control_voted.read.first;
    control_next.multiply.last = control_voted.read.last;

    control_next.product = control_voted.multiply;

    control_next.result_load = control_voted.product.valid && control_voted.product.last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
    end else begin
      control_q <= control_next ^ control_flip;
    end
  end

  // READ REGISTER
  // Gating keeps a load mux off the path from the macro output
  logic read_clk;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (control_voted.access.read),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= sram_data ^ read_flip;
    end
  end

  // MULTIPLIER INPUT
  logic [7:0] activation;
  logic [8*LANES-1:0] lane_weights;

  assign activation = control_voted.read.pad ? 8'd0 : read_voted[8*control_voted.read.sel +: 8];
  assign lane_weights = weight_voted[8*LANES*control_voted.read.sel +: 8*LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_q <= '0;
    end else begin
      multiplier_q <= {lane_weights, activation} ^ multiplier_flip;
    end
  end

  // LANES
  logic [8*LANES-1:0] requantized;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mac_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .activation       (multiplier_voted[7:0]),
      .weight           (multiplier_voted[8 + 8*lane +: 8]),
      .product_voted    (product_voted[16*lane +: 16]),
      .accumulator_voted(accumulator_voted[ACC_W*lane +: ACC_W]),
      .wrap_voted       (wrap_voted[lane]),
      .beat_valid       (control_voted.product.valid),
      .beat_first       (control_voted.product.first),
      .clear            (clear_voted),
      .product_flip     (product_flip[16*lane +: 16]),
      .accumulator_flip (accumulator_flip[ACC_W*lane +: ACC_W]),
      .product_q        (product_q[16*lane +: 16]),
      .accumulator_q    (accumulator_q[ACC_W*lane +: ACC_W]),
      .wrap_q           (wrap_q[lane])
    );

    requantizer u_requantizer (
      .accumulator(accumulator_voted[ACC_W*lane +: ACC_W]),
      .shift      (config_voted[3:0]),
      .relu       (config_voted[4]),
      .result     (requantized[8*lane +: 8])
    );
  end

  // RESULT REGISTER
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else if (control_voted.result_load) begin
      result_q <= {result_voted[0 +: 8*LANES], requantized} ^ result_flip;
    end else begin
      result_q <= result_voted ^ result_flip;
    end
  end

  // RELOAD STATE
  // Every copy holds the reload bits of all three copies, which lets the state
  // be voted like any other
  logic reload_start;
  logic reload_end;

  assign reload_start = (cmd_voted.op == OP_RL_MARK) && !cmd_voted.sel[0];
  assign reload_end = (cmd_voted.op == OP_RL_MARK) && cmd_voted.sel[0];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_q <= '0;
    end else if (reload_start) begin
      reload_q <= flags;
    end else if (reload_end) begin
      reload_q <= '0;
    end else begin
      reload_q <= reload_voted;
    end
  end

  // COMPARE
  // Compares start one cycle after the reset ends, because the registers still
  // hold their reset values in that cycle
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_q <= 1'b0;
    end else begin
      settled_q <= 1'b1;
    end
  end

  logic [STATE_W-1:0] difference;
  logic [9:0] mismatch;
  logic [WORD_W-1:0] peer_a_read;
  logic [WORD_W-1:0] peer_b_read;
  logic uncorrectable;

  assign difference = state ^ voted;

  always_comb begin
    mismatch[0] = |difference[CMD_LSB +: CMD_W];
    mismatch[1] = |difference[CONFIG_LSB +: 6];
    mismatch[2] = control_voted.read.valid && (|difference[WEIGHT_LSB +: WGT_W]);
    mismatch[3] = |difference[CONTROL_LSB +: CONTROL_W];
    mismatch[4] = control_voted.read.fresh && (|difference[READ_LSB +: WORD_W]);
    mismatch[5] = |difference[MULTIPLIER_LSB +: MULTIPLIER_W];
    mismatch[6] = |difference[PRODUCT_LSB +: 16*LANES];
    mismatch[7] = |difference[ACCUMULATOR_LSB +: ACC_W*LANES + LANES];
    mismatch[8] = |difference[RESULT_LSB +: 16*LANES];
    mismatch[9] = |difference[RELOAD_LSB +: COPIES];
  end

  // CLOCK GATES
  // A holding register is clocked only where its next state can differ from its present one: a
  // load, an injection, or its copy differing from its vote. The config and clear registers follow
  // their inputs, so they compare the inputs with their present value instead.
  logic control_enable;
  logic result_enable;

  assign control_enable = ({cfg_relu, cfg_shift, cfg_clear} != {config_q, clear_q}) || inject_group[1]
                          || reload_start || reload_end || mismatch[9]
                          || inject_here || inject_valid_q || !settled_q;
  assign result_enable = control_voted.result_load || inject_group[8] || mismatch[8];

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_enable),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  assign peer_a_read = peer_a[READ_LSB +: WORD_W];
  assign peer_b_read = peer_b[READ_LSB +: WORD_W];
  assign uncorrectable = control_voted.read.fresh && (read_q != peer_a_read)
                         && (read_q != peer_b_read) && (peer_a_read != peer_b_read);

  // LOG
  logic log_recorded;
  logic [3:0] log_boundary;

  copy_log u_log (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mismatch     ((settled_q && !reloading) ? mismatch : 10'd0),
    .uncorrectable(uncorrectable),
    .clear        (clear_voted),
    .reload_start (reload_start),
    .flag_q       (log_flag),
    .uncorr_q     (log_uncorr),
    .count_q      (log_count),
    .recorded_q   (log_recorded),
    .boundary_q   (log_boundary)
  );

  assign log_first = {log_recorded, log_boundary};

  // COMMON PART
  assign read_word = read_q;
  assign read_drain = control_q.read.drain;
  assign wrap = wrap_q;

endmodule
