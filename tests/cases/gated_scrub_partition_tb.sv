`timescale 1ns/1ps
module gated_scrub_partition_tb;
  import conv_pkg::*;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam logic [WGT_W-1:0] WEIGHT_WORD = 128'h0000_0000_0c0b_0a09_0807_0605_e0d0_3040;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic [COPIES-1:0] copy_rst_n = 'x;
  cmd_t command = '0;
  logic weight_valid = 1'b0;
  logic [3:0] shift = 4'd1;
  logic relu = 1'b1;
  logic clear = 1'b0;
  wire [7:0] scan_out;
  wire rd_valid;
  wire [WORD_W-1:0] rd_data;
  wire [3:0] rd_parity;
  wire [COPIES-1:0] st_flag;
  wire [COPIES-1:0] st_uncorr;
  wire [LANES-1:0] st_wrap;
  wire [8*COPIES-1:0] st_count;
  wire [5*COPIES-1:0] st_first;

  // The three sets carry the same values, as the top's broadcast registers give them
  conv_partition dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .copy_rst_n   (copy_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .part_index   (2'd0),
    .cmd_valid    ({COPIES{command.valid}}),
    .cmd_first    ({COPIES{command.first}}),
    .cmd_last     ({COPIES{command.last}}),
    .cmd_pad      ({COPIES{command.pad}}),
    .cmd_sel      ({COPIES{command.sel}}),
    .cmd_pack     ({COPIES{command.pack}}),
    .cmd_op       ({COPIES{command.op}}),
    .cmd_addr     ({COPIES{command.addr}}),
    .wgt_valid    ({COPIES{weight_valid}}),
    .wgt_data     ({COPIES{WEIGHT_WORD}}),
    .cfg_shift    ({COPIES{shift}}),
    .cfg_relu     ({COPIES{relu}}),
    .cfg_clear    ({COPIES{clear}}),
    .cfg_inj_valid('0),
    .cfg_inj_part ('0),
    .cfg_inj_copy ('0),
    .cfg_inj_sram ('0),
    .cfg_inj_bit  ('0),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_parity    (rd_parity),
    .st_flag      (st_flag),
    .st_uncorr    (st_uncorr),
    .st_wrap      (st_wrap),
    .st_count     (st_count),
    .st_first     (st_first)
  );

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      core_clk = ~core_clk;
    end
  end

  `include "gated_scrub_upset.svh"

  // GROUPS
  `GATED_SCRUB_GROUP(upset_cmd, CMD_W, dut.u_copy0.cmd_q, dut.u_copy1.cmd_q, dut.u_copy2.cmd_q)
  `GATED_SCRUB_GROUP(upset_config, 5, dut.u_copy0.config_q, dut.u_copy1.config_q, dut.u_copy2.config_q)
  `GATED_SCRUB_GROUP(upset_clear, 1, dut.u_copy0.clear_q, dut.u_copy1.clear_q, dut.u_copy2.clear_q)
  `GATED_SCRUB_GROUP(upset_control, 23, dut.u_copy0.control_q, dut.u_copy1.control_q, dut.u_copy2.control_q)
  `GATED_SCRUB_GROUP(upset_result, 16 * LANES, dut.u_copy0.result_q, dut.u_copy1.result_q, dut.u_copy2.result_q)
  `GATED_SCRUB_GROUP(upset_reload, COPIES, dut.u_copy0.reload_q, dut.u_copy1.reload_q, dut.u_copy2.reload_q)

  task automatic sweep_holding();
    `GATED_SCRUB_SWEEP(upset_cmd, CMD_W, "u_copy*.cmd_q", 1'b1)
    `GATED_SCRUB_SWEEP(upset_config, 5, "u_copy*.config_q", 1'b1)
    `GATED_SCRUB_SWEEP(upset_clear, 1, "u_copy*.clear_q", 1'b1)
    `GATED_SCRUB_SWEEP(upset_control, 23, "u_copy*.control_q", 1'b1)
    `GATED_SCRUB_SWEEP(upset_result, 16 * LANES, "u_copy*.result_q", 1'b1)
    `GATED_SCRUB_SWEEP(upset_reload, COPIES, "u_copy*.reload_q", 1'b1)
  endtask

  // STIMULUS
  task automatic issue(input cmd_t next_command);
    @(negedge core_clk);
    command = next_command;
  endtask

  // A block of four beats on one read word, as the sequencer issues a 1x1 block of one input word
  task automatic issue_block(input logic [ADDR_W-1:0] address);
    cmd_t beat;
    for (int index = 0; index < 4; index++) begin
      beat = '0;
      beat.valid = 1'b1;
      beat.first = index == 0;
      beat.last = index == 3;
      beat.sel = 2'(index);
      beat.op = (index == 0) ? OP_READ : OP_NONE;
      beat.addr = address;
      issue(beat);
    end
  endtask

  cmd_t mark;
  bit working;

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    copy_rst_n = '0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    copy_rst_n = '1;
    repeat (4) @(negedge core_clk);

    // IDLE AFTER RESET
    sweep_holding();

    // WEIGHT WORD INTO THE SRAM
    @(negedge core_clk);
    weight_valid = 1'b1;
    @(negedge core_clk);
    weight_valid = 1'b0;
    command.op = OP_LOAD;
    command.addr = 9'd0;
    issue('0);

    // BEATS
    // The result, control and command copies change in most cycles here, so only their agreement
    // after each edge is checked.
    working = 1'b1;
    fork
      begin
        while (working)
          issue_block(9'd0);
        issue('0);
      end
      begin
        repeat (8) @(negedge core_clk);
        `GATED_SCRUB_SWEEP(upset_result, 16 * LANES, "u_copy*.result_q", 1'b0)
        `GATED_SCRUB_SWEEP(upset_control, 23, "u_copy*.control_q", 1'b0)
        `GATED_SCRUB_SWEEP(upset_cmd, CMD_W, "u_copy*.cmd_q", 1'b0)
        working = 1'b0;
      end
    join
    repeat (10) @(negedge core_clk);
    if (dut.u_copy0.result_q == '0)
      record_setup("beats", "left result_q at 0");

    // RESULTS HELD
    sweep_holding();

    // RELOAD MARKED
    // The upsets above have flagged every copy, so the reload start loads a reload state of all ones.
    mark = '0;
    mark.op = OP_RL_MARK;
    issue(mark);
    issue('0);
    repeat (2) @(negedge core_clk);
    if (dut.u_copy0.reload_q == '0)
      record_setup("reload start", "left reload_q at 0");
    `GATED_SCRUB_SWEEP(upset_reload, COPIES, "u_copy*.reload_q", 1'b1)
    mark.sel = 2'd1;
    issue(mark);
    issue('0);

    report_groups("partition");
    $finish;
  end

endmodule
