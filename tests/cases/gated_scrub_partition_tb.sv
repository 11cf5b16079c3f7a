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

  // LOG CHECKS
  // These read the log at the partition's status outputs.
  localparam int RESET_CYCLES = 12;             // 100 ns, the minimum core reset

  function automatic string log_state();
    return $sformatf("flags %b, uncorrectable %b, counts %h, first %h", st_flag, st_uncorr, st_count, st_first);
  endfunction

  task automatic clear_logs();
    @(negedge core_clk);
    clear = 1'b1;
    @(negedge core_clk);
    clear = 1'b0;
    repeat (3) @(negedge core_clk);
  endtask

  function automatic logic [16*LANES-1:0] copy_result(input int copy);
    case (copy)
      0: return dut.u_copy0.result_q;
      1: return dut.u_copy1.result_q;
      default: return dut.u_copy2.result_q;
    endcase
  endfunction

  // Copies 0 and 1 take copy 2's read word with one different bit each, so no two words agree
  task automatic split_read_words(input int bit_index);
    logic [WORD_W-1:0] word0;
    logic [WORD_W-1:0] word1;
    word0 = dut.u_copy2.read_q ^ (WORD_W'(1) << bit_index);
    word1 = dut.u_copy2.read_q ^ (WORD_W'(1) << ((bit_index + 1) % WORD_W));
    `GATED_SCRUB_DEPOSIT(dut.u_copy0.read_q, word0)
    `GATED_SCRUB_DEPOSIT(dut.u_copy1.read_q, word1)
  endtask

  function automatic bit read_words_split();
    return (dut.u_copy0.read_q !== dut.u_copy1.read_q) && (dut.u_copy0.read_q !== dut.u_copy2.read_q)
           && (dut.u_copy1.read_q !== dut.u_copy2.read_q);
  endfunction

  // The read registers load only on a read, so the split stands for the cycles checked here
  task automatic split_outside_read(input int bit_index);
    bit fresh_seen = 1'b0;
    @(negedge core_clk);
    split_read_words(bit_index);
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge core_clk);
      fresh_seen |= dut.u_copy0.control_q.read.fresh;
    end
    if (fresh_seen || !read_words_split())
      record_setup("split read words", "saw a read or lost the split");
    record_upset("u_copy*.u_log.uncorr_q outside a fresh read", st_uncorr !== '0,
                 $sformatf("bit %0d: %s", bit_index, log_state()));
  endtask

  task automatic split_on_read(input int bit_index);
    int waited = 0;
    fork
      issue_block(9'd0);
      begin
        do begin
          @(negedge core_clk);
          waited++;
        end while (!dut.u_copy0.control_q.read.fresh && waited < 8);
        split_read_words(bit_index);
      end
    join
    issue('0);
    repeat (2) @(negedge core_clk);
    if (waited >= 8)
      record_setup("read block", "saw no fresh read");
    record_upset("u_copy*.u_log.uncorr_q on a fresh read", st_uncorr !== '1,
                 $sformatf("bit %0d: %s", bit_index, log_state()));
  endtask

  // One cycle of one copy's reset, as a reset synchronizer's injection gives it. The copy's log
  // must be clear after it, since the first cycle after the release is not compared, and the other
  // logs must stay as they were.
  task automatic reset_copy(input int copy);
    logic [COPIES-1:0] flag_before;
    logic [8*COPIES-1:0] count_before;
    logic [5*COPIES-1:0] first_before;
    bit failed;
    @(negedge core_clk);
    flag_before = st_flag;
    count_before = st_count;
    first_before = st_first;
    copy_rst_n[copy] = 1'b0;
    @(negedge core_clk);
    copy_rst_n[copy] = 1'b1;
    if (copy_result(copy) === copy_result((copy + 1) % COPIES))
      record_setup("copy reset", "left the copy's result register at the vote");
    repeat (4) @(negedge core_clk);
    failed = (st_flag[copy] !== 1'b0) || (st_count[8*copy +: 8] !== '0) || (st_first[5*copy +: 5] !== '0);
    for (int other = 0; other < COPIES; other++) begin
      if (other != copy) begin
        failed |= (st_flag[other] !== flag_before[other]) || (st_count[8*other +: 8] !== count_before[8*other +: 8])
                  || (st_first[5*other +: 5] !== first_before[5*other +: 5]);
      end
    end
    record_upset("u_copy*.u_log after a copy reset", failed, $sformatf("copy %0d: %s", copy, log_state()));
  endtask

  // The copy's own flag must rise and its count step by one, and the other logs must stay
  task automatic upset_logged(input int copy, input int bit_index);
    logic [COPIES-1:0] flag_expected;
    logic [8*COPIES-1:0] count_expected;
    @(negedge core_clk);
    flag_expected = st_flag;
    flag_expected[copy] = 1'b1;
    count_expected = st_count;
    count_expected[8*copy +: 8] = st_count[8*copy +: 8] + 8'd1;
    upset_cmd("u_copy*.cmd_q before configuration", copy, bit_index, 1'b1);
    record_upset("u_copy*.u_log before configuration", (st_flag !== flag_expected) || (st_count !== count_expected),
                 $sformatf("copy %0d bit %0d: %s", copy, bit_index, log_state()));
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
    repeat (4) @(negedge core_clk);

    // READ WORDS SPLIT THREE WAYS
    clear_logs();
    if (st_uncorr !== '0)
      record_setup("clear", "left st_uncorr set");
    for (int step = 0; step < BITS_PER_COPY; step++)
      split_outside_read(upset_bit(step, 0, WORD_W - 1));
    for (int step = 0; step < BITS_PER_COPY; step++) begin
      split_on_read(upset_bit(step, 0, WORD_W - 1));
      clear_logs();
    end
    issue_block(9'd0);
    issue('0);
    repeat (8) @(negedge core_clk);

    // ONE COPY RESET
    for (int copy = 0; copy < COPIES; copy++) begin
      reset_copy(copy);
      repeat (SETTLE_CYCLES) @(negedge core_clk);
    end

    // UPSETS BEFORE CONFIGURATION
    // A new reset with the configuration inputs at their reset values, as the top gives them
    // before the first configuration write
    shift = 4'd0;
    relu = 1'b0;
    core_rst_n = 1'b0;
    copy_rst_n = '0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    copy_rst_n = '1;
    @(negedge core_clk);
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int step = 0; step < 2; step++)
        upset_logged(copy, upset_bit(step, copy, CMD_W));
    end

    report_groups("partition");
    $finish;
  end

endmodule
