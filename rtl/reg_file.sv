// Register map of the convolution engine, with the configuration held three times.
module reg_file
  import conv_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,                // core_rst_n_major
  input  logic [2:0]      set_rst_n,            // core_rst_n_set, one per configuration copy

  // ACCESS
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_address,
  input  logic [31:0]     access_wdata,
  output logic            response_valid,
  output logic            response_error,
  output logic [31:0]     response_rdata,

  // CONFIGURATION AND STROBES, ONE PER SET
  output config_t [2:0]   configuration,
  output logic [2:0]      start,
  output logic [2:0]      clear,
  output inject_t [2:0]   copy_inject,
  output logic [2:0]      top_inject_valid,
  output logic [2:0][1:0] top_inject_target,
  output logic [2:0][6:0] top_inject_bit,
  output logic [2:0]      result_inject_valid,  // INJ_TOP target 4
  output logic [2:0]      top_inject_high,      // INJ_TOP target 5

  // STORE INJECTION
  output logic            store_inject_arm,
  output logic            store_inject_target,  // 0 line buffers, 1 weight store
  output logic [6:0]      store_inject_bit_a,
  output logic [6:0]      store_inject_bit_b,
  output logic            store_inject_double,

  // WEIGHT WRITE
  output logic            weight_write,
  output logic [8:0]      weight_address,
  output logic [127:0]    weight_data,

  // STATUS INPUTS
  input  logic [2:0]      busy,
  input  logic            uncorrectable,        // one-cycle events from here on
  input  logic            reloaded,
  input  logic [1:0]      ws_corrected,         // codes corrected in this cycle, 0 to 2
  input  logic            ws_double,
  input  logic            lb_corrected,
  input  logic            lb_double,
  input  logic            line_dropped,
  input  logic            overrun,
  input  logic            parity_error,
  input  logic [3:0][2:0] st_flag,
  input  logic [3:0][23:0] st_count,
  input  logic [3:0][14:0] st_first,
  input  logic [3:0][LANES-1:0] st_wrap,
  input  logic [2:0]      top_log_flag,         // per set
  input  logic [2:0][7:0] top_log_count,

  output logic            irq_core
);

  localparam logic [31:0] ID_VALUE = 32'h5743_4e03;

  // Word indexes, byte offset over 4
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h003;
  localparam logic [9:0] ADDR_CAPTURE = 10'h004;
  localparam logic [9:0] ADDR_TILE = 10'h005;
  localparam logic [9:0] ADDR_PROGRAM = 10'h006;
  localparam logic [9:0] ADDR_DROPPED = 10'h008;
  localparam logic [9:0] ADDR_SEC_COUNT = 10'h009;
  localparam logic [9:0] ADDR_TOP_LOG = 10'h00a;
  localparam logic [9:0] ADDR_WADDR = 10'h020;
  localparam logic [9:0] ADDR_WDATA0 = 10'h021;
  localparam logic [9:0] ADDR_WDATA3 = 10'h024;
  localparam logic [9:0] ADDR_INJ_COPY = 10'h028;
  localparam logic [9:0] ADDR_INJ_STORE = 10'h029;
  localparam logic [9:0] ADDR_INJ_TOP = 10'h02a;

  config_t config_q [3];
  config_t config_voted [3];
  config_t config_next [3];

  logic busy_last_q;
  logic done_q;
  logic uncorr_q;
  logic lb_sec_q;
  logic lb_ded_q;
  logic ws_sec_q;
  logic ws_ded_q;
  logic reloaded_q;
  logic parity_q;
  logic overrun_q;
  logic [15:0] dropped_count_q;
  logic [15:0] lb_count_q;
  logic [15:0] ws_count_q;
  logic [8:0] waddr_q;
  logic [2:0][31:0] wdata_q;
  logic [2:0] log_enable;

  logic busy_voted;
  logic wrap;
  logic is_layer;
  logic is_wdata;
  logic is_log;
  logic [1:0] log_part;
  logic [1:0] log_copy;
  logic mapped;
  logic read_only;
  logic guarded;
  logic refused;
  logic accepted_write;
  logic top_write;
  logic log_enable_write;
  logic [2:0] log_enable_voted;
  logic log_enable_shown;
  logic top_log_any;
  logic start_now;
  logic clear_now;
  logic write_config;
  logic [16:0] dropped_sum;
  logic [16:0] lb_sum;
  logic [16:0] ws_sum;
  logic [31:0] log_value;
  logic [31:0] read_value;
  config_t shown;

  // DECODE
  assign busy_voted = (busy[0] & busy[1]) | (busy[0] & busy[2]) | (busy[1] & busy[2]);
  assign is_layer = access_address[9:3] == 7'h02;
  assign is_wdata = (access_address >= ADDR_WDATA0) && (access_address <= ADDR_WDATA3);
  assign is_log = (access_address[9:4] == 6'h04) && (access_address[1:0] != 2'd3);
  assign log_part = access_address[3:2];
  assign log_copy = access_address[1:0];

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    guarded = 1'b0;
    case (access_address)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_DROPPED,
      ADDR_SEC_COUNT,
      ADDR_TOP_LOG: read_only = 1'b1;
      ADDR_CTRL: guarded = access_wdata[0];
      ADDR_CAPTURE,
      ADDR_TILE,
      ADDR_PROGRAM,
      ADDR_WADDR: guarded = 1'b1;
      ADDR_IRQ_EN,
      ADDR_INJ_COPY,
      ADDR_INJ_STORE,
      ADDR_INJ_TOP: mapped = 1'b1;
      default: begin
        read_only = is_log;
        guarded = is_layer | is_wdata;
        mapped = is_log | is_layer | is_wdata;
      end
    endcase
  end

  // Writes that would change the running strip are refused while it runs
  assign refused = ~mapped | (access_write & (read_only | (guarded & busy_voted)));
  assign accepted_write = access_valid & access_write & ~refused;
  assign top_write = accepted_write & (access_address == ADDR_INJ_TOP);
  assign log_enable_write = accepted_write & (access_address == ADDR_IRQ_EN);
  assign start_now = accepted_write & (access_address == ADDR_CTRL) & access_wdata[0];
  assign clear_now = accepted_write & (access_address == ADDR_CTRL) & access_wdata[1];
  assign write_config = accepted_write & (is_layer
                                          | (access_address == ADDR_IRQ_EN)
                                          | (access_address == ADDR_CAPTURE)
                                          | (access_address == ADDR_TILE)
                                          | (access_address == ADDR_PROGRAM));

  // CONFIGURATION COPIES
  // Each copy reloads from the vote every cycle, so an upset or a reset of one set lasts one cycle
  for (genvar set = 0; set < 3; set++) begin : g_set
    config_t copy_q;
    logic start_q;
    logic clear_q;
    inject_t copy_inject_q;
    logic top_valid_q;
    logic [1:0] top_target_q;
    logic [6:0] top_bit_q;
    logic result_valid_q;
    logic high_valid_q;
    logic hold_q;
    logic log_enable_q;

    majority_voter #(.WIDTH($bits(config_t))) u_voter (
      .in_a (config_q[0]),
      .in_b (config_q[1]),
      .in_c (config_q[2]),
      .voted(config_voted[set])
    );

    // IRQ_EN bit 5 is voted apart from config_t, which reaches the other units
    majority_voter #(.WIDTH(1)) u_log_enable_voter (
      .in_a (log_enable[0]),
      .in_b (log_enable[1]),
      .in_c (log_enable[2]),
      .voted(log_enable_voted[set])
    );

    always_comb begin
      config_next[set] = config_voted[set];
      if (write_config) begin
        case (access_address)
          ADDR_IRQ_EN: config_next[set].irq_enable = access_wdata[4:0];
          ADDR_CAPTURE: begin
            config_next[set].first_line = access_wdata[10:0];
            config_next[set].lines = access_wdata[21:16];
          end
          ADDR_TILE: begin
            config_next[set].x0 = access_wdata[10:0];
            config_next[set].tile_width = access_wdata[24:16];
            config_next[set].halo = access_wdata[29:28];
          end
          ADDR_PROGRAM: config_next[set].last_layer = access_wdata[2:0];
          default: begin
            config_next[set].layer[access_address[2:0]].k3 = access_wdata[0];
            config_next[set].layer[access_address[2:0]].cin_groups = access_wdata[2:1];
            config_next[set].layer[access_address[2:0]].cout_groups = access_wdata[4:3];
            config_next[set].layer[access_address[2:0]].shift = access_wdata[8:5];
            config_next[set].layer[access_address[2:0]].relu = access_wdata[9];
            config_next[set].layer[access_address[2:0]].weight_base = access_wdata[24:16];
          end
        endcase
      end
    end

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        copy_q <= '0;
      end else begin
        copy_q <= config_next[set];
      end
    end

    // STROBES
    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        start_q <= 1'b0;
        clear_q <= 1'b0;
        copy_inject_q <= '0;
        top_valid_q <= 1'b0;
        top_target_q <= '0;
        top_bit_q <= '0;
        result_valid_q <= 1'b0;
        high_valid_q <= 1'b0;
        hold_q <= 1'b0;
        log_enable_q <= 1'b0;
      end else begin
        start_q <= start_now;
        clear_q <= clear_now;
        copy_inject_q.valid <= 1'b0;
        // A held upset keeps its strobe up until the next INJ_TOP write, whatever its value
        if (!hold_q || top_write) begin
          top_valid_q <= 1'b0;
          result_valid_q <= 1'b0;
          high_valid_q <= 1'b0;
        end
        if (accepted_write && (access_address == ADDR_INJ_COPY) && access_wdata[0]) begin
          copy_inject_q.valid <= 1'b1;
          copy_inject_q.part <= access_wdata[2:1];
          copy_inject_q.copy <= access_wdata[4:3];
          copy_inject_q.sram <= access_wdata[5];
          copy_inject_q.group <= access_wdata[9:6];
          copy_inject_q.bit_index <= access_wdata[16:10];
        end
        // Bit 12 is the target's high bit. Targets 6 and 7 do nothing.
        if (top_write && access_wdata[0]) begin
          top_valid_q <= (access_wdata[2:1] == 2'(set)) & ~access_wdata[12];
          result_valid_q <= (access_wdata[2:1] == 2'(set)) & access_wdata[12] & (access_wdata[4:3] == 2'd0);
          high_valid_q <= (access_wdata[2:1] == 2'(set)) & access_wdata[12] & (access_wdata[4:3] == 2'd1);
          top_target_q <= access_wdata[4:3];
          top_bit_q <= access_wdata[11:5];
        end
        if (top_write) begin
          hold_q <= access_wdata[0] & access_wdata[13] & (access_wdata[2:1] == 2'(set));
        end
        log_enable_q <= log_enable_write ? access_wdata[5] : log_enable_voted[set];
      end
    end

    assign config_q[set] = copy_q;
    assign configuration[set] = copy_q;
    assign start[set] = start_q;
    assign clear[set] = clear_q;
    assign copy_inject[set] = copy_inject_q;
    assign top_inject_valid[set] = top_valid_q;
    assign top_inject_target[set] = top_target_q;
    assign top_inject_bit[set] = top_bit_q;
    assign result_inject_valid[set] = result_valid_q;
    assign top_inject_high[set] = high_valid_q;
    assign log_enable[set] = log_enable_q;
  end

  // STORE INJECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_inject_arm <= 1'b0;
      store_inject_target <= 1'b0;
      store_inject_bit_a <= '0;
      store_inject_bit_b <= '0;
      store_inject_double <= 1'b0;
    end else begin
      store_inject_arm <= 1'b0;
      if (accepted_write && (access_address == ADDR_INJ_STORE) && access_wdata[0]) begin
        store_inject_arm <= 1'b1;
        store_inject_target <= access_wdata[1];
        store_inject_bit_a <= access_wdata[8:2];
        store_inject_bit_b <= access_wdata[15:9];
        store_inject_double <= access_wdata[16];
      end
    end
  end

  // WEIGHT WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waddr_q <= '0;
      wdata_q <= '0;
    end else begin
      if (accepted_write && (access_address == ADDR_WADDR)) begin
        waddr_q <= access_wdata[8:0];
      end else if (accepted_write && (access_address == ADDR_WDATA3)) begin
        waddr_q <= waddr_q + 9'd1;
      end

      for (int index = 0; index < 3; index++) begin
        if (accepted_write && (access_address == ADDR_WDATA0 + 10'(index))) begin
          wdata_q[index] <= access_wdata;
        end
      end
    end
  end

  // The write registers drive the weight macros' pins with no register between. The core reset
  // clears the write strobe at a clock edge, from the synchronized reset, so that a write in flight
  // is performed whole and no pin of a macro whose contents survive the reset moves when the reset
  // arrives. Address and data are read only with the strobe and have no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= accepted_write && (access_address == ADDR_WDATA3);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted_write && (access_address == ADDR_WDATA3)) begin
      weight_address <= waddr_q;
      weight_data <= {access_wdata, wdata_q[2], wdata_q[1], wdata_q[0]};
    end
  end

  // STATUS
  // CLEAR acts before the events of its own cycle, so an event in that cycle stays recorded
  assign wrap = |st_wrap;
  assign top_log_any = |top_log_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_last_q <= 1'b0;
      done_q <= 1'b0;
      uncorr_q <= 1'b0;
      lb_sec_q <= 1'b0;
      lb_ded_q <= 1'b0;
      ws_sec_q <= 1'b0;
      ws_ded_q <= 1'b0;
      reloaded_q <= 1'b0;
      parity_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      busy_last_q <= busy_voted;
      done_q <= (done_q & ~clear_now & ~start_now) | (busy_last_q & ~busy_voted);
      uncorr_q <= (uncorr_q & ~clear_now) | uncorrectable;
      lb_sec_q <= (lb_sec_q & ~clear_now) | lb_corrected;
      lb_ded_q <= (lb_ded_q & ~clear_now) | lb_double;
      ws_sec_q <= (ws_sec_q & ~clear_now) | (ws_corrected != 2'd0);
      ws_ded_q <= (ws_ded_q & ~clear_now) | ws_double;
      reloaded_q <= (reloaded_q & ~clear_now) | reloaded;
      parity_q <= (parity_q & ~clear_now) | parity_error;
      overrun_q <= (overrun_q & ~clear_now) | overrun;
    end
  end

  // COUNTERS
  assign dropped_sum = {1'b0, clear_now ? 16'd0 : dropped_count_q} + {16'd0, line_dropped};
  assign lb_sum = {1'b0, clear_now ? 16'd0 : lb_count_q} + {16'd0, lb_corrected};
  assign ws_sum = {1'b0, clear_now ? 16'd0 : ws_count_q} + {15'd0, ws_corrected};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count_q <= '0;
      lb_count_q <= '0;
      ws_count_q <= '0;
    end else begin
      dropped_count_q <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      lb_count_q <= lb_sum[16] ? 16'hffff : lb_sum[15:0];
      ws_count_q <= ws_sum[16] ? 16'hffff : ws_sum[15:0];
    end
  end

  // READ DATA
  assign shown = config_voted[0];
  assign log_enable_shown = log_enable_voted[0];

  always_comb begin
    log_value = '0;
    for (int part = 0; part < 4; part++) begin
      for (int copy = 0; copy < 3; copy++) begin
        if ((log_part == 2'(part)) && (log_copy == 2'(copy))) begin
          log_value = {18'd0,
                       st_first[part][5 * copy + 4],
                       st_first[part][5 * copy +: 4],
                       st_count[part][8 * copy +: 8],
                       st_flag[part][copy]};
        end
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {20'd0, top_log_any, overrun_q, parity_q, reloaded_q, ws_ded_q,
                                 ws_sec_q, lb_ded_q, lb_sec_q, wrap, uncorr_q, done_q, busy_last_q};
      ADDR_IRQ_EN: read_value = {26'd0, log_enable_shown, shown.irq_enable};
      ADDR_CAPTURE: read_value = {10'd0, shown.lines, 5'd0, shown.first_line};
      ADDR_TILE: read_value = {2'd0, shown.halo, 3'd0, shown.tile_width, 5'd0, shown.x0};
      ADDR_PROGRAM: read_value = {29'd0, shown.last_layer};
      ADDR_DROPPED: read_value = {16'd0, dropped_count_q};
      ADDR_SEC_COUNT: read_value = {ws_count_q, lb_count_q};
      ADDR_TOP_LOG: read_value = {top_log_count[2], top_log_count[1], top_log_count[0],
                                  5'd0, top_log_flag};
      ADDR_WADDR: read_value = {23'd0, waddr_q};
      default: begin
        if (is_layer) begin
          read_value = {7'd0,
                        shown.layer[access_address[2:0]].weight_base,
                        6'd0,
                        shown.layer[access_address[2:0]].relu,
                        shown.layer[access_address[2:0]].shift,
                        shown.layer[access_address[2:0]].cout_groups,
                        shown.layer[access_address[2:0]].cin_groups,
                        shown.layer[access_address[2:0]].k3};
        end else if (is_log) begin
          read_value = log_value;
        end
      end
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_valid <= access_valid;
      if (access_valid) begin
        response_error <= refused;
        response_rdata <= (access_write || refused) ? 32'd0 : read_value;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(shown.irq_enable & {ws_ded_q, lb_ded_q, wrap, uncorr_q, done_q})
                  | (log_enable_shown & top_log_any);
    end
  end

endmodule
