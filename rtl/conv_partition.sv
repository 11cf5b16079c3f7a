// One quarter of the strip: three voted MAC copies and the drain voter.
module conv_partition
  import conv_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic [COPIES-1:0]         copy_rst_n,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      test_mode,
  input  logic [7:0]                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                scan_out,
  input  logic [1:0]                part_index,

  // COMMAND SETS
  input  logic [COPIES-1:0]         cmd_valid,
  input  logic [COPIES-1:0]         cmd_first,
  input  logic [COPIES-1:0]         cmd_last,
  input  logic [COPIES-1:0]         cmd_pad,
  input  logic [2*COPIES-1:0]       cmd_sel,
  input  logic [2*COPIES-1:0]       cmd_pack,
  input  logic [3*COPIES-1:0]       cmd_op,
  input  logic [ADDR_W*COPIES-1:0]  cmd_addr,

  // WEIGHT SETS
  input  logic [COPIES-1:0]         wgt_valid,
  input  logic [WGT_W*COPIES-1:0]   wgt_data,

  // CONFIGURATION SETS
  input  logic [4*COPIES-1:0]       cfg_shift,
  input  logic [COPIES-1:0]         cfg_relu,
  input  logic [COPIES-1:0]         cfg_clear,
  input  logic [COPIES-1:0]         cfg_inj_valid,
  input  logic [2*COPIES-1:0]       cfg_inj_part,
  input  logic [2*COPIES-1:0]       cfg_inj_copy,
  input  logic [COPIES-1:0]         cfg_inj_sram,
  input  logic [11*COPIES-1:0]      cfg_inj_bit,

  // DRAIN
  output logic                      rd_valid,
  output logic [WORD_W-1:0]         rd_data,
  output logic [3:0]                rd_parity,

  // STATUS
  output logic [COPIES-1:0]         st_flag,
  output logic [COPIES-1:0]         st_uncorr,
  output logic [LANES-1:0]          st_wrap,
  output logic [8*COPIES-1:0]       st_count,
  output logic [5*COPIES-1:0]       st_first
);

  // Same sum as the state layout in mac_copy
  localparam int STATE_W = CMD_W + 6 + WGT_W + 23 + WORD_W + 8 + 8 * LANES + 16 * LANES
                           + ACC_W * LANES + LANES + 16 * LANES + COPIES;

  // Chains are stitched into the netlist after floorplanning
  assign scan_out = '0;

  // SET SLICES
  cmd_t cmd [COPIES];
  logic [COPIES-1:0] inject_here;

  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_set
    assign cmd[copy].valid = cmd_valid[copy];
    assign cmd[copy].first = cmd_first[copy];
    assign cmd[copy].last = cmd_last[copy];
    assign cmd[copy].sel = cmd_sel[2*copy +: 2];
    assign cmd[copy].pack = cmd_pack[2*copy +: 2];
    assign cmd[copy].pad = cmd_pad[copy];
    assign cmd[copy].op = cmd_op[3*copy +: 3];
    assign cmd[copy].addr = cmd_addr[ADDR_W*copy +: ADDR_W];

    assign inject_here[copy] = cfg_inj_valid[copy] && (cfg_inj_part[2*copy +: 2] == part_index)
                               && (cfg_inj_copy[2*copy +: 2] == 2'(copy));
  end

  // COPIES
  logic [STATE_W-1:0] state [COPIES];
  logic [WORD_W-1:0] read_word [COPIES];
  logic [COPIES-1:0] read_drain;
  logic [LANES-1:0] wrap [COPIES];

  mac_copy u_copy0 (
    .clk          (core_clk),
    .rst_n        (copy_rst_n[0]),
    .scan_en      (scan_en),
    .part_index   (part_index),
    .copy_select  (3'b001),
    .cmd          (cmd[0]),
    .wgt_valid    (wgt_valid[0]),
    .wgt_data     (wgt_data[0 +: WGT_W]),
    .cfg_shift    (cfg_shift[0 +: 4]),
    .cfg_relu     (cfg_relu[0]),
    .cfg_clear    (cfg_clear[0]),
    .inject_here  (inject_here[0]),
    .inject_sram  (cfg_inj_sram[0]),
    .inject_target(cfg_inj_bit[0 +: 11]),
    .state        (state[0]),
    .peer_a       (state[1]),
    .peer_b       (state[2]),
    .flags        (st_flag),
    .read_word    (read_word[0]),
    .read_drain   (read_drain[0]),
    .wrap         (wrap[0]),
    .log_flag     (st_flag[0]),
    .log_uncorr   (st_uncorr[0]),
    .log_count    (st_count[0 +: 8]),
    .log_first    (st_first[0 +: 5])
  );

  mac_copy u_copy1 (
    .clk          (core_clk),
    .rst_n        (copy_rst_n[1]),
    .scan_en      (scan_en),
    .part_index   (part_index),
    .copy_select  (3'b010),
    .cmd          (cmd[1]),
    .wgt_valid    (wgt_valid[1]),
    .wgt_data     (wgt_data[WGT_W +: WGT_W]),
    .cfg_shift    (cfg_shift[4 +: 4]),
    .cfg_relu     (cfg_relu[1]),
    .cfg_clear    (cfg_clear[1]),
    .inject_here  (inject_here[1]),
    .inject_sram  (cfg_inj_sram[1]),
    .inject_target(cfg_inj_bit[11 +: 11]),
    .state        (state[1]),
    .peer_a       (state[0]),
    .peer_b       (state[2]),
    .flags        (st_flag),
    .read_word    (read_word[1]),
    .read_drain   (read_drain[1]),
    .wrap         (wrap[1]),
    .log_flag     (st_flag[1]),
    .log_uncorr   (st_uncorr[1]),
    .log_count    (st_count[8 +: 8]),
    .log_first    (st_first[5 +: 5])
  );

  mac_copy u_copy2 (
    .clk          (core_clk),
    .rst_n        (copy_rst_n[2]),
    .scan_en      (scan_en),
    .part_index   (part_index),
    .copy_select  (3'b100),
    .cmd          (cmd[2]),
    .wgt_valid    (wgt_valid[2]),
    .wgt_data     (wgt_data[2*WGT_W +: WGT_W]),
    .cfg_shift    (cfg_shift[8 +: 4]),
    .cfg_relu     (cfg_relu[2]),
    .cfg_clear    (cfg_clear[2]),
    .inject_here  (inject_here[2]),
    .inject_sram  (cfg_inj_sram[2]),
    .inject_target(cfg_inj_bit[22 +: 11]),
    .state        (state[2]),
    .peer_a       (state[0]),
    .peer_b       (state[1]),
    .flags        (st_flag),
    .read_word    (read_word[2]),
    .read_drain   (read_drain[2]),
    .wrap         (wrap[2]),
    .log_flag     (st_flag[2]),
    .log_uncorr   (st_uncorr[2]),
    .log_count    (st_count[16 +: 8]),
    .log_first    (st_first[10 +: 5])
  );

  // DRAIN VOTE
  logic [WORD_W-1:0] word_voted;
  logic drain_voted;
  logic [LANES-1:0] wrap_voted;
  logic [3:0] word_parity;

  majority_voter #(
    .WIDTH(WORD_W + 1 + LANES)
  ) u_drain_voter (
    .in_a ({read_drain[0], wrap[0], read_word[0]}),
    .in_b ({read_drain[1], wrap[1], read_word[1]}),
    .in_c ({read_drain[2], wrap[2], read_word[2]}),
    .voted({drain_voted, wrap_voted, word_voted})
  );

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : gen_parity
    assign word_parity[byte_index] = ^word_voted[8*byte_index +: 8];
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_parity <= '0;
      st_wrap <= '0;
    end else begin
      rd_valid <= drain_voted;
      rd_data <= word_voted;
      rd_parity <= word_parity;
      st_wrap <= wrap_voted;
    end
  end

endmodule
