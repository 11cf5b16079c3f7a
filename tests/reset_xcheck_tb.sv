// Four-state reset check of the top, in which every control output must be known once a reset has acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real PIXEL_PERIOD_NS = 20.0;
  localparam real FABRIC_PERIOD_NS = 16.667;
  localparam real RESET_NS = 100.0;             // minimum reset length of the specification
  localparam int RUN_CYCLES = 50;               // cycles of the slowest clock after each release
  localparam bit [31:0] ID_ADDRESS = 32'h0000_0000;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic cam_pclk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cam_rst_n = 1'bx;
  logic hresetn = 1'bx;
  logic cam_vsync = 1'bx;
  logic cam_href = 1'bx;
  logic [7:0] cam_data = 'x;
  logic hsel = 1'bx;
  logic [31:0] haddr = 'x;
  logic [1:0] htrans = 'x;
  logic hwrite = 1'bx;
  logic [2:0] hsize = 'x;
  logic [2:0] hburst = 'x;
  logic [3:0] hprot = 'x;
  logic [31:0] hwdata = 'x;
  logic res_ready = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [35:0] scan_in = 'x;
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

  // Single slave on the bus
  assign hready = hreadyout;

  conv_engine dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .cam_pclk  (cam_pclk),
    .cam_rst_n (cam_rst_n),
    .cam_vsync (cam_vsync),
    .cam_href  (cam_href),
    .cam_data  (cam_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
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
    .res_ready (res_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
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

  // CONTROL OUTPUTS
  // Each output is sampled at the falling edge of its own clock.
  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;
  string phase = "start";

  task automatic check(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $error("%s is %b in phase %s at %0.1f ns", name, value, phase, $realtime);
    end
  endtask

  always @(negedge hclk) begin
    if (checking) begin
      check("hreadyout", hreadyout);
      check("hresp", hresp);
      check("irq", irq);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      check("res_valid", res_valid);
      check("res_last", res_last);
    end
  end

  // RESULT READY
  // Random, so the result stream's handshake is exercised in every state it reaches.
  always @(posedge core_clk) begin
    if (res_ready !== 1'bx)
      res_ready <= #0.5 1'($urandom);
  end

  // REGISTER ACCESS
  // The port's outputs change only after hclk rises, so their values half a cycle earlier are the
  // ones that the rising edge samples. This keeps the bench free of races with a netlist's flops.
  logic ready_sample;
  logic resp_sample;

  always @(negedge hclk) begin
    ready_sample = hready;
    resp_sample = hresp;
  end

  task automatic wait_ready(input string step, output int wait_states);
    wait_states = -1;
    do begin
      @(posedge hclk);
      wait_states++;
    end while (ready_sample !== 1'b1 && wait_states < 200);
    if (wait_states >= 200)
      $error("register read of ID never %s in phase %s", step, phase);
  endtask

  // One read of ID, at once or from the next hclk cycle. While the core is in reset, or has not yet
  // left it, the port answers with an error.
  task automatic read_id(input bit at_once);
    int wait_states;
    if (!at_once) begin
      @(posedge hclk);
      #1.0;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = ID_ADDRESS;
    wait_ready("started", wait_states);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    wait_ready("completed", wait_states);
    $display("%0.1f ns, %s: ID read answered %s after %0d wait states", $realtime, phase,
             resp_sample === 1'b1 ? "ERROR" : resp_sample === 1'b0 ? "OKAY" : "X", wait_states);
  endtask

  // RESETS
  task automatic hold_reset(input bit core, input bit camera, input bit fabric);
    if (core) core_rst_n = 1'b0;
    if (camera) cam_rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    #(RESET_NS);
  endtask

  // The fabric releases hresetn in step with hclk, and the other two resets at any time.
  // A read follows in the first hclk cycle after the last release.
  task automatic release_reset(input bit core, input bit camera, input bit fabric);
    if (core) core_rst_n = 1'b1;
    #($urandom_range(0, 7000) / 1000.0);
    if (camera) cam_rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    if (fabric) hresetn = 1'b1;
    read_id(1'b1);
    repeat (RUN_CYCLES) @(posedge cam_pclk);
  endtask

  task automatic reset_alone(input string name, input bit core, input bit camera, input bit fabric);
    phase = {name, " asserted"};
    #($urandom_range(0, 20000) / 1000.0);
    hold_reset(core, camera, fabric);
    if (core) read_id(1'b0);
    phase = {name, " released"};
    release_reset(core, camera, fabric);
  endtask

  initial begin
    // Every register and input starts unknown. The resets are asserted before the first clock edge,
    // and the mode and handshake inputs take their idle values a few edges later. Data inputs stay
    // unknown whenever their handshake does not use them.
    #0.5;
    core_rst_n = 1'b0;
    cam_rst_n = 1'b0;
    hresetn = 1'b0;
    #11.5;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cam_vsync = 1'b0;
    cam_href = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    res_ready = 1'b1;

    // ALL RESETS TOGETHER
    phase = "all asserted";
    #(RESET_NS);
    checking = 1'b1;
    check("hreadyout", hreadyout);
    check("hresp", hresp);
    check("irq", irq);
    check("res_valid", res_valid);
    check("res_last", res_last);
    phase = "all released";
    release_reset(1'b1, 1'b1, 1'b1);

    // EACH RESET ALONE
    reset_alone("core_rst_n", 1'b1, 1'b0, 1'b0);
    reset_alone("cam_rst_n", 1'b0, 1'b1, 1'b0);
    reset_alone("hresetn", 1'b0, 1'b0, 1'b1);

    if (failures == 0)
      $display("RESET XCHECK PASS %0d samples of 5 control outputs", samples);
    else
      $display("RESET XCHECK FAIL %0d of %0d samples unknown", failures, samples);
    $finish;
  end

endmodule
