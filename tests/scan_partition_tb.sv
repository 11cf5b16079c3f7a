// Scan shift through the eight chains of a partition netlist.
`timescale 1ns/1ps
module scan_partition_tb;

  logic scan_clk;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  scan_shift_checker #(.CHAINS(8)) shifter (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Shift mode: scan enabled, resets inactive and taken straight from the ports
  conv_partition dut (
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .copy_rst_n   (3'b111),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .part_index   (2'd0),
    .cmd_valid    (3'b0),
    .cmd_first    (3'b0),
    .cmd_last     (3'b0),
    .cmd_pad      (3'b0),
    .cmd_sel      (6'b0),
    .cmd_op       (9'b0),
    .cmd_addr     (27'b0),
    .wgt_valid    (3'b0),
    .wgt_data     (384'b0),
    .cfg_shift    (12'b0),
    .cfg_relu     (3'b0),
    .cfg_clear    (3'b0),
    .cfg_inj_valid(3'b0),
    .cfg_inj_part (6'b0),
    .cfg_inj_copy (6'b0),
    .cfg_inj_sram (3'b0),
    .cfg_inj_bit  (33'b0),
    .rd_valid     (),
    .rd_data      (),
    .rd_parity    (),
    .st_flag      (),
    .st_uncorr    (),
    .st_wrap      (),
    .st_count     (),
    .st_first     ()
  );

endmodule
