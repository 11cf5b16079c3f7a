// Scan shift through the 36 chains of the top netlist with its four partitions.
`timescale 1ns/1ps
module scan_engine_tb;

  logic scan_clk;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  scan_shift_checker #(.CHAINS(36)) shifter (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Shift mode: one tester clock on all three clock ports, resets inactive and taken from the ports
  conv_engine dut (
    .core_clk  (scan_clk),
    .core_rst_n(1'b1),
    .cam_pclk  (scan_clk),
    .cam_rst_n (1'b1),
    .cam_vsync (1'b0),
    .cam_href  (1'b0),
    .cam_data  (8'h00),
    .hclk      (scan_clk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (32'h0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'h0),
    .hwdata    (32'h0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .res_data  (),
    .res_parity(),
    .res_last  (),
    .res_valid (),
    .res_ready (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
