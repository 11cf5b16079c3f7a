`timescale 1ns/1ps
module gated_scrub_engine_tb;
  import conv_pkg::*;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real PIXEL_PERIOD_NS = 20.0;
  localparam real FABRIC_PERIOD_NS = 16.667;
  localparam real RESET_NS = 100.0;
  localparam int SEQ_STATE_W = 143;
  localparam int FIFO_CONTROL_W = 20;
  localparam logic [3:0] PH_WAIT_LINE = 4'd2;

  // REGISTER MAP
  localparam logic [31:0] ADDR_CTRL = 32'h004;
  localparam logic [31:0] ADDR_LAYER0 = 32'h040;
  localparam logic [31:0] ADDR_INJ_COPY = 32'h0a0;
  localparam logic [31:0] ADDR_INJ_TOP = 32'h0a8;
  localparam logic [3:0] LAYER_SHIFT = 4'd5;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic cam_pclk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cam_rst_n = 1'bx;
  logic hresetn = 1'bx;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire [31:0] res_data;
  wire [3:0] res_parity;
  wire res_last;
  wire res_valid;
  wire [35:0] scan_out;

  assign hready = hreadyout;

  conv_engine dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .cam_pclk  (cam_pclk),
    .cam_rst_n (cam_rst_n),
    .cam_vsync (1'b0),
    .cam_href  (1'b0),
    .cam_data  (8'd0),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .res_data  (res_data),
    .res_parity(res_parity),
    .res_last  (res_last),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2);
    end
  end

  initial begin
    #3.7;
    forever begin
      cam_pclk = 1'b1;
      #(PIXEL_PERIOD_NS / 2);
      cam_pclk = 1'b0;
      #(PIXEL_PERIOD_NS / 2);
    end
  end

  initial begin
    #6.1;
    forever begin
      hclk = 1'b1;
      #(FABRIC_PERIOD_NS / 2);
      hclk = 1'b0;
      #(FABRIC_PERIOD_NS / 2);
    end
  end

  `include "gated_scrub_upset.svh"

  // TOP GROUPS
  // The sequencer's state stands in three registers: the weight fetch fields, which clear at a clock
  // edge, and the rest.
  `GATED_SCRUB_GROUP(upset_state, SEQ_STATE_W, dut.u_seq0.held_q, dut.u_seq1.held_q, dut.u_seq2.held_q)
  `GATED_SCRUB_GROUP(upset_fetch_request, 1, dut.u_seq0.fetch_request_q, dut.u_seq1.fetch_request_q,
                     dut.u_seq2.fetch_request_q)
  `GATED_SCRUB_GROUP(upset_fetch_address, 9, dut.u_seq0.fetch_address_q, dut.u_seq1.fetch_address_q,
                     dut.u_seq2.fetch_address_q)
  `GATED_SCRUB_GROUP(upset_fifo, FIFO_CONTROL_W, dut.u_result_stream.g_set[0].copy_q,
                     dut.u_result_stream.g_set[1].copy_q, dut.u_result_stream.g_set[2].copy_q)
  `GATED_SCRUB_GROUP(upset_command, CMD_W, dut.u_broadcast0.cmd_q, dut.u_broadcast1.cmd_q, dut.u_broadcast2.cmd_q)
  `GATED_SCRUB_GROUP(upset_shift, 4, dut.u_broadcast0.cfg_shift_q, dut.u_broadcast1.cfg_shift_q,
                     dut.u_broadcast2.cfg_shift_q)
  `GATED_SCRUB_GROUP(upset_relu, 1, dut.u_broadcast0.cfg_relu_q, dut.u_broadcast1.cfg_relu_q,
                     dut.u_broadcast2.cfg_relu_q)
  `GATED_SCRUB_GROUP(upset_clear, 1, dut.u_broadcast0.cfg_clear_q, dut.u_broadcast1.cfg_clear_q,
                     dut.u_broadcast2.cfg_clear_q)
  `GATED_SCRUB_GROUP(upset_inject_valid, 1, dut.u_broadcast0.cfg_inj_valid_q, dut.u_broadcast1.cfg_inj_valid_q,
                     dut.u_broadcast2.cfg_inj_valid_q)
  `GATED_SCRUB_GROUP(upset_inject_part, 2, dut.u_broadcast0.cfg_inj_part_q, dut.u_broadcast1.cfg_inj_part_q,
                     dut.u_broadcast2.cfg_inj_part_q)
  `GATED_SCRUB_GROUP(upset_inject_copy, 2, dut.u_broadcast0.cfg_inj_copy_q, dut.u_broadcast1.cfg_inj_copy_q,
                     dut.u_broadcast2.cfg_inj_copy_q)
  `GATED_SCRUB_GROUP(upset_inject_sram, 1, dut.u_broadcast0.cfg_inj_sram_q, dut.u_broadcast1.cfg_inj_sram_q,
                     dut.u_broadcast2.cfg_inj_sram_q)
  `GATED_SCRUB_GROUP(upset_inject_bit, 11, dut.u_broadcast0.cfg_inj_bit_q, dut.u_broadcast1.cfg_inj_bit_q,
                     dut.u_broadcast2.cfg_inj_bit_q)

  task automatic sweep_top(input bit holds);
    `GATED_SCRUB_SWEEP(upset_state, SEQ_STATE_W, "u_seq*.held_q", holds)
    `GATED_SCRUB_SWEEP(upset_fetch_request, 1, "u_seq*.fetch_request_q", holds)
    `GATED_SCRUB_SWEEP(upset_fetch_address, 9, "u_seq*.fetch_address_q", holds)
    `GATED_SCRUB_SWEEP(upset_fifo, FIFO_CONTROL_W, "u_result_stream.g_set[*].copy_q", holds)
    `GATED_SCRUB_SWEEP(upset_command, CMD_W, "u_broadcast*.cmd_q", holds)
    `GATED_SCRUB_SWEEP(upset_shift, 4, "u_broadcast*.cfg_shift_q", holds)
    `GATED_SCRUB_SWEEP(upset_relu, 1, "u_broadcast*.cfg_relu_q", holds)
    `GATED_SCRUB_SWEEP(upset_clear, 1, "u_broadcast*.cfg_clear_q", holds)
    `GATED_SCRUB_SWEEP(upset_inject_valid, 1, "u_broadcast*.cfg_inj_valid_q", holds)
    `GATED_SCRUB_SWEEP(upset_inject_part, 2, "u_broadcast*.cfg_inj_part_q", holds)
    `GATED_SCRUB_SWEEP(upset_inject_copy, 2, "u_broadcast*.cfg_inj_copy_q", holds)
    `GATED_SCRUB_SWEEP(upset_inject_sram, 1, "u_broadcast*.cfg_inj_sram_q", holds)
    `GATED_SCRUB_SWEEP(upset_inject_bit, 11, "u_broadcast*.cfg_inj_bit_q", holds)
  endtask

  // PARTITION GROUPS
  `define PARTITION_GROUPS(P) \
    `GATED_SCRUB_GROUP(upset_part``P``_cmd, CMD_W, dut.u_part``P.u_copy0.cmd_q, dut.u_part``P.u_copy1.cmd_q, \
                       dut.u_part``P.u_copy2.cmd_q) \
    `GATED_SCRUB_GROUP(upset_part``P``_config, 5, dut.u_part``P.u_copy0.config_q, dut.u_part``P.u_copy1.config_q, \
                       dut.u_part``P.u_copy2.config_q) \
    `GATED_SCRUB_GROUP(upset_part``P``_clear, 1, dut.u_part``P.u_copy0.clear_q, dut.u_part``P.u_copy1.clear_q, \
                       dut.u_part``P.u_copy2.clear_q) \
    `GATED_SCRUB_GROUP(upset_part``P``_control, 23, dut.u_part``P.u_copy0.control_q, \
                       dut.u_part``P.u_copy1.control_q, dut.u_part``P.u_copy2.control_q) \
    `GATED_SCRUB_GROUP(upset_part``P``_result, 16 * LANES, dut.u_part``P.u_copy0.result_q, \
                       dut.u_part``P.u_copy1.result_q, dut.u_part``P.u_copy2.result_q) \
    `GATED_SCRUB_GROUP(upset_part``P``_reload, COPIES, dut.u_part``P.u_copy0.reload_q, \
                       dut.u_part``P.u_copy1.reload_q, dut.u_part``P.u_copy2.reload_q) \
    task automatic sweep_part``P(input bit holds); \
      `GATED_SCRUB_SWEEP(upset_part``P``_cmd, CMD_W, $sformatf("u_part%0d.u_copy*.cmd_q", P), holds) \
      `GATED_SCRUB_SWEEP(upset_part``P``_config, 5, $sformatf("u_part%0d.u_copy*.config_q", P), holds) \
      `GATED_SCRUB_SWEEP(upset_part``P``_clear, 1, $sformatf("u_part%0d.u_copy*.clear_q", P), holds) \
      `GATED_SCRUB_SWEEP(upset_part``P``_control, 23, $sformatf("u_part%0d.u_copy*.control_q", P), holds) \
      `GATED_SCRUB_SWEEP(upset_part``P``_result, 16 * LANES, $sformatf("u_part%0d.u_copy*.result_q", P), holds) \
      `GATED_SCRUB_SWEEP(upset_part``P``_reload, COPIES, $sformatf("u_part%0d.u_copy*.reload_q", P), holds) \
    endtask

  `PARTITION_GROUPS(0)
  `PARTITION_GROUPS(1)
  `PARTITION_GROUPS(2)
  `PARTITION_GROUPS(3)

  task automatic sweep_partitions(input bit holds);
    sweep_part0(holds);
    sweep_part1(holds);
    sweep_part2(holds);
    sweep_part3(holds);
  endtask

  // UPSETS THROUGH THE INJECTION REGISTERS
  // A watched group may disagree at one falling edge only. An injection must show as exactly such
  // a disagreement within the cycles that follow its write.
  `define GATED_SCRUB_WATCH(NAME, COPY0, COPY1, COPY2) \
    int NAME``_seen = 0; \
    int NAME``_kept = 0; \
    bit NAME``_differed = 1'b0; \
    always @(negedge core_clk) begin \
      if (core_rst_n && ((COPY0 !== COPY1) || (COPY0 !== COPY2))) begin \
        NAME``_seen++; \
        if (NAME``_differed) \
          NAME``_kept++; \
        NAME``_differed = 1'b1; \
      end else begin \
        NAME``_differed = 1'b0; \
      end \
    end

  `GATED_SCRUB_WATCH(watch_state, dut.u_seq0.state_q, dut.u_seq1.state_q, dut.u_seq2.state_q)
  `GATED_SCRUB_WATCH(watch_busy, dut.u_seq0.busy, dut.u_seq1.busy, dut.u_seq2.busy)
  `GATED_SCRUB_WATCH(watch_fifo, dut.u_result_stream.g_set[0].copy_q, dut.u_result_stream.g_set[1].copy_q,
                     dut.u_result_stream.g_set[2].copy_q)
  `GATED_SCRUB_WATCH(watch_result, dut.u_part2.u_copy0.result_q, dut.u_part2.u_copy1.result_q,
                     dut.u_part2.u_copy2.result_q)
  `GATED_SCRUB_WATCH(watch_control, dut.u_part2.u_copy0.control_q, dut.u_part2.u_copy1.control_q,
                     dut.u_part2.u_copy2.control_q)
  `GATED_SCRUB_WATCH(watch_config, dut.u_part2.u_copy0.config_q, dut.u_part2.u_copy1.config_q,
                     dut.u_part2.u_copy2.config_q)

  // REGISTER ACCESS
  // Sampled half a cycle ahead of the rising edge that uses them
  logic ready_sample;
  logic resp_sample;

  always @(negedge hclk) begin
    ready_sample = hready;
    resp_sample = hresp;
  end

  task automatic wait_ready();
    int wait_states = 0;
    do begin
      @(posedge hclk);
      wait_states++;
    end while (ready_sample !== 1'b1 && wait_states < 200);
    if (wait_states >= 200)
      $fatal(1, "register port never ready");
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    wait_ready();
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    wait_ready();
    if (resp_sample !== 1'b0)
      record_setup("register write", $sformatf("write of %h to %h answered with an error", data, address));
  endtask

  // The write's effect comes a few core cycles after its completion, and the upset is gone one
  // cycle after that, so twelve cycles cover it.
  `define GATED_SCRUB_INJECT(GROUP, WATCH, ADDRESS, DATA) \
    begin \
      automatic int seen = WATCH``_seen; \
      automatic int kept = WATCH``_kept; \
      write_register(ADDRESS, DATA); \
      repeat (12) @(negedge core_clk); \
      record_upset(GROUP, (WATCH``_seen == seen) || (WATCH``_kept != kept), \
                   $sformatf("write %h to %h: %0d disagreements, %0d kept past the next edge", DATA, \
                             ADDRESS, WATCH``_seen - seen, WATCH``_kept - kept)); \
    end

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    cam_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cam_rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (12) @(negedge core_clk);

    // IDLE AFTER RESET
    sweep_top(1'b1);
    sweep_partitions(1'b1);

    // STRIP STARTED
    // With no camera line the sequencers wait in their line wait phase, and the broadcast and
    // partition configuration registers hold the layer's shift and ReLU.
    write_register(ADDR_LAYER0, {22'd0, 1'b1, LAYER_SHIFT, 5'd0});
    write_register(ADDR_CTRL, 32'd1);
    repeat (12) @(negedge core_clk);
    if (dut.u_seq0.state_q.phase != PH_WAIT_LINE || dut.u_broadcast0.cfg_shift_q != LAYER_SHIFT)
      record_setup("start", $sformatf("sequencer phase %0d, shift %0d after START", dut.u_seq0.state_q.phase,
                                            dut.u_broadcast0.cfg_shift_q));
    sweep_top(1'b1);
    sweep_partitions(1'b1);

    // INJECTION REGISTERS
    // INJ_TOP targets 3 and 5 reach the sequencer state and busy, target 4 the result FIFO control.
    // INJ_COPY reaches the copies of partition 2.
    for (int set = 0; set < 3; set++) begin
      for (int index = 0; index < 4; index++) begin
        automatic logic [6:0] state_bit = 7'(index * 41 + set);
        automatic logic [6:0] high_bit = 7'(index * 5);
        automatic logic [6:0] fifo_bit = 7'((index * 6 + set) % FIFO_CONTROL_W);
        `GATED_SCRUB_INJECT("u_seq*.state_q by INJ_TOP", watch_state, ADDR_INJ_TOP,
                            {18'd0, 1'b0, 1'b0, state_bit, 2'd3, 2'(set), 1'b1})
        if (high_bit == 7'd15) begin
          `GATED_SCRUB_INJECT("u_seq*.busy by INJ_TOP", watch_busy, ADDR_INJ_TOP,
                              {18'd0, 1'b0, 1'b1, high_bit, 2'd1, 2'(set), 1'b1})
        end else begin
          `GATED_SCRUB_INJECT("u_seq*.state_q by INJ_TOP", watch_state, ADDR_INJ_TOP,
                              {18'd0, 1'b0, 1'b1, high_bit, 2'd1, 2'(set), 1'b1})
        end
        `GATED_SCRUB_INJECT("u_result_stream.g_set[*].copy_q by INJ_TOP", watch_fifo, ADDR_INJ_TOP,
                            {18'd0, 1'b0, 1'b1, fifo_bit, 2'd0, 2'(set), 1'b1})
      end
    end
    for (int copy = 0; copy < 3; copy++) begin
      for (int index = 0; index < 4; index++) begin
        `GATED_SCRUB_INJECT("u_part2.u_copy*.result_q by INJ_COPY", watch_result, ADDR_INJ_COPY,
                            {15'd0, 7'(index * 15 + copy), 4'd8, 1'b0, 2'(copy), 2'd2, 1'b1})
        `GATED_SCRUB_INJECT("u_part2.u_copy*.control_q by INJ_COPY", watch_control, ADDR_INJ_COPY,
                            {15'd0, 7'(index * 6 + copy), 4'd3, 1'b0, 2'(copy), 2'd2, 1'b1})
        `GATED_SCRUB_INJECT("u_part2.u_copy*.config_q by INJ_COPY", watch_config, ADDR_INJ_COPY,
                            {15'd0, 7'(index + copy % 2), 4'd1, 1'b0, 2'(copy), 2'd2, 1'b1})
      end
    end

    report_groups("engine");
    $finish;
  end

endmodule
