// Self-checking top-level testbench of the convolution engine.
module conv_engine_tb;

  import conv_model_pkg::*;

  localparam bit [1:0] TRANS_IDLE = 2'd0;
  localparam bit [1:0] TRANS_BUSY = 2'd1;
  localparam bit [1:0] TRANS_NONSEQ = 2'd2;

  localparam int FRAME_LINES = 48;
  localparam int FRAME_PIXELS = 1600;
  localparam int ACCESS_TIMEOUT = 400;          // hclk cycles
  localparam real RESET_NS = 100.0;             // minimum reset length
  localparam int LAYER_GAP = 14;                // cycles between layers, as planned

  localparam int TOP_OPEN = 1000;               // a count above saturation, for a log the bench cannot bound

  localparam int TARGET_LINE_BUFFER = 0;
  localparam int TARGET_WEIGHT_STORE = 1;

  localparam int TOP_WEIGHT = 0;
  localparam int TOP_COMMAND = 1;
  localparam int TOP_RESET = 2;
  localparam int TOP_SEQUENCER = 3;
  localparam int TOP_FIFO = 4;
  localparam int TOP_SEQUENCER_HIGH = 5;       // state bits 128 to 142, then busy at bit 15
  localparam int BUSY_BIT = 15;
  localparam int SEQUENCER_BITS = 143;
  localparam int FIFO_BITS = 20;

  // CLOCK PERIODS
  real core_period_ns = 8.333;
  real pixel_period_ns = 20.0;
  real fabric_period_ns = 16.7;                 // 0.2% off 16.667 ns, so its phase to core_clk drifts

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cam_pclk = 1'b0;
  logic cam_rst_n = 1'b1;
  logic cam_vsync = 1'b0;
  logic cam_href = 1'b0;
  logic [7:0] cam_data = 8'h00;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [31:0] haddr = 32'h0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = 32'h0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire [31:0] res_data;
  wire [3:0] res_parity;
  wire res_last;
  wire res_valid;
  logic res_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = 36'h0;
  wire [35:0] scan_out;

  // Single slave on the bus, so the bus ready is the slave's own
  assign hready = hreadyout;

  conv_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cam_pclk   (cam_pclk),
    .cam_rst_n  (cam_rst_n),
    .cam_vsync  (cam_vsync),
    .cam_href   (cam_href),
    .cam_data   (cam_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .res_data   (res_data),
    .res_parity (res_parity),
    .res_last   (res_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(1.3ns);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
      #(core_period_ns * 0.5 * 1ns);
    end
  end

  bit pixel_clock_held = 1'b0;                 // the camera stops its clock low

  initial begin
    #(3.7ns);
    forever begin
      cam_pclk = !pixel_clock_held;
      #(pixel_period_ns * 0.5 * 1ns);
      cam_pclk = 1'b0;
      #(pixel_period_ns * 0.5 * 1ns);
    end
  end

  initial begin
    #(6.1ns);
    forever begin
      hclk = 1'b1;
      #(fabric_period_ns * 0.5 * 1ns);
      hclk = 1'b0;
      #(fabric_period_ns * 0.5 * 1ns);
    end
  end

  // FAILURE
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime / 1ns);
      $error("%s", reason);
      $finish;
    end
  endtask

  // A miss against the interface that leaves the run going, so that every case of the run is seen.
  // The run fails at its end.
  string misses[$];

  task automatic miss(input string reason);
    $display("BENCH MISS %s (at %0.1f ns)", reason, $realtime / 1ns);
    misses.push_back(reason);
  endtask

  real watchdog_us = 5000.0;

  initial begin
    #(1us);
    while ($realtime < watchdog_us * 1us)
      #(10us);
    fail($sformatf("watchdog, run longer than %0.0f us", watchdog_us));
  end

  // CORE CYCLE COUNT
  longint core_cycles = 0;
  int core_reset_cycles = 0;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  realtime core_rise = 0.0;
  realtime core_rise_period = 0.0;
  longint core_rises = 0;                       // counted with core_rise, so the two always agree

  always @(posedge core_clk) begin
    core_rise_period = $realtime - core_rise;
    core_rise = $realtime;
    core_rises++;
  end

  realtime fabric_rise = 0.0;
  realtime fabric_rise_period = 0.0;

  always @(posedge hclk) begin
    fabric_rise_period = $realtime - fabric_rise;
    fabric_rise = $realtime;
  end

  task automatic wait_cycle(input longint target);
    while (core_cycles < target)
      @(posedge core_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // RESULT READY
  int ready_mode = 0;                           // 0 ready, 1 random, 2 alternate, 3 held low, 4 phased stalls
  int stall_phase = 0;
  int drain_cycle = 0;                          // core cycles since the strip's first res_valid
  bit drain_started = 1'b0;
  int stall_left = 0;
  int run_left = 0;
  int stall_starts = 0;

  // RESULT STREAM MONITOR
  conv_model model;
  bit monitor_on = 1'b0;
  bit expect_stream = 1'b0;
  bit check_values = 1'b1;
  bit [31:0] expected_words[$];
  int strip_words = 0;
  int word_index = 0;
  bit last_seen = 1'b0;
  longint first_word_cycle = 0;
  longint last_word_cycle = 0;
  bit held = 1'b0;
  bit [36:0] held_word = 37'h0;
  int unchecked_line = -1;                      // a strip line whose words are not defined

  function automatic string word_place(int index);
    int groups;
    int per_line;
    int per_part;
    int rest;
    groups = model.cout[model.layer_count - 1] / 4;
    per_line = model.tile_width * groups;
    per_part = model.strip_height() * per_line;
    rest = index % per_part;
    return $sformatf("partition %0d line %0d column %0d group %0d", index / per_part, rest / per_line,
                     model.halo + (rest % per_line) / groups, rest % groups);
  endfunction

  function automatic int word_line(int index);
    int per_line = model.tile_width * (model.cout[model.layer_count - 1] / 4);
    return (index % (model.strip_height() * per_line)) / per_line;
  endfunction

  task automatic take_word();
    bit [31:0] expected;
    if (!expect_stream)
      fail($sformatf("result word %h while no strip runs", res_data));
    if (expected_words.size() == 0)
      fail($sformatf("result word %0d (%h) past the end of the strip", word_index, res_data));
    expected = expected_words.pop_front();
    if (word_index == 0)
      first_word_cycle = core_cycles;
    if (check_values && res_data !== expected && word_line(word_index) != unchecked_line)
      fail($sformatf("result word %0d is %h, model %h (%s)", word_index, res_data, expected, word_place(word_index)));
    if (res_last !== (expected_words.size() == 0))
      fail($sformatf("res_last is %b on word %0d of %0d", res_last, word_index, strip_words));
    word_index++;
    if (res_last === 1'b1) begin
      last_seen = 1'b1;
      last_word_cycle = core_cycles;
    end
  endtask

  task automatic watch_result_port();
    bit undefined;
    if (core_rst_n !== 1'b1) begin
      held = 1'b0;
      if (core_reset_cycles > 1 && res_valid !== 1'b0)
        fail("res_valid is not low while core_rst_n is asserted");
      return;
    end
    if (res_valid !== 1'b0 && res_valid !== 1'b1)
      fail("res_valid is unknown");
    if (held && (res_valid !== 1'b1 || {res_last, res_parity, res_data} !== held_word))
      fail($sformatf("result word %0d changed while res_ready was low", word_index));
    held = 1'b0;
    if (res_valid === 1'b1) begin
      drain_started = 1'b1;

      // a word of an undefined line may read a tile word never written, unknown in simulation
      undefined = unchecked_line >= 0 && word_line(word_index) == unchecked_line;
      if ($isunknown(res_last) || $isunknown({res_parity, res_data}) && !undefined)
        fail("result word has unknown bits");
      if (!$isunknown({res_parity, res_data}) && res_parity !== byte_parity(res_data))
        fail($sformatf("res_parity %b does not match word %h", res_parity, res_data));
      if (res_ready === 1'b1)
        take_word();
      else begin
        held = 1'b1;
        held_word = {res_last, res_parity, res_data};
      end
    end
  endtask

  task automatic wait_result_valid();
    longint limit = core_cycles + 200000;
    while (res_valid !== 1'b1) begin
      @(negedge core_clk);
      if (core_cycles > limit)
        fail("no result word appeared");
    end
  endtask

  task automatic wait_words(input int count);
    longint limit = core_cycles + 200000;
    while (word_index < count) begin
      @(negedge core_clk);
      if (core_cycles > limit)
        fail($sformatf("only %0d of %0d words arrived", word_index, count));
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle clear of the edge that moves them
  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_reset_cycles = core_reset_cycles + 1;
    else
      core_reset_cycles = 0;
    if (monitor_on && !finished)
      watch_result_port();
  end

  function automatic int stall_length();
    int pick = $urandom_range(99, 0);
    if (pick < 40)
      return $urandom_range(3, 1);
    if (pick < 70)
      return $urandom_range(12, 4);
    if (pick < 90)
      return $urandom_range(40, 13);
    return $urandom_range(200, 41);
  endfunction

  always @(posedge core_clk) begin
    #(core_period_ns * 0.2 * 1ns);
    case (ready_mode)
      0: res_ready = 1'b1;
      1: begin
        if (stall_left > 0) begin
          res_ready = 1'b0;
          stall_left--;
        end else if (run_left > 0) begin
          res_ready = 1'b1;
          run_left--;
        end else begin
          stall_left = stall_length() - 1;
          run_left = $urandom_range(6, 0);
          res_ready = 1'b0;
          stall_starts++;
        end
      end
      2: res_ready = ~res_ready;
      4: begin
        if (stall_left > 0) begin
          res_ready = 1'b0;
          stall_left--;
        end else if (drain_started && drain_cycle % 4 == stall_phase) begin
          stall_left = (($urandom_range(19, 0) == 0) ? $urandom_range(60, 17) : $urandom_range(3, 1)) - 1;
          res_ready = 1'b0;
          stall_starts++;
        end else
          res_ready = 1'b1;
      end
      default: res_ready = 1'b0;
    endcase
    if (drain_started)
      drain_cycle++;
  end

  // PIN DRIVERS
  // Every DUT input is driven by a process of the module, and the class only posts requests. The
  // simulator orders logic fed by ports that a class method writes as if those ports changed only at
  // clock edges, which broke the netlist as synthesis reads it.

  // REGISTER PORT DRIVER
  event bus_start;
  event bus_end;
  bit bus_immediate = 1'b0;
  bit bus_select = 1'b0;
  bit bus_write = 1'b0;
  bit [31:0] bus_address = 32'h0;
  bit [31:0] bus_wdata = 32'h0;
  bit [2:0] bus_size = 3'd2;
  bit [1:0] bus_trans = TRANS_IDLE;
  bit [31:0] bus_rdata = 32'h0;
  bit bus_error = 1'b0;
  bit bus_done = 1'b0;
  int bus_waits = 0;
  realtime bus_address_time = 0.0;              // the hclk edge that took the last address phase
  realtime bus_address_rise = 0.0;
  longint bus_address_rises = 0;

  task automatic drive_transfer(input bit immediate, input bit select, input bit write, input bit [31:0] address,
                                input bit [31:0] wdata, input bit [2:0] size, input bit [1:0] trans,
                                output bit [31:0] rdata, output bit error, output bit done, output int waits);
    bit error_first;
    error_first = 1'b0;
    rdata = 32'h0;
    error = 1'b0;
    done = 1'b0;
    waits = 0;

    // address phase, held until an edge with hready high
    if (!immediate) begin
      @(posedge hclk);
      #(fabric_period_ns * 0.2 * 1ns);
    end
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        return;
      end
      if (hreadyout === 1'b1)
        break;
      if (++waits > ACCESS_TIMEOUT)
        fail($sformatf("address phase to %03h held for %0d cycles", address, waits));
    end
    @(posedge hclk);
    bus_address_time = $realtime;
    bus_address_rise = core_rise;
    bus_address_rises = core_rises;
    #(fabric_period_ns * 0.2 * 1ns);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;

    // data phase
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1)
        return;
      if ($isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp unknown");
      if (hreadyout === 1'b1) begin
        error = hresp;
        if (error && !error_first)
          fail($sformatf("ERROR to %03h without its first cycle", address));
        if (!error && error_first)
          fail($sformatf("ERROR to %03h ended with OKAY", address));
        if (!write && !error && $isunknown(hrdata))
          fail($sformatf("read of %03h returned unknown bits", address));
        rdata = hrdata;
        break;
      end
      if (error_first)
        fail($sformatf("second ERROR cycle to %03h missing", address));
      error_first = hresp;
      if (++waits > ACCESS_TIMEOUT)
        fail($sformatf("access to %03h not answered after %0d cycles", address, waits));
    end
    done = 1'b1;
  endtask

  initial forever begin
    @(bus_start);
    drive_transfer(bus_immediate, bus_select, bus_write, bus_address, bus_wdata, bus_size, bus_trans, bus_rdata,
                   bus_error, bus_done, bus_waits);
    -> bus_end;
  end

  // LINE ACCOUNTING
  // What DROPPED must count, followed from the lines as they are driven. After a reset the port waits for
  // the next frame start, and a frame that starts before the window's last line restarts the capture.
  int lines_dropped = 0;
  bit port_waiting = 1'b1;
  bit capture_armed = 1'b0;
  bit capture_open = 1'b0;                      // the frame being driven is the capture frame
  int capture_first = 0;
  int capture_last = 0;

  function automatic void count_line_end(int y);
    if (port_waiting)
      return;
    if (capture_open && y >= capture_first && y <= capture_last) begin
      if (y == capture_last) begin
        capture_armed = 1'b0;
        capture_open = 1'b0;
      end
    end else
      lines_dropped++;
  endfunction

  // CAMERA DRIVER
  localparam int CAMERA_IDLE = 0;
  localparam int CAMERA_FRAME_START = 1;
  localparam int CAMERA_LINES = 2;
  localparam int CAMERA_FRAME = 3;

  bit [7:0] frame_pixels[FRAME_LINES][FRAME_PIXELS];
  int frame_length[FRAME_LINES];
  int frame_gap[FRAME_LINES];
  int frame_line_count = 0;
  int frame_vsync = 1;
  int frame_lead = 2;
  int camera_line = -1;
  int camera_pixel = -1;
  int capture_last_line = -1;                   // the frame line whose end starts the strip's timing
  longint capture_end_cycle = 0;
  int lines_sent = 0;                           // lines driven to their end, counted at the end of href
  bit camera_abort = 1'b0;                      // the camera stops its frame, as a camera reset would

  event camera_start;
  event camera_end;
  int camera_command = CAMERA_IDLE;
  int camera_from = 0;
  int camera_to = 0;

  initial begin
    foreach (frame_length[y]) begin
      frame_length[y] = 0;
      frame_gap[y] = 0;
    end
  end

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(negedge cam_pclk);
      cam_href = 1'b0;
      cam_vsync = 1'b0;
      cam_data = 8'($urandom);
    end
  endtask

  realtime pixel_fall = 0.0;

  always @(negedge cam_pclk)
    pixel_fall = $realtime;

  // The edges that sample each line's first and last pixels, for the camera reset cases
  realtime line_start_time[FRAME_LINES];
  realtime line_end_time[FRAME_LINES];

  always @(posedge cam_pclk) begin
    if (cam_href === 1'b1 && camera_line >= 0 && camera_pixel == 0)
      line_start_time[camera_line] = $realtime;
    if (cam_href === 1'b1 && camera_line >= 0 && camera_pixel == frame_length[camera_line] - 1)
      line_end_time[camera_line] = $realtime;
  end

  // Pixels change at falling edges only, so a request that comes between edges waits for one
  task automatic drive_lines(input int from, input int to);
    if ($realtime != pixel_fall)
      @(negedge cam_pclk);
    for (int y = from; y < to; y++) begin
      camera_line = y;
      for (int x = 0; x < frame_length[y] && !camera_abort; x++) begin
        camera_pixel = x;
        cam_href = 1'b1;
        cam_data = frame_pixels[y][x];
        @(negedge cam_pclk);
      end
      if (camera_abort) begin
        cam_href = 1'b0;
        break;
      end
      cam_href = 1'b0;
      cam_data = 8'($urandom);
      camera_pixel = -1;

      // a gap of -1 ends the line with the rising edge of the next frame's vsync
      if (frame_gap[y] < 0) begin
        cam_vsync = 1'b1;
        vsync_early = 1'b1;
      end
      lines_sent++;
      count_line_end(y);
      if (y == capture_last_line)
        capture_end_cycle = core_cycles;
      repeat (frame_gap[y]) begin
        @(negedge cam_pclk);
        cam_data = 8'($urandom);
      end
    end
    camera_line = -1;
  endtask

  bit vsync_early = 1'b0;

  task automatic drive_frame_start();
    if (!vsync_early)
      @(negedge cam_pclk);
    vsync_early = 1'b0;
    cam_vsync = 1'b1;
    foreach (line_end_time[y]) begin
      line_start_time[y] = -1.0;
      line_end_time[y] = -1.0;
    end
    port_waiting = 1'b0;
    capture_open = capture_armed;
    cam_href = 1'b0;
    repeat (frame_vsync) @(negedge cam_pclk);
    cam_vsync = 1'b0;
    repeat (frame_lead) @(negedge cam_pclk);
  endtask

  bit camera_busy = 1'b0;

  initial forever begin
    @(camera_start);
    camera_busy = 1'b1;
    case (camera_command)
      CAMERA_IDLE: drive_idle(camera_to);
      CAMERA_FRAME_START: drive_frame_start();
      CAMERA_LINES: drive_lines(camera_from, camera_to);
      default: begin
        drive_frame_start();
        drive_lines(camera_from, camera_to);
      end
    endcase
    camera_busy = 1'b0;
    -> camera_end;
  end

  // RESET DRIVER
  event reset_change;
  bit [2:0] reset_held = 3'b000;                // core, camera, register port
  bit bypass_held = 1'b0;                       // test_mode with scan_en low
  realtime camera_reset_time = 0.0;
  int camera_cut_line = -1;                     // the line that the last camera reset cut, as counted here

  initial forever begin
    @(reset_change);
    if (reset_held[1] && cam_rst_n) begin
      camera_reset_time = $realtime;
      camera_cut_line = -1;
    end
    if (reset_held[1] && cam_rst_n && !port_waiting && camera_pixel >= 0) begin
      lines_dropped++;
      camera_cut_line = camera_line;
    end
    if (reset_held[0]) begin
      capture_armed = 1'b0;
      capture_open = 1'b0;
    end
    if (reset_held[1:0] != 2'b00) begin
      port_waiting = 1'b1;
      capture_open = 1'b0;
    end
    core_rst_n = !reset_held[0];
    cam_rst_n = !reset_held[1];
    hresetn = !reset_held[2];
    test_mode = bypass_held;
  end

  // Procedures of the bench sit in a class, so that the simulator builds each once instead of at every call
  class bench;

    // REGISTER PORT
    task ahb_transfer(input bit immediate, input bit select, input bit write, input bit [31:0] address,
                      input bit [31:0] wdata, input bit [2:0] size, input bit [1:0] trans,
                      output bit [31:0] rdata, output bit error, output bit done, output int waits);
      bus_immediate = immediate;
      bus_select = select;
      bus_write = write;
      bus_address = address;
      bus_wdata = wdata;
      bus_size = size;
      bus_trans = trans;
      -> bus_start;
      @(bus_end);
      rdata = bus_rdata;
      error = bus_error;
      done = bus_done;
      waits = bus_waits;
    endtask

    task access(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                output bit [31:0] rdata, output bit error);
      bit done;
      int waits;
      ahb_transfer(1'b0, 1'b1, write, address, wdata, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
      if (!done)
        fail($sformatf("access to %03h cut by hresetn", address));
    endtask

    task reg_write(input bit [31:0] address, input bit [31:0] value);
      bit [31:0] rdata;
      bit error;
      access(1'b1, address, value, rdata, error);
      if (error)
        fail($sformatf("write of %h to %03h answered ERROR", value, address));
      note_write(address, value);
    endtask

    // The bench keeps its own image of what a write changes, for the checks at the end of each strip
    function void note_write(bit [31:0] address, bit [31:0] value);
      if (address[11:0] == REG_IRQ_EN[11:0])
        irq_enable = value[5:0];
      if (address[11:0] == REG_INJ_TOP[11:0])
        note_top_write(value);
      if (address[11:0] == REG_CTRL[11:0] && value[1])
        note_clear();
    endfunction

    task reg_read(input bit [31:0] address, output bit [31:0] value);
      bit error;
      access(1'b0, address, 32'h0, value, error);
      if (error)
        fail($sformatf("read of %03h answered ERROR", address));
    endtask

    task reg_check(input bit [31:0] address, input bit [31:0] expected, input string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: %03h reads %h, expected %h", what, address, value, expected));
    endtask

    task expect_error(input bit write, input bit [31:0] address, input bit [31:0] value, input string what);
      bit [31:0] rdata;
      bit error;
      access(write, address, value, rdata, error);
      if (!error)
        fail($sformatf("%s: %s of %03h answered OKAY, expected ERROR", what, write ? "write" : "read", address));
    endtask

    task read_status(output bit [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    task read_log(input int part, input int copy, output bit [31:0] value);
      reg_read(REG_LOG + 16 * part + 4 * copy, value);
    endtask

    // The core answers ERROR until it has left reset
    task wait_core_ready();
      bit [31:0] value;
      bit error;
      for (int attempt = 0; attempt < 40; attempt++) begin
        access(1'b0, REG_ID, 32'h0, value, error);
        if (!error) begin
          if (value !== ID_VALUE)
            fail($sformatf("ID reads %h", value));
          return;
        end
      end
      fail("register port still answers ERROR after 40 reads");
    endtask

    // INJECTION WORDS
    function bit [31:0] inject_copy_value(int part, int copy, bit sram, int group, int bit_index);
      bit [31:0] value = 32'h1;
      value[2:1] = part[1:0];
      value[4:3] = copy[1:0];
      value[5] = sram;
      value[9:6] = group[3:0];
      value[16:10] = bit_index[6:0];
      return value;
    endfunction

    function bit [31:0] inject_store_value(int target, int bit_a, int bit_b, bit both);
      bit [31:0] value = 32'h1;
      value[1] = target[0];
      value[8:2] = bit_a[6:0];
      value[15:9] = bit_b[6:0];
      value[16] = both;
      return value;
    endfunction

    function bit [31:0] inject_top_value(int set, int target, int bit_index, bit hold = 1'b0);
      bit [31:0] value = 32'h1;
      value[2:1] = set[1:0];
      value[4:3] = target[1:0];
      value[11:5] = bit_index[6:0];
      value[12] = target[2];
      value[13] = hold;
      return value;
    endfunction

    // CAMERA
    function new();
      for (int slot = 0; slot < 4; slot++)
        slot_reloads[slot] = 0;
      note_core_reset(1'b0);
    endfunction

    task camera_request(input int command, input int from, input int to);
      camera_command = command;
      camera_from = from;
      camera_to = to;
      -> camera_start;
      @(camera_end);
    endtask

    task camera_idle(input int cycles);
      camera_request(CAMERA_IDLE, 0, cycles);
    endtask

    task send_frame_start();
      camera_request(CAMERA_FRAME_START, 0, 0);
    endtask

    task send_lines(input int from, input int to);
      camera_request(CAMERA_LINES, from, to);
    endtask

    task send_frame();
      camera_request(CAMERA_FRAME, 0, frame_line_count);
    endtask

    task wait_camera(input int line, input int pixel);
      while (camera_line != line || camera_pixel != pixel)
        @(negedge cam_pclk);
    endtask

    // The frame's cycle k, counted from its first line, as send_frame() drives it
    task wait_frame_cycle(input int k);
      @(negedge cam_pclk);
      repeat (frame_vsync + frame_lead + k) @(negedge cam_pclk);
    endtask

    function void set_line(int y, int length, int span);
      frame_length[y] = length;
      frame_gap[y] = line_gap(span, length);
      fill_line(y, length);
    endfunction

    // A captured line must be loaded, about 4*W+8 core cycles, before the line after next begins
    function int line_gap(int span, int length);
      real needed_ns;
      int cycles;
      needed_ns = 1.3 * (4 * span + 8) * core_period_ns + 200.0;
      cycles = int'(needed_ns / pixel_period_ns) + 1;
      return (cycles - length > 3) ? cycles - length : 3;
    endfunction

    function bit [7:0] pick_pixel(int kind, int x);
      case (kind)
        0, 1: return 8'd0;
        2, 3: return 8'd255;
        4: return 8'(x * 9);
        5: return 8'(127 + $urandom_range(2, 0));
        6: return 8'($urandom_range(3, 0));
        7: return 8'(252 + $urandom_range(3, 0));
        default: return 8'($urandom);
      endcase
    endfunction

    // Runs of dark, bright, ramp and random pixels, so saturated areas occur in every strip
    function void fill_line(int y, int length);
      int x = 0;
      while (x < length) begin
        int run = $urandom_range(24, 1);
        int kind = $urandom_range(11, 0);
        for (int k = 0; k < run && x < length; k++) begin
          frame_pixels[y][x] = pick_pixel(kind, x);
          x++;
        end
      end
      for (int k = length; k < FRAME_PIXELS; k++)
        frame_pixels[y][k] = 8'($urandom);
    endfunction

    function int full_line(conv_model m);
      int length = m.x0 + 4 * m.tile_width + m.halo + $urandom_range(5, 0);
      return (length > FRAME_PIXELS) ? FRAME_PIXELS : length;
    endfunction

    // Lines outside the window are short, and short_lines percent of the captured lines end inside it
    function void build_frame(conv_model m, int lines_after, int short_lines);
      int span = m.tile_span();
      frame_line_count = m.first_line + m.strip_height() + lines_after;
      frame_vsync = $urandom_range(2, 1);
      frame_lead = $urandom_range(5, 2);
      for (int y = 0; y < frame_line_count; y++) begin
        if (y >= m.first_line && y < m.first_line + m.strip_height()) begin
          frame_length[y] = full_line(m);
          if ($urandom_range(99, 0) < short_lines)
            frame_length[y] = $urandom_range(frame_length[y], 1);
          frame_gap[y] = line_gap(span, frame_length[y]);
        end else begin
          frame_length[y] = $urandom_range(6, 1);
          frame_gap[y] = $urandom_range(4, 1);
        end
        fill_line(y, frame_length[y]);
      end
      capture_last_line = m.first_line + m.strip_height() - 1;
    endfunction

    function void take_captured_lines(conv_model m);
      for (int y = 0; y < m.strip_height(); y++) begin
        int source = m.first_line + y;
        m.line_length[y] = frame_length[source];
        for (int x = 0; x < LINE_PIXELS; x++)
          m.pixels[y][x] = frame_pixels[source][x];
      end
    endfunction

    // WEIGHTS
    // Full-range weights scaled into the wrap-free rule, or with at_limit summing to exactly 4095. The
    // layer's words are cleared first, so that idle lanes and bytes 12 to 15 read zero.
    function void layer_weights(conv_model m, int layer, bit at_limit);
      int count = m.taps(layer) * m.cin[layer];
      m.clear_weights(layer);
      for (int o = 0; o < m.cout[layer]; o++) begin
        int w[144];
        int sum = 0;
        int limit = 0;
        for (int k = 0; k < count; k++) begin
          w[k] = $urandom_range(255, 0) - 128;
          sum += (w[k] < 0) ? -w[k] : w[k];
        end
        if (sum > WRAP_FREE_LIMIT)
          for (int k = 0; k < count; k++)
            w[k] = w[k] * WRAP_FREE_LIMIT / sum;
        sum = 0;
        for (int k = 0; k < count; k++)
          sum += (w[k] < 0) ? -w[k] : w[k];
        if (at_limit) begin
          while (sum < WRAP_FREE_LIMIT && limit < 100000) begin
            int k = $urandom_range(count - 1, 0);
            if (w[k] >= 0 && w[k] < 127) begin
              w[k]++;
              sum++;
            end else if (w[k] < 0 && w[k] > -128) begin
              w[k]--;
              sum++;
            end
            limit++;
          end
        end
        for (int k = 0; k < count; k++)
          m.set_weight(layer, o, k / m.cin[layer], k % m.cin[layer], w[k]);
      end
    endfunction

    // Shift each layer so that its outputs spread over the int8 range, now and then an extreme one
    function void choose_shifts(conv_model m, bit extremes);
      for (int i = 0; i < m.layer_count; i++) begin
        int peak;
        int shift;
        m.shift[i] = 0;
        m.run_layers(i + 1);
        peak = m.acc_peak[i];
        shift = $clog2(peak + 1) - 7 + $urandom_range(2, 0);
        if (extremes && $urandom_range(9, 0) == 0)
          shift = $urandom_range(15, 0);
        if (shift < 0)
          shift = 0;
        if (shift > 15)
          shift = 15;
        m.shift[i] = shift;
      end
    endfunction

    function int weight_total(conv_model m);
      int total = 0;
      for (int i = 0; i < m.layer_count; i++)
        total += m.weight_words(i);
      return total;
    endfunction

    function longint beats_total(conv_model m);
      longint total = 0;
      for (int i = 0; i < m.layer_count; i++)
        total += m.layer_beats(i);
      return total;
    endfunction

    // PROGRAMMING
    task write_program(conv_model m);
      reg_write(REG_CAPTURE, m.capture_value());
      reg_write(REG_TILE, m.tile_value());
      reg_write(REG_PROGRAM, m.program_value());
      for (int i = 0; i < m.layer_count; i++)
        reg_write(REG_LAYER + 4 * i, m.layer_value(i));
    endtask

    // WADDR increments on WDATA3, so a run of words needs one address write
    task write_weights(conv_model m);
      bit used[WEIGHT_WORDS];
      int next = -1;
      foreach (used[a])
        used[a] = 1'b0;
      for (int i = 0; i < m.layer_count; i++)
        for (int k = 0; k < m.weight_words(i); k++)
          used[(m.weight_base[i] + k) % WEIGHT_WORDS] = 1'b1;
      for (int a = 0; a < WEIGHT_WORDS; a++) begin
        if (used[a]) begin
          if (next != a)
            reg_write(REG_WADDR, a);
          for (int k = 0; k < 4; k++)
            reg_write(REG_WDATA + 4 * k, m.weights[a][32*k +: 32]);
          next = a + 1;
        end
      end
    endtask

    // EXPECTED COUNTS
    // Counts run from the last CLEAR or core reset. Flags are what each copy must show at the end of a strip.
    bit [5:0] irq_enable = 6'h0;
    int dropped_mark = 0;                         // lines_dropped at the last clear
    bit dropped_known = 1'b1;
    int line_corrections = 0;                     // -1 where the bench cannot tell
    int weight_corrections = 0;
    int log_min[PARTS][3];
    int log_max[PARTS][3];
    int log_first[PARTS][3];                      // -1 any, else the first boundary
    int flag_expected[PARTS][3];                  // 0 clear, 1 set, -1 either

    function void clear_log_expectations();
      for (int p = 0; p < PARTS; p++)
        for (int k = 0; k < 3; k++) begin
          log_min[p][k] = 0;
          log_max[p][k] = 0;
          log_first[p][k] = -1;
        end
    endfunction

    // The log expectations are set before the strip's CLEAR and dropped after its checks
    function void note_clear();
      dropped_mark = lines_dropped;
      dropped_known = 1'b1;
      line_corrections = 0;
      weight_corrections = 0;
      note_top_clear();
    endfunction

    // A core reset in the middle of a frame leaves the camera port waiting for the next frame start
    function void note_core_reset(bit frame_cut);
      top_held_set = -1;
      note_clear();
      clear_log_expectations();
      irq_enable = 6'h0;
      dropped_known = !frame_cut;
      for (int p = 0; p < PARTS; p++)
        for (int k = 0; k < 3; k++)
          flag_expected[p][k] = 0;
    endfunction

    function int dropped_now();
      return lines_dropped - dropped_mark;
    endfunction

    // One disagreeing cycle per upset, except the weight register, which is compared in each of the four
    // beats that use the upset word.
    function void expect_copy_upset(int part, int copy, int group);
      expect_count(part, copy, (group == 2) ? 4 : 1, group);
    endfunction

    function void expect_count(int part, int copy, int count, int first);
      if (log_max[part][copy] == 0 && count > 0)
        log_first[part][copy] = first;
      else if (log_max[part][copy] != log_min[part][copy])
        log_first[part][copy] = -1;
      log_min[part][copy] += count;
      log_max[part][copy] += count;
    endfunction

    function void expect_any_upset(int part, int copy, int min_count, int first);
      if (log_max[part][copy] == 0 && min_count > 0)
        log_first[part][copy] = first;
      else if (log_max[part][copy] == 0 || log_min[part][copy] == 0)
        log_first[part][copy] = -1;
      log_min[part][copy] += min_count;
      log_max[part][copy] = 255;
    endfunction

    // TOP LOG EXPECTATIONS
    // The counts of the top's logs follow from the INJ_TOP writes since the last CLEAR or core reset.
    // A held copy is counted from its write, or from a CLEAR that comes while it is held, and a hold
    // of 300 core cycles or more has saturated its count.
    int top_min[3];
    int top_max[3];
    int top_held_set = -1;
    longint top_held_since = 0;

    function void note_top_clear();
      for (int set = 0; set < 3; set++) begin
        top_min[set] = (set == top_held_set) ? 1 : 0;
        top_max[set] = (set == top_held_set) ? TOP_OPEN : 0;
      end
      top_held_since = core_cycles;
    endfunction

    function void note_held_cycles();
      if (top_held_set >= 0 && core_cycles - top_held_since >= 300 && top_min[top_held_set] < 256)
        top_min[top_held_set] = 256;
    endfunction

    function void note_top_write(bit [31:0] value);
      int set = value[2:1];
      int target = {value[12], value[4:3]};
      int bit_index = value[11:5];
      bit counted;
      note_held_cycles();
      top_held_set = -1;
      if (!value[0] || set == 3)
        return;
      counted = (target == TOP_SEQUENCER) || (target == TOP_FIFO && bit_index < FIFO_BITS)
                || (target == TOP_SEQUENCER_HIGH && bit_index <= BUSY_BIT);
      if (target == TOP_RESET)
        top_max[set] += 3;
      if (counted) begin
        top_min[set]++;
        top_max[set]++;
        if (value[13]) begin
          top_max[set] = TOP_OPEN;
          top_held_set = set;
          top_held_since = core_cycles;
        end
      end
    endfunction

    function void expect_top_count(int set, int low, int high);
      top_min[set] = low;
      top_max[set] = high;
    endfunction

    // STATUS bit 11 as the bench knows it: 0, 1, or -1 where a count may be 0 or more
    function int top_summary();
      int summary = 0;
      for (int set = 0; set < 3; set++) begin
        if (top_min[set] > 0)
          return 1;
        if (top_max[set] > 0)
          summary = -1;
      end
      return summary;
    endfunction

    task check_top_log(input string what);
      bit [31:0] value;
      bit [31:0] status;
      note_held_cycles();
      reg_read(REG_TOP_LOG, value);
      if (value[7:3] !== 5'h0)
        fail($sformatf("%s: TOP_LOG reads %h", what, value));
      for (int set = 0; set < 3; set++) begin
        int count = value[8 + 8 * set +: 8];
        int low = (top_min[set] > 255) ? 255 : top_min[set];
        int high = (top_max[set] > 255) ? 255 : top_max[set];
        if (value[set] !== (count != 0))
          fail($sformatf("%s: TOP_LOG set %0d flag %0d with count %0d", what, set, value[set], count));
        if (count < low || count > high)
          fail($sformatf("%s: TOP_LOG set %0d counted %0d, expected %0d to %0d", what, set, count, low, high));
      end
      if (value != 0)
        $display("%s: TOP_LOG counts %0d, %0d, %0d", what, value[15:8], value[23:16], value[31:24]);

      // STATUS bit 11 against the flags just read, which only a CLEAR can take back to 0
      read_status(status);
      if (status[ST_TOP_LOG] !== (|value[2:0]))
        fail($sformatf("%s: STATUS bit 11 is %0d with TOP_LOG flags %03b", what, status[ST_TOP_LOG], value[2:0]));
    endtask

    task check_logs(input string what);
      bit [31:0] value;
      for (int p = 0; p < PARTS; p++)
        for (int k = 0; k < 3; k++) begin
          int count;
          int high;
          read_log(p, k, value);
          count = value[8:1];
          high = (log_max[p][k] > 255) ? 255 : log_max[p][k];
          if (value[31:14] !== 18'h0)
            fail($sformatf("%s: LOG of partition %0d copy %0d reads %h", what, p, k, value));
          if (flag_expected[p][k] >= 0 && value[0] !== flag_expected[p][k][0])
            fail($sformatf("%s: partition %0d copy %0d flag %0d, expected %0d", what, p, k, value[0],
                           flag_expected[p][k]));
          if (count < log_min[p][k] && !(log_min[p][k] > 255 && count == 255) || count > high)
            fail($sformatf("%s: partition %0d copy %0d counted %0d disagreements, expected %0d to %0d", what, p, k,
                           count, log_min[p][k], log_max[p][k]));
          if (value[13] !== (count > 0))
            fail($sformatf("%s: partition %0d copy %0d first-recorded bit %0d with count %0d", what, p, k, value[13],
                           count));
          if (count == 0 && value[12:9] !== 4'h0)
            fail($sformatf("%s: partition %0d copy %0d shows boundary %0d with count 0", what, p, k, value[12:9]));
          if (count > 0 && log_first[p][k] >= 0 && value[12:9] !== log_first[p][k])
            fail($sformatf("%s: partition %0d copy %0d first boundary %0d, expected %0d", what, p, k, value[12:9],
                           log_first[p][k]));
          if (count > 0 || value[0])
            $display("%s: partition %0d copy %0d flag %0d count %0d first boundary %0d", what, p, k, value[0], count,
                     value[12:9]);
        end
    endtask

    task check_counts(input string what);
      bit [31:0] value;
      if (dropped_known) begin
        reg_read(REG_DROPPED, value);
        if (value !== dropped_now())
          fail($sformatf("%s: DROPPED reads %0d, expected %0d", what, value, dropped_now()));
      end
      reg_read(REG_SEC_COUNT, value);
      if (line_corrections >= 0 && value[15:0] !== line_corrections)
        fail($sformatf("%s: %0d line buffer corrections, expected %0d", what, value[15:0], line_corrections));
      if (weight_corrections >= 0 && value[31:16] !== weight_corrections)
        fail($sformatf("%s: %0d weight corrections, expected %0d", what, value[31:16], weight_corrections));
      if (value != 0)
        $display("%s: SEC_COUNT %0d line buffer, %0d weight", what, value[15:0], value[31:16]);
    endtask

    // irq is the OR of the enabled events, seen through a synchronizer
    task check_irq_level(input bit [31:0] status, input string what);
      bit expected;
      expected = |(irq_enable & {status[ST_TOP_LOG], status[ST_WS_DED], status[ST_LB_DED], status[ST_WRAP],
                                 status[ST_UNCORR], status[ST_DONE]});
      check_irq(expected, what);
    endtask

    // STRIPS
    task expect_results(conv_model m, input bit allow_illegal);
      string problem;
      take_captured_lines(m);
      problem = m.check();
      if (problem != "" && !allow_illegal)
        fail({"the bench built an illegal program: ", problem});
      m.run();
      open_stream(m.words);
    endtask

    function void open_stream(bit [31:0] words[$]);
      expected_words = words;
      strip_words = words.size();
      word_index = 0;
      last_seen = 1'b0;
      check_values = 1'b1;
      unchecked_line = -1;
      drain_started = 1'b0;
      drain_cycle = 0;
      stall_starts = 0;
      expect_stream = 1'b1;
    endfunction

    task start_strip(input bit clear);
      if (clear)
        reg_write(REG_CTRL, 32'h2);
      reg_write(REG_CTRL, 32'h1);
      capture_first = model.first_line;
      capture_last = model.first_line + model.strip_height() - 1;
      capture_armed = 1'b1;
      capture_open = 1'b0;
    endtask

    function longint strip_budget(conv_model m);
      longint budget = beats_total(m) + 1200 * m.layer_count + 4000;
      budget += longint'(m.result_words()) * ((ready_mode == 0) ? 4 : 60);
      return budget;
    endfunction

    task wait_strip_end(conv_model m);
      longint limit = core_cycles + strip_budget(m);
      while (!last_seen) begin
        @(posedge core_clk);
        if (core_cycles > limit)
          fail($sformatf("strip not finished after %0d core cycles, %0d of %0d words", strip_budget(m), word_index,
                         strip_words));
      end
      wait_not_busy();
      expect_stream = 1'b0;
    endtask

    task wait_not_busy();
      bit [31:0] status;
      for (int poll = 0; poll < 50; poll++) begin
        read_status(status);
        if (!status[ST_BUSY])
          return;
      end
      fail("STATUS.BUSY still set 50 reads after the last word");
    endtask

    task check_status(input bit [10:0] care, input bit [10:0] value, input string what);
      bit [31:0] status;
      int summary;
      note_held_cycles();
      summary = top_summary();
      read_status(status);
      if ((status[10:0] & care) !== (value & care) || status[31:12] !== 20'h0)
        fail($sformatf("%s: STATUS %03h, expected %03h under mask %03h", what, status, value, care));
      if (summary >= 0 && status[ST_TOP_LOG] !== summary[0])
        fail($sformatf("%s: STATUS bit 11 is %0d, expected %0d", what, status[ST_TOP_LOG], summary));
      last_status = status;
    endtask

    function bit [10:0] clean_status(conv_model m);
      bit [10:0] value = 11'h0;
      value[ST_DONE] = 1'b1;
      value[ST_WRAP] = m.wrap;
      return value;
    endfunction

    // Every strip ends with the full status, every copy's log, the counts and irq checked
    bit [31:0] last_status = 32'h0;

    task finish_strip(conv_model m, input bit [10:0] care, input bit [10:0] value, input string what);
      wait_strip_end(m);
      check_status(care, value, what);
      check_logs(what);
      check_top_log(what);
      check_counts(what);
      check_irq_level(last_status, what);
      clear_log_expectations();
      for (int p = 0; p < PARTS; p++)
        for (int k = 0; k < 3; k++)
          flag_expected[p][k] = 0;
      $display("%s: %0d words%s, %0d stalls, %0d core cycles from the last line", what, word_index,
               check_values ? " as the model" : "", stall_starts, last_word_cycle - capture_end_cycle);
    endtask

    task run_strip(conv_model m, input bit weights, input string what);
      build_frame(m, $urandom_range(2, 0), 0);
      if (weights)
        write_weights(m);
      write_program(m);
      expect_results(m, 1'b0);
      start_strip(1'b1);
      send_frame();
      finish_strip(m, 11'h7FF, clean_status(m), what);
    endtask

    // RESETS
    task drop_expectations();
      expect_stream = 1'b0;
      expected_words.delete();
      held = 1'b0;
    endtask

    task hold_resets(input bit core, input bit camera, input bit fabric);
      if (core) begin
        drop_expectations();
        note_core_reset(camera_busy);
      end
      if (camera && camera_busy)
        dropped_known = 1'b0;
      reset_held |= {fabric, camera, core};
      -> reset_change;

      // assertion acts at once, with no clock edge, once the power-on reset has set a known state
      #(1ns);
      if (!monitor_on)
        return;
      if (core && res_valid !== 1'b0)
        fail("res_valid not low at once when core_rst_n is asserted");
      if (fabric && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("hreadyout %b, hresp %b, irq %b at once when hresetn is asserted", hreadyout, hresp, irq));
    endtask

    task release_resets(input bit core, input bit camera, input bit fabric);
      reset_held &= ~{fabric, camera, core};
      -> reset_change;
    endtask

    task pulse_resets(input bit core, input bit camera, input bit fabric, input real length_ns);
      hold_resets(core, camera, fabric);
      #((length_ns - 1.0) * 1ns);
      if (fabric && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("hreadyout %b, hresp %b, irq %b while hresetn is asserted", hreadyout, hresp, irq));
      release_resets(core, camera, fabric);
    endtask

    task set_bypass(input bit value);
      bypass_held = value;
      -> reset_change;
      wait_core(4);
    endtask

    // A write in the first hclk cycle after a reset ends is either refused with ERROR and changes nothing,
    // or answered OKAY and performed.
    task probe_first_access(input bit [4:0] old_enable, input bit core_was_reset, input string what);
      bit [31:0] rdata;
      bit [31:0] now;
      bit error;
      bit done;
      int waits;
      bit [4:0] marker;
      marker = ~old_enable;
      ahb_transfer(1'b1, 1'b1, 1'b1, REG_IRQ_EN, {27'h0, marker}, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
      if (!done)
        fail({what, ": access after reset cut off"});
      wait_core_ready();
      reg_read(REG_IRQ_EN, now);
      irq_enable = now[5:0];
      if (!error && now[4:0] !== marker)
        fail($sformatf("%s: write in the first cycle after reset answered OKAY but IRQ_EN reads %h", what, now));
      if (error && now[4:0] !== (core_was_reset ? 5'h0 : old_enable))
        fail($sformatf("%s: write in the first cycle after reset answered ERROR but IRQ_EN reads %h", what, now));
      $display("%s: first access after reset %s", what, error ? "ERROR" : "OKAY");
    endtask

    // The resets fall just after time 0, before the first clock edge, so that they act as edges
    task power_on(input real length_ns);
      #(0.1ns);
      hold_resets(1'b1, 1'b1, 1'b1);
      #(length_ns * 0.5 * 1ns);
      monitor_on = 1'b1;
      #(length_ns * 0.5 * 1ns);
      release_resets(1'b1, 1'b1, 1'b1);
      repeat (4) @(posedge hclk);
      wait_core_ready();
      check_reset_values("after power-on reset");
    endtask

    // From the start state, each reset alone at the minimum length. The core reset comes first, before
    // the first clock edge, since it also clears the camera side and the core would otherwise run from
    // the start state. The register port reset follows 1 ns after it, before the core side of the
    // handshake leaves reset, so that a request of the port's start state is never seen.
    task power_on_apart();
      #(0.1ns);
      hold_resets(1'b1, 1'b0, 1'b0);
      #(RESET_NS * 0.5 * 1ns);
      monitor_on = 1'b1;
      #(RESET_NS * 0.5 * 1ns);
      release_resets(1'b1, 1'b0, 1'b0);
      #(1ns);
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
      #(40ns);
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
      repeat (4) @(posedge hclk);
      wait_core_ready();
      check_reset_values("after each reset alone from the start state");
    endtask

    task check_reset_values(input string what);
      reg_check(REG_STATUS, 32'h0, what);
      reg_check(REG_IRQ_EN, 32'h0, what);
      reg_check(REG_CAPTURE, 32'h0, what);
      reg_check(REG_TILE, 32'h0, what);
      reg_check(REG_PROGRAM, 32'h0, what);
      for (int i = 0; i < MAX_LAYERS; i++)
        reg_check(REG_LAYER + 4 * i, 32'h0, what);
      reg_check(REG_WADDR, 32'h0, what);
      reg_check(REG_DROPPED, 32'h0, what);
      reg_check(REG_SEC_COUNT, 32'h0, what);
      reg_check(REG_TOP_LOG, 32'h0, what);
      for (int p = 0; p < PARTS; p++)
        for (int k = 0; k < 3; k++)
          reg_check(REG_LOG + 16 * p + 4 * k, 32'h0, what);
      if (irq !== 1'b0 || res_valid !== 1'b0 || hreadyout !== 1'b1)
        fail($sformatf("%s: irq %b, res_valid %b, hreadyout %b", what, irq, res_valid, hreadyout));
    endtask

    task check_irq(input bit expected, input string what);
      repeat (6) @(posedge hclk);
      if (irq !== expected)
        fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    endtask

    // PROGRAMS
    function void set_geometry(conv_model m, int x0, int tile_width, int halo, int lines, int first_line);
      m.x0 = x0;
      m.tile_width = tile_width;
      m.halo = halo;
      m.lines = lines;
      m.first_line = first_line;
    endfunction

    function void set_layer(conv_model m, int layer, bit k3, int cin, int cout, int shift, bit relu);
      m.k3[layer] = k3;
      m.cin[layer] = cin;
      m.cout[layer] = cout;
      m.shift[layer] = shift;
      m.relu[layer] = relu;
    endfunction

    // Layers 0 to count-1 take their words one after another from word first
    function void place_layers(conv_model m, int count, int first);
      for (int i = 0; i < count; i++) begin
        m.weight_base[i] = first;
        first += m.weight_words(i);
      end
    endfunction

    function void random_program(conv_model m, longint beat_budget);
      int channels = 4;
      int groups = 1;
      int lines_max;
      int width_max;
      m.layer_count = $urandom_range(4, 1);
      for (int i = 0; i < m.layer_count; i++) begin
        m.k3[i] = $urandom_range(1, 0);
        m.cin[i] = channels;
        m.cout[i] = 4 * $urandom_range(4, 1);
        m.relu[i] = $urandom_range(1, 0);
        channels = m.cout[i];
        if (m.cout[i] / 4 > groups)
          groups = m.cout[i] / 4;
      end
      for (int i = m.layer_count - 1; i >= 0 && weight_total(m) > WEIGHT_WORDS; i--)
        m.k3[i] = 1'b0;
      place_layers(m, m.layer_count, $urandom_range(WEIGHT_WORDS - weight_total(m), 0));

      m.halo = $urandom_range(3, 0);
      lines_max = 256 / (groups * (1 + 2 * m.halo));
      if (lines_max > MAX_LINES)
        lines_max = MAX_LINES;
      m.lines = ($urandom_range(1, 0) == 1) ? $urandom_range(4 < lines_max ? 4 : lines_max, 1)
                                              : $urandom_range(lines_max, 1);
      width_max = 256 / (m.lines * groups) - 2 * m.halo;
      m.tile_width = ($urandom_range(3, 0) == 0) ? width_max : $urandom_range(width_max, 1);
      while (beats_total(m) > beat_budget) begin
        if (m.lines > 1)
          m.lines--;
        else if (m.tile_width > 1)
          m.tile_width = m.tile_width / 2;
        else if (m.layer_count > 1)
          m.layer_count--;
        else
          break;
      end
      if (m.lines == 1 && $urandom_range(3, 0) == 0)
        m.lines = 0;
      m.first_line = $urandom_range(4, 0);
      case ($urandom_range(9, 0))
        0, 1, 2, 3, 4: m.x0 = $urandom_range(8, 0);
        5, 6, 7: m.x0 = $urandom_range(300, 0);
        default: m.x0 = $urandom_range(1500 - 4 * m.tile_width, 0);
      endcase
      for (int i = 0; i < m.layer_count; i++)
        layer_weights(m, i, $urandom_range(3, 0) == 0);
    endfunction

    // WORKLOAD
    // Layers of 12 output channels fill every lane. The third layer's MACs over the cycles that it adds to the
    // strip give the figure, since both strips drain the same words.
    task test_workload();
      longint cycles_short;
      longint cycles_long;
      longint macs;
      real figure;
      realtime busy_from;

      set_geometry(model, 40, 14, 1, 4, 2);
      set_layer(model, 0, 1'b1, 4, 12, 7, 1'b1);
      set_layer(model, 1, 1'b1, 12, 12, 7, 1'b1);
      set_layer(model, 2, 1'b1, 12, 12, 7, 1'b0);
      place_layers(model, 3, 0);
      model.layer_count = 3;
      for (int i = 0; i < 3; i++)
        layer_weights(model, i, 1'b0);
      build_frame(model, 1, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);

      model.layer_count = 2;
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      busy_from = $realtime;
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), "workload, two layers");
      cycles_short = last_word_cycle - capture_end_cycle;

      model.layer_count = 3;
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), "workload, three layers");
      cycles_long = last_word_cycle - capture_end_cycle;

      macs = model.layer_macs(2);
      figure = real'(macs) / real'(cycles_long - cycles_short);
      $display("workload: %0d MACs in %0d extra core cycles (%0d and %0d from the last line to the last word)",
               macs, cycles_long - cycles_short, cycles_short, cycles_long);
      $display("workload: %0d beats planned for the layer, %0.3f MACs a cycle for each of %0d lanes",
               model.layer_beats(2), figure / conv_pkg::LANES, conv_pkg::LANES);
      $display("FIGURE lanes %0d", conv_pkg::LANES);
      $display("FIGURE macs_per_cycle %0.3f", figure);
      $display("FIGURE busy_from_ns %0.1f", busy_from / 1ns);
      $display("FIGURE busy_to_ns %0.1f", $realtime / 1ns);
    endtask

    // RANDOM PROGRAMS
    task test_random(input int strips, input longint beat_budget);
      for (int n = 0; n < strips; n++) begin
        random_program(model, beat_budget);
        build_frame(model, $urandom_range(2, 0), 20);
        take_captured_lines(model);
        choose_shifts(model, 1'b1);
        ready_mode = ($urandom_range(1, 0) == 1) ? 1 : 0;
        $display("strip %0d: %0d layers, Wt %0d, h %0d, S %0d, x0 %0d, line %0d, %0d beats, ready mode %0d", n,
                 model.layer_count, model.tile_width, model.halo, model.strip_height(), model.x0, model.first_line,
                 beats_total(model), ready_mode);
        for (int i = 0; i < model.layer_count; i++)
          $display("  layer %0d: %s %0d -> %0d, shift %0d, relu %0d, base %0d", i, model.k3[i] ? "3x3" : "1x1",
                   model.cin[i], model.cout[i], model.shift[i], model.relu[i], model.weight_base[i]);
        write_weights(model);
        write_program(model);
        expect_results(model, 1'b0);
        start_strip(1'b1);
        send_frame();
        finish_strip(model, 11'h7FF, clean_status(model), $sformatf("random strip %0d", n));
      end
      ready_mode = 0;
    endtask

    // LANE GROUPS AND WRITE-BACK
    // Programs end in each width, so that the drain shows every word of 4, 8, 12 and 16 channels: lane
    // groups 0 to 5, the byte offsets 0 to 2 of a write, and idle lanes in the last group of 4, 8 and 16.
    // The 1x1 layers with C_in of 4 have groups of four beats, the shortest. The first word must come
    // after the last line's load and the planned beats and gaps of the layers, at most LEAD_SLACK cycles
    // later and within LEAD_SPREAD cycles of the first strip's lead. A lane group too many is then seen even
    // where it writes nothing or its writes land on words that are written again.
    localparam int LEAD_SLACK = 40;
    localparam int LEAD_SPREAD = 8;
    longint lead_first = -1;

    function longint lead_cycles(conv_model m);
      longint layers = 0;
      for (int i = 0; i < m.layer_count; i++)
        layers += m.layer_beats(i) + LAYER_GAP;
      return first_word_cycle - capture_end_cycle - layers;
    endfunction

    // Layer i takes widths[i] channels to widths[i+1], as a 3x3 layer where bit i of kernels is set
    task lanes_strip(input int widths[], input bit [7:0] kernels, input string what);
      int count = widths.size() - 1;
      string layers = "";
      longint lead;
      int load;
      model.layer_count = count;
      for (int i = 0; i < count; i++) begin
        set_layer(model, i, kernels[i], widths[i], widths[i + 1], 0, $urandom_range(1, 0));
        layers = {layers, $sformatf(" %0d-%0d %s", widths[i], widths[i + 1], kernels[i] ? "3x3" : "1x1")};
      end
      place_layers(model, count, $urandom_range(64, 0));
      for (int i = 0; i < count; i++)
        layer_weights(model, i, $urandom_range(1, 0));
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      if (model.wrap)
        fail({what, ": the model wraps on weights within the wrap-free rule"});
      run_strip(model, 1'b1, {what, ",", layers});
      lead = lead_cycles(model);
      load = 4 * model.tile_span() + 12;
      $display("%s: first word %0d cycles after the planned layers, %0d of them the last line's load", what, lead,
               load);
      if (lead < load || lead > load + LEAD_SLACK)
        fail($sformatf("%s: first word %0d cycles after the planned layers, expected %0d to %0d", what, lead, load,
                       load + LEAD_SLACK));
      if (lead_first < 0)
        lead_first = lead;
      else if (lead > lead_first + LEAD_SPREAD || lead < lead_first - LEAD_SPREAD)
        fail($sformatf("%s: first word %0d cycles after the planned layers, against %0d in the first strip", what,
                       lead, lead_first));
    endtask

    task test_lanes();
      set_geometry(model, 7, 4, 1, 4, 1);
      lanes_strip('{4, 4}, 8'b0, "four channels");
      lanes_strip('{4, 8}, 8'b0, "eight channels");
      lanes_strip('{4, 12}, 8'b0, "twelve channels");
      lanes_strip('{4, 16}, 8'b0, "sixteen channels");
      lanes_strip('{4, 16, 8, 4}, 8'b101, "narrowing");
      lanes_strip('{4, 8, 16}, 8'b11, "widening");
      lanes_strip('{4, 12, 16, 12, 8}, 8'b1, "every input width");
      lanes_strip('{4, 16, 16, 16}, 8'b10, "sixteen channels, two deep");
    endtask

    // WEIGHT STORE CAPACITY
    // The reason must name the rule under test, since a layer past word 511 also reads word 0 again
    task expect_rejected(input string what, input string reason);
      string problem = model.check();
      bit named = 1'b0;
      for (int k = 0; k + reason.len() <= problem.len(); k++)
        if (problem.substr(k, k + reason.len() - 1) == reason)
          named = 1'b1;
      if (!named)
        fail($sformatf("the model does not reject %s with a reason naming \"%s\": \"%s\"", what, reason, problem));
      $display("capacity: the model rejects %s: %s", what, problem);
    endtask

    task expect_accepted(input string what);
      string problem = model.check();
      if (problem != "")
        fail({"the model rejects ", what, ": ", problem});
      $display("capacity: the model accepts %s", what);
    endtask

    // The largest layer ends at word 511, then the largest program that fits ends there too. The model
    // must reject a layer one word further and a program that reads a nonzero byte for an idle lane.
    task test_capacity();
      set_geometry(model, 3, 6, 1, 2, 0);

      // largest layer
      model.layer_count = 2;
      set_layer(model, 0, 1'b0, 4, 16, 0, 1'b1);
      set_layer(model, 1, 1'b1, 16, 16, 0, 1'b0);
      place_layers(model, 1, 0);
      model.weight_base[1] = WEIGHT_WORDS - model.weight_words(1);
      for (int i = 0; i < 2; i++)
        layer_weights(model, i, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      $display("capacity: %0d words from word %0d", model.weight_words(1), model.weight_base[1]);
      run_strip(model, 1'b1, "largest layer, ending at word 511");
      model.weight_base[1]++;
      expect_rejected("a layer ending at word 512", "past 511");

      // largest program
      model.layer_count = 4;
      set_layer(model, 0, 1'b1, 4, 16, 0, 1'b1);
      set_layer(model, 1, 1'b1, 16, 16, 0, 1'b1);
      set_layer(model, 2, 1'b1, 16, 16, 0, 1'b0);
      set_layer(model, 3, 1'b0, 16, 16, 0, 1'b0);
      place_layers(model, 4, WEIGHT_WORDS - 510);
      if (weight_total(model) != 510)
        fail($sformatf("largest program takes %0d words, planned 510", weight_total(model)));
      for (int i = 0; i < 4; i++)
        layer_weights(model, i, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      run_strip(model, 1'b1, "largest program, 510 words ending at word 511");

      // word 511 holds lane group 5 of the 1x1 layer, where lanes 1 and 2 are idle
      model.weights[WEIGHT_WORDS - 1][8 * 1 +: 8] = 8'h01;
      expect_rejected("a nonzero idle-lane byte", "for idle channel 16");
      model.weights[WEIGHT_WORDS - 1][8 * 1 +: 8] = 8'h00;
      expect_accepted("the same program with the byte cleared");

      // two layers on the same words, then the second one widened so that its channels 4 and 5 lie in
      // the first one's idle lanes
      model.layer_count = 2;
      set_layer(model, 0, 1'b0, 4, 4, 0, 1'b0);
      set_layer(model, 1, 1'b0, 4, 4, 0, 1'b0);
      place_layers(model, 1, 0);
      model.weight_base[1] = model.weight_base[0];
      layer_weights(model, 1, 1'b0);
      expect_accepted("two 4-to-4 layers on the same words");
      model.cout[1] = 8;
      layer_weights(model, 1, 1'b0);
      expect_rejected("a 4-to-8 layer on the words of a 4-to-4 one", "for idle channel");
    endtask

    // STALLS
    task test_stalls();
      set_geometry(model, 5, 16, 1, 3, 1);
      model.layer_count = 1;
      set_layer(model, 0, 1'b0, 4, 16, 0, 1'b0);
      set_layer(model, 1, 1'b0, 16, 8, 0, 1'b0);
      place_layers(model, 2, 0);
      layer_weights(model, 0, 1'b0);
      layer_weights(model, 1, 1'b0);
      build_frame(model, 1, 0);
      take_captured_lines(model);
      model.layer_count = 2;
      choose_shifts(model, 1'b0);
      write_weights(model);

      model.layer_count = 1;
      ready_mode = 1;
      run_strip(model, 1'b0, "random stalls");

      // a stall starts in every fourth cycle of the drain, in each of the four phases
      ready_mode = 4;
      for (int phase = 0; phase < 4; phase++) begin
        stall_phase = phase;
        run_strip(model, 1'b0, $sformatf("stalls in drain cycles %0d mod 4", phase));
      end

      // ready low before the first word, so the FIFO and the reads in flight fill up
      ready_mode = 3;
      build_frame(model, 1, 0);
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();
      wait_result_valid();
      wait_core(300);
      ready_mode = 2;
      wait_words(strip_words / 3);
      ready_mode = 1;
      finish_strip(model, 11'h7FF, clean_status(model), "held, alternate, then random stalls");

      model.layer_count = 2;
      ready_mode = 1;
      run_strip(model, 1'b0, "stalls on a drain from half 0");
      ready_mode = 0;
    endtask

    // DRAIN VOTE
    // Every word is 0000FFFF, so that a read register upset of any bit in one copy must be outvoted in the
    // drain. The drain pauses with the FIFO full, an upset is asked for, and ready pulses for two or three
    // words, so the upset lands on a read of the partition being drained. A single word would free no
    // credit for a new read while the FIFO is full. The tile has 63 words, so the reloads that follow copy
    // an odd number of words.
    task drain_program();
      set_geometry(model, 0, 21, 0, 3, 0);
      model.layer_count = 1;
      set_layer(model, 0, 1'b0, 4, 4, 7, 1'b0);
      place_layers(model, 1, 400);
      for (int o = 0; o < 4; o++)
        for (int c = 0; c < 4; c++)
          model.set_weight(0, o, 0, c, (o < 2 && c == 0) ? -1 : 0);
      write_weights(model);
      write_program(model);
    endtask

    task drain_round(input int round, input bit reload);
      int per_part;
      build_frame(model, 0, 0);
      for (int y = 0; y < frame_line_count; y++)
        for (int x = 0; x < FRAME_PIXELS; x++)
          frame_pixels[y][x] = 8'd255;
      expect_results(model, 1'b0);
      per_part = strip_words / PARTS;
      start_strip(1'b1);
      send_frame();
      for (int p = 0; p < PARTS; p++) begin
        int k = (p + round) % 3;
        ready_mode = 0;
        wait_words(p * per_part + 1);
        ready_mode = 3;
        for (int n = 0; n < 8; n++) begin
          wait_core(30);
          reg_write(REG_INJ_COPY, inject_copy_value(p, k, 1'b0, 4, (8 * p + n + 11 * round) % 32));
          ready_mode = 0;
          wait_core(2 + n % 2);
          ready_mode = 3;
        end
        expect_count(p, k, 8, 4);
        flag_expected[p][k] = 1;
      end
      ready_mode = 0;
      finish_strip(model, 11'h7FF, status_with(clean_status(model), ST_RELOADED, reload),
                   $sformatf("read upsets in the drain, round %0d", round));
    endtask

    task test_drain_votes();
      drain_program();
      for (int round = 0; round < 3; round++)
        drain_round(round, round > 0);
      build_frame(model, 0, 0);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();
      finish_strip(model, 11'h7FF, status_with(clean_status(model), ST_RELOADED, 1'b1),
                   "reload of the copies flagged in the drain");
    endtask

    // CAPTURE WINDOW
    task check_dropped(input string what);
      camera_idle(40);
      reg_check(REG_DROPPED, dropped_now(), what);
    endtask

    task idle_lines(input int count);
      frame_line_count = count;
      for (int y = 0; y < count; y++) begin
        frame_length[y] = $urandom_range(12, 1);
        frame_gap[y] = $urandom_range(5, 1);
        fill_line(y, frame_length[y]);
      end
      capture_last_line = -1;
      send_frame();
    endtask

    task window_strip(input string what);
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b0);
      send_frame();
      finish_strip(model, 11'h7FF & ~(11'h1 << ST_WRAP), clean_status(model), what);
      idle_lines(3);
      check_dropped(what);
    endtask

    // The 1x1 kernel takes words of its own. Its second word, lane group 1, would otherwise be a word of
    // the 3x3 kernel with nonzero bytes in the lanes that are idle for the 1x1 one.
    function void window_kernel(bit k3);
      model.k3[0] = k3;
      place_layers(model, 1, k3 ? 10 : 28);
    endfunction

    task test_window();
      model.layer_count = 1;
      set_layer(model, 0, 1'b0, 4, 4, 0, 1'b0);
      for (int k3 = 0; k3 < 2; k3++) begin
        window_kernel(k3);
        layer_weights(model, 0, 1'b0);
        write_weights(model);
      end
      reg_write(REG_CTRL, 32'h2);
      idle_lines(4);
      check_dropped("lines before any START");

      // columns before column 0
      set_geometry(model, 1, 10, 3, 2, 0);
      build_frame(model, 2, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      window_strip("x0 below h");

      // columns past the end of short lines
      set_geometry(model, 200, 20, 2, 3, 5);
      build_frame(model, 1, 0);
      set_line(5, 250, model.tile_span());
      set_line(7, 221, model.tile_span());
      window_strip("x0 200, lines ending inside the window");

      // columns past 1535
      set_geometry(model, 1500, 10, 1, 1, 1);
      window_kernel(1'b0);
      build_frame(model, 0, 0);
      set_line(1, 1545, model.tile_span());
      window_strip("window past column 1535");
      window_kernel(1'b1);

      // S written as 0 counts as 1
      set_geometry(model, 0, 30, 0, 0, 3);
      build_frame(model, 2, 0);
      window_strip("S of 0");

      // the window's last line ends with the next frame's vsync, and is whole
      set_geometry(model, 3, 10, 1, 2, 1);
      build_frame(model, 0, 0);
      frame_gap[2] = -1;
      window_strip("last line ended by vsync");

      // a short line ends while the line before it is still being loaded, so both buffers are full
      set_geometry(model, 0, 60, 2, 3, 0);
      window_kernel(1'b0);
      build_frame(model, 0, 0);
      set_line(0, 250, model.tile_span());
      frame_gap[0] = 1;
      set_line(1, 10, model.tile_span());
      frame_gap[1] = 2 * frame_gap[1];
      window_strip("both line buffers full");
      window_kernel(1'b1);

      // START armed mid-frame, so that the rest of that frame is dropped and the next one captured
      set_geometry(model, 37, 12, 0, 2, 2);
      build_frame(model, 2, 0);
      capture_last_line = -1;
      write_program(model);
      send_frame_start();
      send_lines(0, 3);
      start_strip(1'b0);
      send_lines(3, frame_line_count);
      build_frame(model, 1, 0);
      expect_results(model, 1'b0);
      send_frame();
      finish_strip(model, 11'h7FF & ~(11'h1 << ST_WRAP), clean_status(model), "START armed mid-frame");
      check_dropped("START armed mid-frame");

      // START armed after a frame start and before that frame's first line, which lies in the window
      set_geometry(model, 37, 12, 0, 2, 0);
      build_frame(model, 1, 0);
      capture_last_line = -1;
      write_program(model);
      send_frame_start();
      start_strip(1'b0);
      send_lines(0, frame_line_count);
      build_frame(model, 1, 0);
      expect_results(model, 1'b0);
      send_frame();
      finish_strip(model, 11'h7FF & ~(11'h1 << ST_WRAP), clean_status(model), "START armed before the first line");
      check_dropped("START armed before the first line");
    endtask

    // WRAP AND REQUANTIZATION
    // Layer 0 turns every dark pixel into -128 in all 16 channels, layer 1 is the 3x3 layer under test.
    task wrap_strip(input int shift, input bit illegal, input string what);
      set_geometry(model, 3, 4, 1, 3, 0);
      model.layer_count = 2;
      for (int o = 0; o < 16; o++)
        for (int c = 0; c < 4; c++)
          model.set_weight(0, o, 0, c, (c == 0) ? 127 : 0);
      model.shift[1] = shift;
      build_frame(model, 0, 0);
      for (int y = 0; y < model.strip_height(); y++)
        for (int x = 0; x < frame_length[y]; x++)
          frame_pixels[y][x] = (y == 2 && x >= 14 && x < 17) ? 8'd255 : 8'd0;
      write_weights(model);
      write_program(model);
      expect_results(model, illegal);
      start_strip(1'b1);
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), what);
      $display("%s: WRAP %0d as the model", what, model.wrap);
    endtask

    // Magnitudes of one output channel, spread over its 144 weights to sum exactly to total
    function void spread_weights(conv_model m, int o, int first_tap, int last_tap, int total, int sign);
      int count = (last_tap - first_tap + 1) * 16;
      for (int k = 0; k < count; k++) begin
        int value = total / count + ((k < total % count) ? 1 : 0);
        m.set_weight(1, o, first_tap + k / 16, k % 16, sign * value);
      end
    endfunction

    task test_wrap();
      set_layer(model, 0, 1'b0, 4, 16, 0, 1'b0);
      set_layer(model, 1, 1'b1, 16, 4, 15, 1'b0);
      place_layers(model, 2, 0);

      // sums of +(2^19 - 128) and -(2^19 - 128) at the limit, rounded at shift 15
      spread_weights(model, 0, 0, 8, 4095, -1);
      spread_weights(model, 1, 0, 8, 4095, 1);
      spread_weights(model, 2, 0, 8, 1000, 1);
      spread_weights(model, 3, 0, 8, 4000, -1);
      wrap_strip(15, 1'b0, "wrap-free limit, shift 15");
      if (model.wrap)
        fail("model wraps at the wrap-free limit");

      // one past the limit, where channel 0 reaches +2^19 and wraps and channel 1 reaches -2^19 exactly
      spread_weights(model, 0, 0, 8, 4096, -1);
      spread_weights(model, 1, 0, 8, 4096, 1);
      reg_write(REG_IRQ_EN, 32'h4);
      wrap_strip(15, 1'b1, "one past the limit");
      if (!model.wrap)
        fail("model does not wrap one past the limit");
      check_irq(1'b1, "WRAP with its enable");
      reg_write(REG_CTRL, 32'h2);
      check_irq(1'b0, "WRAP cleared");
      reg_write(REG_IRQ_EN, 32'h0);

      // a partial sum overflows in the walk order and the final sum is back in range
      spread_weights(model, 0, 0, 4, 4200, -1);
      spread_weights(model, 0, 5, 8, 2000, 1);
      spread_weights(model, 1, 0, 8, 4095, 1);
      wrap_strip(0, 1'b1, "partial overflow in walk order");
      if (!model.wrap)
        fail("model misses the partial overflow");

      // the same sums in the other order stay in range at every partial add
      spread_weights(model, 0, 0, 4, 2000, 1);
      spread_weights(model, 0, 5, 8, 4200, -1);
      wrap_strip(0, 1'b1, "no partial overflow in walk order");
      if (model.wrap)
        fail("model flags a wrap that the walk order never reaches");
    endtask

    // INJECTION SCHEDULE
    // Upsets land in the middle of a chosen layer. Layer starts are estimated from the end of the last
    // captured line, with the load and drain latency measured on a clean strip of the same program.
    longint load_latency = 0;

    function longint layer_start(conv_model m, int layer, int reloads_before);
      longint cycle = capture_end_cycle + load_latency;
      for (int k = 0; k < layer; k++)
        cycle += m.layer_beats(k) + LAYER_GAP;
      return cycle + reloads_before * (2 * m.pixel_count() * 4 + 40);
    endfunction

    function longint layer_middle(conv_model m, int layer, int reloads_before);
      return layer_start(m, layer, reloads_before) + m.layer_beats(layer) / 2;
    endfunction

    task inject_program();
      set_geometry(model, 9, 6, 1, 2, 1);
      model.layer_count = 4;
      set_layer(model, 0, 1'b1, 4, 16, 0, 1'b1);
      for (int i = 1; i < 4; i++)
        set_layer(model, i, 1'b0, 16, 16, 0, i[0]);
      place_layers(model, 4, 0);
      for (int i = 0; i < 4; i++)
        layer_weights(model, i, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
    endtask

    task calibrate_schedule();
      longint layers = 0;
      run_strip(model, 1'b0, "clean strip of the injection program");
      for (int i = 0; i < model.layer_count; i++)
        layers += model.layer_beats(i) + LAYER_GAP;
      load_latency = (first_word_cycle - capture_end_cycle - layers) / 2;
      if (load_latency < 0)
        load_latency = 0;
      $display("schedule: %0d cycles from the last line to the first word, %0d in layers", first_word_cycle -
               capture_end_cycle, layers);
    endtask

    // One strip with upsets in the middle of chosen layers, on the frame of the clean strip.
    // Each slot lists its injection register writes and the reloads expected before its layer.
    bit [31:0] slot_address[4][$];
    bit [31:0] slot_value[4][$];
    int slot_reloads[4];
    bit slot_early = 1'b0;                        // from the start of the layer instead of its middle

    task injected_strip(input bit [10:0] care, input bit [10:0] value, input bit check_data,
                                  input string what);
      expect_results(model, 1'b0);
      check_values = check_data;
      start_strip(1'b1);
      send_frame();
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_address[slot].size() > 0) begin
          if (slot_early)
            wait_cycle(layer_start(model, slot, slot_reloads[slot]) + 80);
          else
            wait_cycle(layer_middle(model, slot, slot_reloads[slot]) - 30);
          for (int n = 0; n < slot_address[slot].size(); n++)
            reg_write(slot_address[slot][n], slot_value[slot][n]);
        end
      end
      finish_strip(model, care, value, what);
      for (int slot = 0; slot < 4; slot++) begin
        slot_address[slot].delete();
        slot_value[slot].delete();
        slot_reloads[slot] = 0;
      end
    endtask

    task schedule(input int slot, input bit [31:0] address, input bit [31:0] value);
      slot_address[slot].push_back(address);
      slot_value[slot].push_back(value);
    endtask

    task copy_upset(input int slot, input int part, input int copy, input int group, input int bit_index);
      schedule(slot, REG_INJ_COPY, inject_copy_value(part, copy, 1'b0, group, bit_index));
      expect_copy_upset(part, copy, group);
    endtask

    task top_upset(input int slot, input int set, input int target, input int bit_index);
      schedule(slot, REG_INJ_TOP, inject_top_value(set, target, bit_index));
      for (int p = 0; p < PARTS; p++) begin
        if (target == TOP_COMMAND)
          expect_any_upset(p, set, 1, 0);
        else
          expect_any_upset(p, set, 0, -1);
        // a copy reset clears the copy's log
        if (target == TOP_RESET) begin
          log_min[p][set] = 0;
          log_first[p][set] = -1;
        end
      end
    endtask

    function bit [10:0] status_with(bit [10:0] base, int index, bit value);
      base[index] = value;
      return base;
    endfunction

    // EVERY GROUP OF EVERY COPY
    // Round r upsets copy (p + r) mod 3 of partition p, so that one copy per partition is flagged at each
    // boundary. Layer 0 takes groups 0 to 2 and layer 1 the rest. Layer 2 upsets SRAM words, each read
    // once per lane group by the 1x1 layer 3, with register fields that must be ignored. Layer 3 takes
    // upsets that must do nothing. The SRAM upsets go to the partitions in turn, because a copy's writes
    // can lie 32 cycles apart and a second request before the first has landed would replace it.
    int group_width[9] = '{20, 5, 128, 23, 32, 32, 48, 60, 48};

    task round_program();
      set_geometry(model, 6, 8, 1, 3, 1);
      model.layer_count = 4;
      set_layer(model, 0, 1'b1, 4, 16, 0, 1'b1);
      for (int i = 1; i < 4; i++)
        set_layer(model, i, 1'b0, 16, 16, 0, i[0]);
      place_layers(model, 4, 200);
      for (int i = 0; i < 4; i++)
        layer_weights(model, i, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
    endtask

    task group_round(input int round, input bit pending, input string what);
      for (int p = 0; p < PARTS; p++) begin
        int k = (p + round) % 3;
        if (pending)
          expect_count(p, k, 1, 4);
        for (int group = 0; group < 9; group++)
          copy_upset((group < 3) ? 0 : 1, p, k, group, $urandom_range(group_width[group] - 1, 0));
        schedule(3, REG_INJ_COPY, inject_copy_value(p, k, 1'b0, 9 + $urandom_range(6, 0), $urandom_range(127, 0)));
        schedule(3, REG_INJ_COPY, inject_copy_value(p, k, 1'b0, 1, $urandom_range(127, 5)));
        schedule(3, REG_INJ_COPY, inject_copy_value(p, k, 1'b0, 4, $urandom_range(127, 32)));
        schedule(3, REG_INJ_COPY, inject_copy_value(p, k, 1'b1, 0, $urandom_range(127, 32)));
      end
      for (int group = 0; group < 9; group++)
        for (int p = 0; p < PARTS; p++) begin
          int k = (p + round) % 3;
          int width = (group_width[group] < 32) ? group_width[group] : 32;
          schedule(2, REG_INJ_COPY, inject_copy_value(p, k, 1'b1, group, $urandom_range(width - 1, 0)));
          expect_count(p, k, model.lane_groups(3), 4);
        end
      slot_reloads[1] = 1;
      slot_reloads[2] = 2;
      slot_reloads[3] = 2;
      slot_early = 1'b1;
      injected_strip(11'h7FF, status_with(clean_status(model), ST_RELOADED, 1'b1), 1'b1, what);
      slot_early = 1'b0;
    endtask

    // A read register upset asked for while idle waits for the first read of the next strip, and a later
    // request to another copy must not replace it
    task pending_upsets(input int round);
      for (int p = 0; p < PARTS; p++)
        reg_write(REG_INJ_COPY, inject_copy_value(p, (p + round) % 3, 1'b0, 4, $urandom_range(31, 0)));
      reg_write(REG_INJ_COPY, inject_copy_value(0, (round + 1) % 3, 1'b0, 12, 3));
    endtask

    task test_group_rounds();
      clear_log_expectations();
      round_program();
      calibrate_schedule();
      for (int round = 0; round < 3; round++) begin
        if (round > 0)
          pending_upsets(round);
        group_round(round, round > 0, $sformatf("every group, round %0d", round));
      end
    endtask

    // COUNT SATURATION
    // Sixteen SRAM words of layer 0 upset in one copy per partition. The 3x3 layer 1 reads each of them at
    // least 16 times, so every count must stop at 255.
    task test_saturation();
      set_geometry(model, 5, 8, 1, 4, 0);
      model.layer_count = 2;
      set_layer(model, 0, 1'b1, 4, 16, 0, 1'b1);
      set_layer(model, 1, 1'b1, 16, 16, 0, 1'b0);
      place_layers(model, 2, 0);
      layer_weights(model, 0, 1'b0);
      layer_weights(model, 1, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();

      // layer 0 has started once its tile is loaded, and runs for 5760 cycles
      wait_cycle(capture_end_cycle + 300);
      for (int n = 0; n < 16; n++)
        for (int p = 0; p < PARTS; p++)
          reg_write(REG_INJ_COPY, inject_copy_value(p, p % 3, 1'b1, 0, $urandom_range(31, 0)));
      for (int p = 0; p < PARTS; p++)
        expect_count(p, p % 3, 300, 4);
      finish_strip(model, 11'h7FF, status_with(clean_status(model), ST_RELOADED, 1'b1), "count saturation");
    endtask

    // CLEAR AMONG DISAGREEMENTS
    // An SRAM word of layer 0's output is upset in one copy of each partition, near pixel 1, and layer 1
    // reads it 36 times, from output pixels 0 to 2 and 10 to 12, 864 cycles each. CLEAR lands between
    // the two runs of reads, so the count restarts and the later reads, up to 24, must be counted again
    // with their boundary recorded. The flag stays until the reload after layer 1.
    task test_clear_counts();
      longint layer_one;
      clear_log_expectations();
      set_geometry(model, 5, 8, 1, 4, 0);
      model.layer_count = 2;
      set_layer(model, 0, 1'b1, 4, 16, 0, 1'b1);
      set_layer(model, 1, 1'b1, 16, 16, 0, 1'b0);
      place_layers(model, 2, 0);
      layer_weights(model, 0, 1'b0);
      layer_weights(model, 1, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();

      wait_cycle(capture_end_cycle + 300);
      for (int p = 0; p < PARTS; p++)
        reg_write(REG_INJ_COPY, inject_copy_value(p, p % 3, 1'b1, 0, $urandom_range(31, 0)));
      layer_one = capture_end_cycle + 4 * model.tile_span() + 12 + model.layer_beats(0) + LAYER_GAP;
      wait_cycle(layer_one + 5000);
      reg_write(REG_CTRL, 32'h2);
      for (int p = 0; p < PARTS; p++) begin
        log_min[p][p % 3] = 1;
        log_max[p][p % 3] = 24;
        log_first[p][p % 3] = 4;
      end
      finish_strip(model, 11'h7FF, status_with(clean_status(model), ST_RELOADED, 1'b1), "CLEAR among disagreements");
    endtask

    // REQUESTS THAT MEET AN UPSET OR A RELOAD
    // Copies 1 of partition 0 and 2 of partition 1 are flagged in layer 0 and reloaded at its end, 512
    // cycles for the 256 words of its output. In the middle of that reload the reloading copy of
    // partition 0 takes a register upset, which must not be compared, and the one of partition 1 an SRAM
    // write upset, which lands on a reload write and is read back by both lane groups of layer 1. A copy
    // of partition 2 that is not reloading takes a register upset, which counts and is reloaded after
    // layer 1.
    task test_meetings();
      bit [10:0] reloaded;
      clear_log_expectations();
      set_geometry(model, 3, 14, 1, 4, 0);
      model.layer_count = 2;
      set_layer(model, 0, 1'b0, 4, 16, 0, 1'b1);
      set_layer(model, 1, 1'b0, 16, 4, 0, 1'b0);
      place_layers(model, 2, 120);
      layer_weights(model, 0, 1'b0);
      layer_weights(model, 1, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
      calibrate_schedule();
      reloaded = status_with(clean_status(model), ST_RELOADED, 1'b1);

      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();
      wait_cycle(layer_middle(model, 0, 0) - 30);
      reg_write(REG_INJ_COPY, inject_copy_value(0, 1, 1'b0, 7, 5));
      reg_write(REG_INJ_COPY, inject_copy_value(1, 2, 1'b0, 8, 11));
      wait_cycle(layer_start(model, 1, 0) + 150);
      reg_write(REG_INJ_COPY, inject_copy_value(0, 1, 1'b0, 7, 9));
      reg_write(REG_INJ_COPY, inject_copy_value(1, 2, 1'b1, 0, 6));
      reg_write(REG_INJ_COPY, inject_copy_value(2, 0, 1'b0, 7, 13));
      expect_count(0, 1, 1, 7);
      expect_count(1, 2, 1 + model.lane_groups(1), 8);
      expect_count(2, 0, 1, 7);
      finish_strip(model, 11'h7FF, reloaded, "injections during a reload");

      // a second request to a copy replaces its first, which would wait for the next read. The second
      // upsets an accumulator at once, so its count goes with the strip's CLEAR, and its flag gives a
      // reload.
      reg_write(REG_INJ_COPY, inject_copy_value(3, 2, 1'b0, 4, 5));
      reg_write(REG_INJ_COPY, inject_copy_value(3, 2, 1'b0, 7, 3));
      injected_strip(11'h7FF, reloaded, 1'b1, "a second request replaces the first");
    endtask

    task test_inject();
      int bits[9] = '{3, 0, 77, 0, 13, 20, 5, 19, 30};
      bit [10:0] reloaded;
      clear_log_expectations();
      inject_program();
      calibrate_schedule();
      reloaded = status_with(clean_status(model), ST_RELOADED, 1'b1);

      // every register group, one copy per partition per layer, then another copy of the same partition
      copy_upset(0, 0, 0, 0, bits[0]);
      copy_upset(0, 1, 1, 1, bits[1]);
      copy_upset(0, 2, 2, 2, bits[2]);
      copy_upset(0, 3, 0, 3, bits[3]);
      copy_upset(1, 0, 1, 4, bits[4]);
      copy_upset(1, 1, 2, 5, bits[5]);
      copy_upset(1, 2, 0, 6, bits[6]);
      copy_upset(1, 3, 1, 7, bits[7]);
      copy_upset(2, 0, 2, 8, bits[8]);
      copy_upset(2, 1, 0, 7, 0);
      copy_upset(2, 2, 1, 0, 8);
      copy_upset(2, 3, 2, 1, 4);

      // byte 13 of the weight register feeds no lane, yet the register is compared whole
      copy_upset(3, 0, 0, 2, 110);
      slot_reloads[1] = 1;
      slot_reloads[2] = 2;
      slot_reloads[3] = 3;
      injected_strip(11'h7FF, reloaded, 1'b1, "register upsets in each group");

      // an SRAM word upset in one copy while another copy of the partition is reloaded
      for (int p = 0; p < 3; p++) begin
        schedule(0, REG_INJ_COPY, inject_copy_value(p, p, 1'b1, 0, 5 + 7 * p));
        expect_any_upset(p, p, 1, 4);
        copy_upset(0, p, (p + 1) % 3, 7, 2 + p);
      end
      slot_reloads[1] = 1;
      slot_reloads[2] = 1;
      injected_strip(11'h7FF, reloaded, 1'b1, "SRAM word upset beside a reload");

      // two copies of one partition flagged at one boundary
      reg_write(REG_IRQ_EN, 32'h2);
      schedule(0, REG_INJ_COPY, inject_copy_value(3, 0, 1'b0, 7, 11));
      schedule(0, REG_INJ_COPY, inject_copy_value(3, 1, 1'b0, 0, 2));
      expect_any_upset(3, 0, 1, -1);
      expect_any_upset(3, 1, 1, -1);
      injected_strip(11'h7FF & ~(11'h1 << ST_WRAP), status_with(reloaded, ST_UNCORR, 1'b1) & ~(11'h1 << ST_WRAP), 1'b0,
                     "two copies flagged");
      check_irq(1'b1, "UNCORR with its enable");
      reg_write(REG_CTRL, 32'h2);
      check_irq(1'b0, "UNCORR cleared");
      reg_write(REG_IRQ_EN, 32'h0);

      // three different reads of the first load word, upset in two copies
      reg_write(REG_INJ_COPY, inject_copy_value(2, 0, 1'b1, 0, 3));
      reg_write(REG_INJ_COPY, inject_copy_value(2, 1, 1'b1, 0, 9));
      expect_any_upset(2, 0, 0, -1);
      expect_any_upset(2, 1, 0, -1);
      injected_strip(11'h7FF & ~(11'h1 << ST_WRAP) & ~(11'h1 << ST_RELOADED),
                     status_with(clean_status(model), ST_UNCORR, 1'b1) & ~(11'h1 << ST_WRAP), 1'b0,
                     "three different reads");

      injected_strip(11'h7FF, clean_status(model), 1'b1, "clean strip after the uncorrectable ones");

      // a flag raised during the drain waits for the first boundary of the next strip
      expect_results(model, 1'b0);
      ready_mode = 3;
      start_strip(1'b1);
      send_frame();
      wait_result_valid();
      reg_write(REG_INJ_COPY, inject_copy_value(1, 2, 1'b0, 0, 6));
      wait_core(20);
      ready_mode = 0;
      expect_count(1, 2, 1, 0);
      flag_expected[1][2] = 1;
      finish_strip(model, 11'h7FF, clean_status(model), "upset during the drain");
      injected_strip(11'h7FF, reloaded, 1'b1, "strip after a flag raised in the drain");
      weight_phases(reloaded);
    endtask

    // WEIGHT REGISTER UPSETS AT BOTH BLOCK PHASES
    // An upset of a copy's weight register waits for the register's next load and is then compared in
    // the four beats of that block, in whatever cycle of the block it was asked for. A write starts at
    // an hclk edge, two core cycles apart, so each copy takes three upsets in layer 0, the third one
    // hclk cycle later than the second, and they start at both phases of the four-cycle block.
    task weight_phases(input bit [10:0] reloaded);
      for (int round = 0; round < 3; round++) begin
        expect_results(model, 1'b0);
        start_strip(1'b1);
        send_frame();
        wait_cycle(layer_start(model, 0, 0) + 200);
        for (int p = 0; p < PARTS; p++)
          for (int n = 0; n < 3; n++) begin
            if (n == 2)
              @(posedge hclk);
            reg_write(REG_INJ_COPY, inject_copy_value(p, (p + round) % 3, 1'b0, 2, $urandom_range(127, 0)));
            expect_copy_upset(p, (p + round) % 3, 2);
          end
        finish_strip(model, 11'h7FF, reloaded, $sformatf("weight register upsets at both block phases, round %0d",
                                                       round));
      end
    endtask

    task test_inject_top();
      bit [10:0] reloaded;
      clear_log_expectations();
      inject_program();
      calibrate_schedule();
      reloaded = status_with(clean_status(model), ST_RELOADED, 1'b1);

      top_upset(0, 0, TOP_COMMAND, 4);
      top_upset(1, 1, TOP_WEIGHT, 9);
      top_upset(2, 2, TOP_SEQUENCER, 0);
      top_upset(3, 1, TOP_RESET, 0);
      slot_reloads[1] = 1;
      slot_reloads[2] = 2;
      slot_reloads[3] = 2;
      injected_strip(11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model), 1'b1, "top upsets, first round");

      top_upset(0, 1, TOP_COMMAND, 17);
      top_upset(1, 2, TOP_WEIGHT, 100);
      top_upset(2, 0, TOP_SEQUENCER, 3);
      top_upset(3, 2, TOP_COMMAND, 10);
      slot_reloads[1] = 1;
      slot_reloads[2] = 2;
      slot_reloads[3] = 2;
      injected_strip(11'h7FF, reloaded, 1'b1, "top upsets, second round");

      top_upset(0, 0, TOP_WEIGHT, 64);
      top_upset(1, 1, TOP_SEQUENCER, 1);
      top_upset(2, 2, TOP_RESET, 0);
      top_upset(3, 0, TOP_SEQUENCER, 5);
      injected_strip(11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model), 1'b1, "top upsets, third round");

      // write-back byte offset, bits 18 and 19 of the command
      top_upset(0, 2, TOP_COMMAND, 19);
      top_upset(1, 0, TOP_COMMAND, 18);
      top_upset(2, 1, TOP_COMMAND, 19);
      top_upset(3, 2, TOP_COMMAND, 18);
      slot_reloads[1] = 1;
      slot_reloads[2] = 2;
      slot_reloads[3] = 3;
      injected_strip(11'h7FF, reloaded, 1'b1, "top upsets of the write-back byte offset");
    endtask

    // TOP LOG, EVERY COMPARED BIT WHILE IDLE
    // One upset of each of the 164 compared bits of a set, among writes that must do nothing: bits past
    // the width of targets 4 and 5, targets 6 and 7, and set 3. The set counts exactly 164 and the
    // others nothing, STATUS bit 11 is set, and irq follows IRQ_EN bit 5 alone.
    task every_bit_idle();
      for (int set = 0; set < 3; set++) begin
        string what = $sformatf("every compared bit of set %0d, idle", set);
        reg_write(REG_CTRL, 32'h2);
        for (int b = 0; b < 128; b++)
          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER, b));
        for (int b = 0; b < 128; b += (b <= BUSY_BIT) ? 1 : $urandom_range(16, 1))
          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER_HIGH, b));
        for (int b = 0; b < 128; b += (b < FIFO_BITS) ? 1 : $urandom_range(16, 1))
          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_FIFO, b));
        for (int target = 3; target < 8; target++)
          reg_write(REG_INJ_TOP, inject_top_value(3, target, $urandom_range(15, 0)));
        for (int target = 6; target < 8; target++)
          reg_write(REG_INJ_TOP, inject_top_value(set, target, $urandom_range(127, 0)));
        if (top_min[set] != SEQUENCER_BITS + 1 + FIFO_BITS)
          fail($sformatf("%s: the bench counts %0d upsets", what, top_min[set]));
        check_top_log(what);
        check_status(11'h7FF, 11'h0, what);
        reg_write(REG_IRQ_EN, 32'h1F);
        check_irq(1'b0, {what, ", every enable but bit 5"});
        reg_write(REG_IRQ_EN, 32'h20);
        reg_check(REG_IRQ_EN, 32'h20, what);
        check_irq(1'b1, {what, ", IRQ_EN bit 5"});
        reg_write(REG_CTRL, 32'h2);
        check_status(11'h7FF, 11'h0, {what, ", after CLEAR"});
        check_top_log({what, ", after CLEAR"});
        check_irq(1'b0, {what, ", after CLEAR"});
        reg_write(REG_IRQ_EN, 32'h0);
      end
    endtask

    // A transfer whose acceptance cycle the bench can name. With the port idle for ten hclk cycles the
    // request rises one hclk cycle after the address phase, and the acceptance cycle starts at the third
    // core edge after that. A cycle is numbered by core_rises at its first edge. A request within 0.5 ns
    // of a core edge is not placed, since either edge may take it.
    task placed_access(input bit write, input bit [31:0] address, input bit [31:0] wdata, output bit [31:0] rdata,
                       output longint accepted, output bit placed);
      real offset;
      real period;
      real phase;
      longint steps;
      repeat (10) @(posedge hclk);
      if (write)
        reg_write(address, wdata);
      else
        reg_read(address, rdata);
      period = core_rise_period / 1ns;
      offset = (bus_address_time + fabric_rise_period - bus_address_rise) / 1ns;
      steps = longint'($floor(offset / period));
      phase = offset - steps * period;
      accepted = bus_address_rises + steps + 3;
      placed = phase > 0.5 && phase < period - 0.5;
    endtask

    task placed_write(input bit [31:0] address, input bit [31:0] value, output longint accepted, output bit placed);
      bit [31:0] rdata;
      placed_access(1'b1, address, value, rdata, accepted, placed);
    endtask

    // CLEAR WITH A COPY HELD ACROSS IT
    // A copy is held until its count saturates, then CLEAR and the write that ends the hold are placed
    // on core edges. The CLEAR's acceptance cycle is lost, the next cycle is counted, and so is every
    // cycle up to the one after the ending write's acceptance, which still shows the last wrong value.
    // STATUS bit 11 and irq stay at 1 through the CLEAR, and irq falls once IRQ_EN bit 5 is cleared.
    task held_across_clear(input int set, input int target, input int bit_index);
      string what;
      what = $sformatf("set %0d target %0d bit %0d held across CLEAR", set, target, bit_index);
      for (int attempt = 0; attempt < 4; attempt++) begin
        longint clear_edge;
        longint end_edge;
        bit clear_placed;
        bit end_placed;
        bit placed;
        int count;
        reg_write(REG_CTRL, 32'h2);
        reg_write(REG_IRQ_EN, 32'h20);
        reg_write(REG_INJ_TOP, inject_top_value(set, target, bit_index, 1'b1));
        wait_core(300);
        check_top_log({what, ", saturated"});
        check_status(11'h7FF, 11'h0, {what, ", saturated"});
        check_irq(1'b1, {what, ", saturated"});
        wait_core(300);
        check_top_log({what, ", still saturated"});

        placed_write(REG_CTRL, 32'h2, clear_edge, clear_placed);
        check_status(11'h7FF, 11'h0, {what, ", after CLEAR"});
        check_irq(1'b1, {what, ", after CLEAR"});
        repeat ($urandom_range(7, 0)) @(posedge hclk);
        placed_write(REG_INJ_TOP, 32'h0, end_edge, end_placed);
        placed = clear_placed && end_placed;
        count = int'(end_edge - clear_edge) + 1;
        expect_top_count(set, placed ? count : count - 1, placed ? count : count + 1);
        $display("%s: %0d core cycles from CLEAR to the end of the hold, placed %0d", what, count - 1, placed);
        check_top_log({what, ", hold ended"});
        wait_core(100);
        check_top_log({what, ", 100 cycles after the hold"});
        expect_error(1'b1, REG_TOP_LOG, 32'h0, "write to TOP_LOG");
        check_top_log({what, ", after a write to TOP_LOG"});
        check_irq(1'b1, {what, ", flag left set"});
        reg_write(REG_IRQ_EN, 32'h0);
        check_irq(1'b0, {what, ", IRQ_EN bit 5 cleared"});

        reg_write(REG_IRQ_EN, 32'h20);
        reg_write(REG_CTRL, 32'h2);
        check_status(11'h7FF, 11'h0, {what, ", cleared after the hold"});
        check_top_log({what, ", cleared after the hold"});
        check_irq(1'b0, {what, ", cleared after the hold"});
        reg_write(REG_IRQ_EN, 32'h0);
        if (placed)
          return;
      end
      miss({what, ": no attempt placed both writes on core edges"});
    endtask

    // LOG LATENCY AT THE PORTS
    // A copy is held from a placed INJ_TOP write and read back with placed reads of TOP_LOG, before and
    // after a placed CLEAR. The held copy disagrees from the second cycle after the write's acceptance
    // cycle, a disagreement shows in TOP_LOG from the second cycle after it, and a CLEAR accepted in
    // cycle C loads the logs with the disagreement of cycle C + 1 at the end of cycle C + 2. So a read
    // accepted in cycle R shows R - W - 3 after a hold written in cycle W, and R - C - 2 after the CLEAR.
    // Each access that is not placed widens the expected count by one on both sides.
    int latency_exact[2] = '{0, 0};               // exact reads after the hold's start and after CLEAR

    task read_latency(input int set, input longint from_cycle, input int offset, input bit from_placed,
                      input int kind, input string what);
      bit [31:0] value;
      longint accepted;
      bit placed;
      int expected;
      int slack;
      int count;
      placed_access(1'b0, REG_TOP_LOG, 32'h0, value, accepted, placed);
      expected = int'(accepted - from_cycle) - offset;
      slack = int'(!placed) + int'(!from_placed);
      if (slack == 0)
        latency_exact[kind]++;
      count = value[8 + 8 * set +: 8];
      if (value[7:3] !== 5'h0)
        fail($sformatf("%s: TOP_LOG reads %h", what, value));
      if (count < expected - slack || count > expected + slack)
        fail($sformatf("%s: TOP_LOG set %0d counted %0d, read %0d cycles after the %s, expected %0d to %0d", what,
                       set, count, accepted - from_cycle, kind ? "CLEAR" : "hold's write", expected - slack,
                       expected + slack));
      for (int other = 0; other < 3; other++) begin
        if (other != set && value[8 + 8 * other +: 8] !== 8'h0)
          fail($sformatf("%s: TOP_LOG set %0d counted %0d", what, other, value[8 + 8 * other +: 8]));
        if (value[other] !== (value[8 + 8 * other +: 8] != 0))
          fail($sformatf("%s: TOP_LOG set %0d flag %0d with count %0d", what, other, value[other],
                         value[8 + 8 * other +: 8]));
      end
    endtask

    task log_latency(input int set, input int target, input int bit_index);
      string what;
      longint hold_cycle;
      longint clear_cycle;
      longint end_cycle;
      bit hold_placed;
      bit clear_placed;
      bit end_placed;
      int count;
      what = $sformatf("latency of set %0d target %0d bit %0d", set, target, bit_index);
      reg_write(REG_CTRL, 32'h2);
      check_top_log({what, ", cleared"});

      placed_write(REG_INJ_TOP, inject_top_value(set, target, bit_index, 1'b1), hold_cycle, hold_placed);
      for (int n = 0; n < 3; n++) begin
        repeat ($urandom_range(7, 0)) @(posedge hclk);
        read_latency(set, hold_cycle, 3, hold_placed, 0, {what, ", held"});
      end

      placed_write(REG_CTRL, 32'h2, clear_cycle, clear_placed);
      for (int n = 0; n < 3; n++) begin
        repeat ($urandom_range(7, 0)) @(posedge hclk);
        read_latency(set, clear_cycle, 2, clear_placed, 1, {what, ", held after CLEAR"});
      end

      placed_write(REG_INJ_TOP, 32'h0, end_cycle, end_placed);
      count = int'(end_cycle - clear_cycle) + 1;
      if (clear_placed && end_placed)
        expect_top_count(set, count, count);
      else
        expect_top_count(set, count - 1, count + 1);
      check_top_log({what, ", hold ended"});
      reg_write(REG_CTRL, 32'h2);
      check_top_log({what, ", cleared after the hold"});
    endtask

    // UPSETS OF EVERY GROUP IN THE MIDDLE OF A LAYER
    // Set s takes its upsets in layer s, and set 0 again in layer 3. Each counts exactly 1 in its own
    // set. The first strip has IRQ_EN bit 5 alone, the second every enable but bit 5.
    task every_group_running();
      for (int round = 0; round < 2; round++) begin
        for (int slot = 0; slot < 4; slot++) begin
          int set = slot % 3;
          for (int n = 0; n < 4; n++)
            top_upset(slot, set, TOP_SEQUENCER, $urandom_range(127, 0));
          for (int n = 0; n < 2; n++)
            top_upset(slot, set, TOP_SEQUENCER_HIGH, $urandom_range(BUSY_BIT - 1, 0));
          top_upset(slot, set, TOP_SEQUENCER_HIGH, BUSY_BIT);
          for (int n = 0; n < 3; n++)
            top_upset(slot, set, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0));
        end
        reg_write(REG_IRQ_EN, (round == 0) ? 32'h20 : 32'h1E);
        injected_strip(11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model), 1'b1,
                       $sformatf("upsets of every group in the middle of a layer, IRQ_EN %02h", irq_enable));
      end
      reg_write(REG_IRQ_EN, 32'h0);
    endtask

    // COPIES HELD WHILE THE ENGINE RUNS
    // busy of one set is held from idle, through the strip's CLEAR and START, to the middle of layer 1.
    // A sequencer state bit of another set is then held to the middle of layer 3, and a control bit of
    // the third set for most of the drain, under random stalls. Every hold lasts over 300 cycles, so
    // each set counts 255, and the results must still equal the model.
    task held_running();
      for (int round = 0; round < 3; round++) begin
        int busy_set = round;
        int state_set = (round + 1) % 3;
        int fifo_set = (round + 2) % 3;
        int target = (round == 1) ? TOP_SEQUENCER_HIGH : TOP_SEQUENCER;
        int bit_index = (round == 1) ? $urandom_range(BUSY_BIT - 1, 0) : $urandom_range(127, 0);
        string what = $sformatf("busy of set %0d, state bit of set %0d and control of set %0d held", busy_set,
                                state_set, fifo_set);

        reg_write(REG_INJ_TOP, inject_top_value(busy_set, TOP_SEQUENCER_HIGH, BUSY_BIT, 1'b1));
        wait_core(300);
        check_top_log($sformatf("busy of set %0d held while idle", busy_set));
        expect_results(model, 1'b0);
        start_strip(1'b1);
        send_frame();

        wait_cycle(layer_middle(model, 1, 0));
        reg_write(REG_INJ_TOP, inject_top_value(state_set, target, bit_index, 1'b1));
        for (int p = 0; p < PARTS; p++)
          expect_any_upset(p, state_set, 0, -1);
        wait_cycle(layer_middle(model, 3, 0));
        reg_write(REG_INJ_TOP, 32'h0);

        wait_result_valid();
        ready_mode = 1;
        reg_write(REG_INJ_TOP, inject_top_value(fifo_set, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0), 1'b1));
        wait_words(strip_words - 4);
        reg_write(REG_INJ_TOP, 32'h0);
        for (int set = 0; set < 3; set++)
          if (top_min[set] < 256)
            fail($sformatf("%s: the hold of set %0d was too short to saturate", what, set));
        finish_strip(model, 11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model), what);
        ready_mode = 0;
      end
    endtask

    // A held weight broadcast upset reaches the partition copies of its set at every load, and once
    // more after the hold ends, but the broadcast registers are not compared by the top's logs
    task held_broadcast();
      int set = $urandom_range(2, 0);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();
      wait_cycle(layer_middle(model, 1, 0));
      reg_write(REG_INJ_TOP, inject_top_value(set, TOP_WEIGHT, $urandom_range(127, 0), 1'b1));
      for (int p = 0; p < PARTS; p++)
        expect_any_upset(p, set, 0, -1);
      wait_cycle(layer_middle(model, 2, 1));
      reg_write(REG_INJ_TOP, 32'h0);
      finish_strip(model, 11'h7FF & ~(11'h1 << ST_RELOADED), clean_status(model),
                   $sformatf("weight broadcast of set %0d held", set));
    endtask

    // A set reset adds 0 to 3 to its own log and nothing to the others, and acts once with hold. Each set
    // first takes a few upsets, because a log cleared by its own set's reset would still read 0 to 3.
    // IRQ_EN, bit 5 included, is voted like the configuration and must come through every set reset.
    task set_resets_idle();
      reg_write(REG_CTRL, 32'h2);
      reg_write(REG_IRQ_EN, 32'h3F);
      for (int set = 0; set < 3; set++) begin
        string what = $sformatf("set %0d reset while idle", set);
        if (set == 1)
          what = {what, ", with hold"};
        for (int n = 0; n < set + 5; n++)
          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER, $urandom_range(127, 0)));
        check_top_log({what, ", before the reset"});
        reg_write(REG_INJ_TOP, inject_top_value(set, TOP_RESET, $urandom_range(127, 0), set == 1));
        wait_core(300);
        check_top_log(what);
        reg_check(REG_IRQ_EN, 32'h3F, what);
        check_irq(1'b1, what);
      end
      reg_write(REG_IRQ_EN, 32'h0);
    endtask

    task test_top_log();
      reg_write(REG_CTRL, 32'h2);
      check_top_log("TOP_LOG after CLEAR");
      every_bit_idle();
      held_across_clear(0, TOP_SEQUENCER, $urandom_range(127, 0));
      held_across_clear(0, TOP_SEQUENCER_HIGH, BUSY_BIT);
      held_across_clear(1, TOP_SEQUENCER_HIGH, $urandom_range(BUSY_BIT - 1, 0));
      held_across_clear(1, TOP_SEQUENCER_HIGH, BUSY_BIT);
      held_across_clear(2, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0));
      held_across_clear(2, TOP_SEQUENCER_HIGH, BUSY_BIT);
      log_latency(0, TOP_SEQUENCER, $urandom_range(127, 0));
      log_latency(1, TOP_FIFO, $urandom_range(FIFO_BITS - 1, 0));
      log_latency(2, TOP_SEQUENCER_HIGH, BUSY_BIT);
      log_latency($urandom_range(2, 0), TOP_SEQUENCER_HIGH, $urandom_range(BUSY_BIT - 1, 0));
      $display("TOP_LOG latency: %0d exact reads after a hold's write and %0d after CLEAR", latency_exact[0],
               latency_exact[1]);
      if (latency_exact[0] < 2 || latency_exact[1] < 2)
        miss($sformatf("TOP_LOG latency: %0d exact reads after a hold's write and %0d after CLEAR, expected 2 each",
                       latency_exact[0], latency_exact[1]));
      every_group_running();
      held_running();
      held_broadcast();
    endtask

    // RESULT FIFO CONTROL
    // Every bit of each control copy is upset with the FIFO full, under random stalls, with ready
    // alternating and with the strip's last words waiting. The other two copies outvote the upset one,
    // so the stream must match the model word for word, and each upset counts 1 in its own set's log.
    // Bits past 19, targets 6 and 7, set 3 and bits past 15 of target 5 must do nothing, with or without
    // hold.
    task fifo_program();
      set_geometry(model, 5, 16, 0, 4, 1);
      model.layer_count = 1;
      set_layer(model, 0, 1'b0, 4, 16, 0, 1'b0);
      place_layers(model, 1, 300);
      layer_weights(model, 0, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
    endtask

    task fifo_upsets();
      for (int set = 0; set < 3; set++)
        for (int b = 0; b < 20; b++)
          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_FIFO, b));
    endtask

    task test_fifo_control();
      clear_log_expectations();
      fifo_program();
      expect_results(model, 1'b0);
      ready_mode = 3;
      start_strip(1'b1);
      send_frame();

      // full, with the reads in flight landed
      wait_result_valid();
      wait_core(60);
      for (int set = 0; set < 3; set++)
        reg_write(REG_INJ_TOP, inject_top_value(set, TOP_FIFO, $urandom_range(19, 0)));
      check_top_log("one control upset of each set with the result FIFO full");
      fifo_upsets();
      if (word_index != 0)
        fail($sformatf("%0d words moved while res_ready was low", word_index));

      // random stalls, with the upsets that must do nothing among them
      ready_mode = 1;
      for (int set = 0; set < 4; set++)
        for (int target = 6; target < 8; target++) begin
          reg_write(REG_INJ_TOP, inject_top_value(set, target, $urandom_range(19, 0)));
          reg_write(REG_INJ_TOP, inject_top_value(set, target, $urandom_range(127, 20), 1'b1));
        end
      for (int target = 3; target < 6; target++)
        reg_write(REG_INJ_TOP, inject_top_value(3, target, $urandom_range(15, 0), target[0]));
      for (int set = 0; set < 3; set++)
        reg_write(REG_INJ_TOP, inject_top_value(set, TOP_SEQUENCER_HIGH, $urandom_range(127, 16), 1'b1));
      reg_write(REG_INJ_TOP, 32'h0);
      for (int b = 0; b < 20; b++)
        reg_write(REG_INJ_TOP, inject_top_value(3, TOP_FIFO, b));
      for (int set = 0; set < 3; set++)
        for (int b = 20; b < 128; b += 12)
          reg_write(REG_INJ_TOP, inject_top_value(set, TOP_FIFO, b + $urandom_range(11, 0)));
      fifo_upsets();

      // ready alternating, so reads are issued while words leave
      ready_mode = 2;
      fifo_upsets();
      if (word_index >= strip_words - 20)
        fail($sformatf("the drain of %0d words ended before the upsets did", strip_words));

      // the last words in the FIFO, the last DRAIN issued
      ready_mode = 1;
      wait_words(strip_words - 12);
      ready_mode = 3;
      wait_core(30);
      fifo_upsets();
      ready_mode = 1;
      finish_strip(model, 11'h7FF, clean_status(model), "result FIFO control upsets");
      ready_mode = 0;
    endtask

    // SEC-DED
    // The armed upset lands in the first word written, word 0 of line 0 or the first weight word
    task secded_strip(input bit [31:0] arm, input bit rewrite_weights, input int line_reads, input int weight_reads,
                      input bit [10:0] care, input bit [10:0] value, input bit check_data, input string what);
      build_frame(model, 0, 0);
      write_program(model);
      expect_results(model, 1'b0);
      check_values = check_data;
      reg_write(REG_CTRL, 32'h2);
      if (arm != 0)
        reg_write(REG_INJ_STORE, arm);
      if (rewrite_weights)
        write_weights(model);
      line_corrections = line_reads ? model.line_word_reads(0, 0) : 0;
      weight_corrections = weight_reads ? model.weight_word_reads(model.weight_base[0]) : 0;
      start_strip(1'b0);
      send_frame();
      finish_strip(model, care, value, what);
    endtask

    task test_secded();
      bit [10:0] clean;
      bit [10:0] no_data;
      bit [10:0] line_sec;
      bit [10:0] weight_sec;
      set_geometry(model, 1, 6, 1, 2, 0);
      model.layer_count = 1;
      set_layer(model, 0, 1'b1, 4, 8, 0, 1'b0);
      place_layers(model, 1, 20);
      layer_weights(model, 0, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      clean = clean_status(model);
      no_data = 11'h7FF & ~(11'h1 << ST_WRAP);
      line_sec = status_with(clean, ST_LB_SEC, 1'b1);
      weight_sec = status_with(clean, ST_WS_SEC, 1'b1);

      // single errors in the line buffer
      secded_strip(inject_store_value(TARGET_LINE_BUFFER, 5, 0, 1'b0), 1'b0, 1, 0, 11'h7FF, line_sec, 1'b1,
                   "line buffer data bit");
      secded_strip(inject_store_value(TARGET_LINE_BUFFER, 27, 0, 1'b0), 1'b0, 1, 0, 11'h7FF, line_sec, 1'b1,
                   "line buffer check bit");

      // a second arm replaces the first
      reg_write(REG_INJ_STORE, inject_store_value(TARGET_LINE_BUFFER, 2, 9, 1'b1));
      secded_strip(inject_store_value(TARGET_LINE_BUFFER, 11, 0, 1'b0), 1'b0, 1, 0, 11'h7FF, line_sec, 1'b1,
                   "second arm replaces the first");

      // a bit number out of range does nothing
      secded_strip(inject_store_value(TARGET_LINE_BUFFER, 40, 0, 1'b0), 1'b0, 0, 0, 11'h7FF, clean, 1'b1,
                   "line buffer bit 40");

      // single errors in the weight store, each strip writing the weights again
      secded_strip(inject_store_value(TARGET_WEIGHT_STORE, 40, 0, 1'b0), 1'b1, 0, 1, 11'h7FF, weight_sec, 1'b1,
                   "weight data bit");
      secded_strip(inject_store_value(TARGET_WEIGHT_STORE, 69, 0, 1'b0), 1'b1, 0, 1, 11'h7FF, weight_sec, 1'b1,
                   "weight check bit");
      secded_strip(inject_store_value(TARGET_WEIGHT_STORE, 12, 100, 1'b1), 1'b1, 0, 1, 11'h7FF, weight_sec, 1'b1,
                   "weight bit b out of range");
      write_weights(model);

      // double errors are detected, raise irq with their enables, and are left uncorrected
      reg_write(REG_IRQ_EN, 32'h08);
      secded_strip(inject_store_value(TARGET_LINE_BUFFER, 1, 20, 1'b1), 1'b0, 0, 0, no_data,
                   status_with(11'h2, ST_LB_DED, 1'b1), 1'b0, "line buffer double error");
      check_irq(1'b1, "LB_DED with its enable");
      reg_write(REG_IRQ_EN, 32'h10);
      check_irq(1'b0, "LB_DED without its enable");
      secded_strip(inject_store_value(TARGET_WEIGHT_STORE, 3, 66, 1'b1), 1'b1, 0, 0, no_data,
                   status_with(11'h2, ST_WS_DED, 1'b1), 1'b0, "weight double error");
      check_irq(1'b1, "WS_DED with its enable");
      reg_write(REG_IRQ_EN, 32'h0);

      // a single error in every bit of the line buffer code, in the first word of each captured line
      set_geometry(model, 1, 6, 1, 30, 0);
      set_layer(model, 0, 1'b0, 4, 4, 0, 1'b0);
      place_layers(model, 1, 60);
      layer_weights(model, 0, 1'b0);
      write_weights(model);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      for (int y = 0; y < 30; y++)
        line_corrections += model.line_word_reads(y, 0);
      send_frame_start();
      for (int y = 0; y < 30; y++) begin
        reg_write(REG_INJ_STORE, inject_store_value(TARGET_LINE_BUFFER, y, 0, 1'b0));
        send_lines(y, y + 1);
      end
      finish_strip(model, 11'h7FF, status_with(clean_status(model), ST_LB_SEC, 1'b1), "every line buffer bit");

      // a single error in every bit of the low weight code, one word each
      set_geometry(model, 1, 6, 1, 1, 0);
      model.layer_count = 2;
      set_layer(model, 0, 1'b1, 4, 16, 0, 1'b0);
      set_layer(model, 1, 1'b1, 16, 8, 0, 1'b0);
      place_layers(model, 2, 100);
      layer_weights(model, 0, 1'b0);
      layer_weights(model, 1, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      reg_write(REG_WADDR, 100);
      for (int n = 0; n < weight_total(model); n++) begin
        reg_write(REG_INJ_STORE, inject_store_value(TARGET_WEIGHT_STORE, n % 72, 0, 1'b0));
        for (int k = 0; k < 4; k++)
          reg_write(REG_WDATA + 4 * k, model.weights[100 + n][32*k +: 32]);
      end
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      for (int n = 0; n < weight_total(model); n++)
        weight_corrections += model.weight_word_reads(100 + n);
      send_frame();
      finish_strip(model, 11'h7FF, status_with(clean_status(model), ST_WS_SEC, 1'b1), "every weight code bit");

      write_weights(model);
      secded_strip(32'h0, 1'b0, 0, 0, 11'h7FF, clean_status(model), 1'b1, "clean strip after the upsets");
    endtask

    // LOAD WORD UPSETS
    // One set's load word upset on top of a corrected line buffer error. Each line is loaded column by
    // column after it ends, so an upset asked for during a line lands on that line's column 0, which is
    // camera column 0 in partition 0 and camera column 4 in partition 1. Line 0 carries a line buffer error
    // in pixel 0 and the set 0 upset on the same bit. Line 1 has pixels 4 and 5 differing only in bit 7,
    // and set 0 upsets bit 7 of partition 1's byte. The other two sets outvote set 0 in both places.
    task test_load_upsets();
      set_geometry(model, 0, 4, 0, 2, 0);
      model.layer_count = 1;
      set_layer(model, 0, 1'b1, 4, 8, 0, 1'b0);
      place_layers(model, 1, 440);
      layer_weights(model, 0, 1'b0);
      build_frame(model, 0, 0);
      set_line(0, 100, model.tile_span());
      set_line(1, 100, model.tile_span());
      frame_pixels[1][5] = frame_pixels[1][4] ^ 8'h80;
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      reg_write(REG_INJ_STORE, inject_store_value(TARGET_LINE_BUFFER, 3, 0, 1'b0));
      line_corrections = model.line_word_reads(0, 0);
      fork
        send_frame();
        begin
          wait_camera(0, 10);
          reg_write(REG_INJ_TOP, inject_top_value(0, TOP_WEIGHT, 3));
          wait_camera(1, 40);
          reg_write(REG_INJ_TOP, inject_top_value(0, TOP_WEIGHT, 39));
        end
      join
      finish_strip(model, 11'h7FF, status_with(clean_status(model), ST_LB_SEC, 1'b1), "load word upsets");
    endtask

    // RESETS
    task reset_program();
      set_geometry(model, 4, 6, 1, 2, 1);
      model.layer_count = 2;
      set_layer(model, 0, 1'b1, 4, 8, 0, 1'b1);
      set_layer(model, 1, 1'b0, 8, 8, 0, 1'b0);
      place_layers(model, 2, 0);
      layer_weights(model, 0, 1'b0);
      layer_weights(model, 1, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
    endtask

    // hresetn rises 1 ns after a rising edge of hclk, as from a bus master clocked by hclk, so that the
    // edges after the release can be counted. irq must stay low over three of them and follow the core
    // from the fourth.
    task irq_after_release(input bit expected, input string what);
      hold_resets(1'b0, 1'b0, 1'b1);
      #((RESET_NS - 1.0) * 1ns);
      @(posedge hclk);
      #(1ns);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq is %b while hresetn is asserted", what, irq));
      release_resets(1'b0, 1'b0, 1'b1);

      for (int k = 1; k <= 4; k++) begin
        @(posedge hclk);
        #(fabric_period_ns * 0.2 * 1ns);
        if (irq !== (k == 4 ? expected : 1'b0))
          fail($sformatf("%s: irq is %b after rising edge %0d of hclk past the release of hresetn, expected %b",
                         what, irq, k, k == 4 ? expected : 1'b0));
      end
      wait_core_ready();
    endtask

    // hresetn released 1 ns after a rising edge of hclk, with a transfer whose address phase is in the
    // first cycle after it. The core is not reset, so the transfer must be served.
    task fabric_release_access(input bit write, input bit [31:0] address, input bit [31:0] value, input string what);
      bit [31:0] rdata;
      bit error;
      bit done;
      int waits;
      hold_resets(1'b0, 1'b0, 1'b1);
      #((RESET_NS - 1.0) * 1ns);
      @(posedge hclk);
      #(1ns);
      release_resets(1'b0, 1'b0, 1'b1);
      ahb_transfer(1'b1, 1'b1, write, address, value, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
      if (!done || error)
        fail($sformatf("%s: %s of %03h in the first cycle after hresetn %s", what, write ? "write" : "read", address,
                       done ? "answered ERROR" : "cut off"));
      if (!write && rdata !== value)
        fail($sformatf("%s: read of %03h in the first cycle after hresetn returned %h, expected %h", what, address,
                       rdata, value));
    endtask

    // Two resets together at the minimum length in the middle of a captured line, then a first access.
    // Without the core reset the capture restarts with the next frame.
    task reset_pair(input bit core, input bit camera, input bit fabric, input string what);
      build_frame(model, 0, 0);
      write_program(model);
      start_strip(1'b1);
      fork
        send_frame();
        begin
          wait_camera(model.first_line, 5);
          #(($urandom_range(999, 0) / 1000.0) * 7.0 * 1ns);
          camera_abort = camera;
          pulse_resets(core, camera, fabric, RESET_NS);
          probe_first_access(5'h0, core, what);
        end
      join
      camera_abort = 1'b0;
      reg_write(REG_IRQ_EN, 32'h0);
      if (core) begin
        check_reset_values(what);
        run_strip(model, 1'b0, {"after ", what});
      end else begin
        build_frame(model, 0, 0);
        expect_results(model, 1'b0);
        send_frame();
        finish_strip(model, 11'h7FF, clean_status(model), what);
      end
    endtask

    task test_resets();
      bit [31:0] rdata;
      bit error;
      bit done;
      int waits;

      reset_program();
      write_weights(model);
      run_strip(model, 1'b0, "before the resets");

      // core reset alone, while the layers run
      build_frame(model, 0, 0);
      write_program(model);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();
      wait_core(200);
      #(($urandom_range(999, 0) / 1000.0) * core_period_ns * 1ns);
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
      probe_first_access(5'h0, 1'b1, "core reset during layers");
      reg_write(REG_IRQ_EN, 32'h0);
      check_reset_values("core reset during layers");
      run_strip(model, 1'b0, "after a core reset, weights kept");

      // core reset alone, with words waiting in the result FIFO
      build_frame(model, 0, 0);
      write_program(model);
      expect_results(model, 1'b0);
      ready_mode = 3;
      start_strip(1'b1);
      send_frame();
      wait_result_valid();
      wait_core(40);
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
      ready_mode = 0;
      probe_first_access(5'h0, 1'b1, "core reset during the drain");
      reg_write(REG_IRQ_EN, 32'h0);
      wait_core(100);
      run_strip(model, 1'b0, "after a core reset in the drain");

      // camera reset alone in the middle of a captured line, with the capture taken from the next frame
      build_frame(model, 1, 0);
      write_program(model);
      start_strip(1'b1);
      fork
        send_frame();
        begin
          wait_camera(model.first_line + 1, 7);
          #(($urandom_range(999, 0) / 1000.0) * pixel_period_ns * 1ns);
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
          ahb_transfer(1'b1, 1'b1, 1'b0, REG_STATUS, 32'h0, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
          if (error || rdata[ST_BUSY] !== 1'b1)
            fail($sformatf("first access after a camera reset: %s, STATUS %h", error ? "ERROR" : "OKAY", rdata));
        end
      join
      build_frame(model, 0, 0);
      expect_results(model, 1'b0);
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), "camera reset in a captured line");

      // camera reset with a frame starting in the first pixel cycle after it. That frame comes twice,
      // since the port may still be leaving reset at its start.
      build_frame(model, 1, 0);
      write_program(model);
      start_strip(1'b1);
      fork
        send_frame();
        begin
          wait_camera(model.first_line, 3);
          @(posedge cam_pclk);
          #(pixel_period_ns * 0.3 * 1ns);
          camera_abort = 1'b1;
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
        end
      join
      camera_abort = 1'b0;
      build_frame(model, 0, 0);
      frame_vsync = 1;
      expect_results(model, 1'b0);
      send_frame();
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), "frame start right after a camera reset");

      // register port reset alone, with a status read in flight while the layers run
      build_frame(model, 0, 0);
      write_program(model);
      reg_write(REG_IRQ_EN, 32'h1);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      send_frame();
      wait_core(100);
      fork
        ahb_transfer(1'b0, 1'b1, 1'b0, REG_STATUS, 32'h0, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
        begin
          repeat (2) @(posedge hclk);
          #(fabric_period_ns * 0.5 * 1ns);
          pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
        end
      join
      if (done)
        fail("status read completed across a register port reset");
      probe_first_access(5'h1, 1'b0, "register port reset");
      finish_strip(model, 11'h7FF, clean_status(model), "register port reset during layers");
      reg_check(REG_CAPTURE, model.capture_value(), "CAPTURE kept over a register port reset");
      reg_check(REG_TILE, model.tile_value(), "TILE kept over a register port reset");
      reg_write(REG_IRQ_EN, 32'h1);
      check_irq(1'b1, "DONE with its enable after a register port reset");

      // irq over the first hclk edges after a register port reset
      irq_after_release(1'b1, "DONE with its enable");
      reg_write(REG_IRQ_EN, 32'h0);
      check_irq(1'b0, "DONE without its enable");
      irq_after_release(1'b0, "DONE without its enable");

      // all three together in the middle of a captured line
      build_frame(model, 0, 0);
      write_program(model);
      start_strip(1'b1);
      fork
        send_frame();
        begin
          wait_camera(model.first_line, 5);
          #(($urandom_range(999, 0) / 1000.0) * 7.0 * 1ns);
          camera_abort = 1'b1;
          pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
          probe_first_access(5'h0, 1'b1, "all resets together");
        end
      join
      camera_abort = 1'b0;
      reg_write(REG_IRQ_EN, 32'h0);
      check_reset_values("all resets together");
      run_strip(model, 1'b0, "after all resets together");

      reset_pair(1'b1, 1'b1, 1'b0, "core and camera resets together");
      reset_pair(1'b1, 1'b0, 1'b1, "core and register port resets together");
      reset_pair(1'b0, 1'b1, 1'b1, "camera and register port resets together");

      // a transfer in the first hclk cycle after hresetn is served
      fabric_release_access(1'b1, REG_TILE, 32'h2155_02AA, "write after a register port reset");
      reg_check(REG_TILE, 32'h2155_02AA, "write in the first cycle after a register port reset");
      fabric_release_access(1'b0, REG_TILE, 32'h2155_02AA, "read after a register port reset");
      write_program(model);

      // register port and camera resets in a drain under random stalls, which goes on untouched
      build_frame(model, 0, 0);
      expect_results(model, 1'b0);
      ready_mode = 1;
      start_strip(1'b1);
      send_frame();
      wait_words(strip_words / 4);
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
      wait_words(strip_words / 2);
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
      finish_strip(model, 11'h7FF, clean_status(model), "register port and camera resets in a stalled drain");

      // core reset in a drain under random stalls: res_valid falls at once and no word follows
      build_frame(model, 0, 0);
      expect_results(model, 1'b0);
      ready_mode = 1;
      start_strip(1'b1);
      send_frame();
      wait_words(strip_words / 2);
      @(posedge core_clk);
      #(($urandom_range(999, 0) / 1000.0) * 0.45 * core_period_ns * 1ns);
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
      ready_mode = 0;
      wait_core_ready();
      wait_core(200);
      check_reset_values("core reset in a stalled drain");
      run_strip(model, 1'b0, "after a core reset in a stalled drain");

      fifo_positions();
      early_frames();
      reset_sweeps();
      set_geometry(model, 4, 6, 1, 2, 1);
      model.layer_count = 2;
      run_strip(model, 1'b0, "after the reset sweeps");
    endtask

    // CAMERA RESET PHASES
    // cam_rst_n falls at eight phases of core_clk, in the middle of window lines and in the pixel cycles
    // after a window line ends, while the camera goes on with its frame. The capture restarts with the
    // next frame, and its strip must match the model word for word. A line whose last pixel came less
    // than STORE_NS before the reset may be stored or dropped. Where that line is the window's last,
    // a stored line completes the capture, and the strip of the cut frame must then begin within the
    // lead of a clean strip. The first result word tells which of the two happened.
    //
    // Every dropped line counts in DROPPED, but the engine does not count a line whose words were still
    // crossing into the core when the reset reached it. This is a known miss, checked with +dropped=exact.
    // Without it a dropped line whose first or last pixel came less than STORE_NS before the reset may
    // be missing from the count, and every other count must be exact.
    localparam int PHASES = 8;
    localparam real STORE_NS = 160.0;             // eight pixel cycles
    longint camera_lead = 0;
    int camera_outcomes[3];                       // restarted, stored, either way and restarted
    bit dropped_exact = 1'b0;
    int dropped_shortfall = 0;                    // cases in which the count fell short as allowed

    task camera_program();
      set_geometry(model, 2, 8, 1, 3, 1);
      model.layer_count = 1;
      set_layer(model, 0, 1'b0, 4, 4, 0, 1'b0);
      place_layers(model, 1, 480);
      layer_weights(model, 0, 1'b0);
      build_frame(model, 1, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
    endtask

    function bit ended_before_reset(int y);
      return line_end_time[y] >= 0.0 && line_end_time[y] < camera_reset_time;
    endfunction

    function bit ended_near_reset(int y);
      return ended_before_reset(y) && camera_reset_time - line_end_time[y] < STORE_NS * 1ns;
    endfunction

    function bit started_near_reset(int y);
      return line_start_time[y] >= 0.0 && line_start_time[y] < camera_reset_time
             && camera_reset_time - line_start_time[y] < STORE_NS * 1ns;
    endfunction

    // pixel >= 0 places the reset at that pixel of the line, pixel < 0 after cycles past its last pixel
    task camera_trial(input int line, input int pixel, input int after, input int phase);
      int last = model.first_line + model.strip_height() - 1;
      bit [31:0] frame_words[$];
      bit either;
      bit stored;
      int low;
      int high;
      int short_lines;
      bit [31:0] value;
      string what;

      what = (pixel >= 0) ? $sformatf("camera reset at pixel %0d of line %0d, phase %0d/%0d", pixel, line, phase, PHASES)
                          : $sformatf("camera reset %0d cycles after line %0d, phase %0d/%0d", after, line, phase, PHASES);
      build_frame(model, 1, 0);
      expect_results(model, 1'b0);
      frame_words = expected_words;
      expect_stream = 1'b0;
      start_strip(1'b1);
      fork
        send_frame();
        begin
          if (pixel >= 0)
            wait_camera(line, pixel);
          else begin
            wait_camera(line, frame_length[line] - 1);
            @(posedge cam_pclk);
            repeat (after) @(posedge cam_pclk);
          end
          @(posedge core_clk);
          #((phase * core_period_ns / PHASES) * 1ns);
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS + 5.0 * (phase % 3));
        end
      join

      // lines of the window before the last that ended just before the reset, stored or dropped
      low = 0;
      high = 0;
      for (int y = model.first_line; y < last; y++)
        if (ended_near_reset(y)) begin
          if (camera_cut_line == y)
            low++;
          else
            high++;
        end

      // the window's last line
      either = ended_near_reset(last);
      stored = ended_before_reset(last) && !either;

      // dropped lines near the reset that the core may not have seen: cut, or ended outside the window
      short_lines = 0;
      for (int y = 0; y < frame_line_count; y++)
        if ((started_near_reset(y) || ended_near_reset(y))
            && (camera_cut_line == y || (ended_before_reset(y) && (y < model.first_line || y > last))))
          short_lines++;
      if (either || stored) begin
        expected_words = frame_words;
        expect_stream = 1'b1;
      end
      while (!drain_started && core_cycles < capture_end_cycle + camera_lead + 300)
        @(negedge core_clk);
      if (stored && !drain_started)
        fail({what, ": the window's last line ended before the reset, and no word came"});

      if (drain_started) begin
        if (camera_cut_line == last)
          lines_dropped--;
        capture_armed = 1'b0;
        camera_outcomes[1]++;
      end else begin
        if (either && camera_cut_line != last)
          lines_dropped++;
        if (either)
          short_lines++;
        capture_armed = 1'b1;
        camera_outcomes[either ? 2 : 0]++;
        camera_idle(6);
        build_frame(model, 1, 0);
        expect_results(model, 1'b0);
        send_frame();
      end
      dropped_known = 1'b0;
      finish_strip(model, 11'h7FF, clean_status(model), what);

      reg_read(REG_DROPPED, value);
      if (value < dropped_now() - low || value > dropped_now() + high) begin
        if (dropped_exact)
          miss($sformatf("%s: DROPPED reads %0d, expected %0d to %0d", what, value, dropped_now() - low,
                         dropped_now() + high));
        else if (value < dropped_now() - low - short_lines || value > dropped_now() + high)
          fail($sformatf("%s: DROPPED reads %0d, expected %0d to %0d, or down to %0d for lines near the reset", what,
                         value, dropped_now() - low, dropped_now() + high, dropped_now() - low - short_lines));
        else
          dropped_shortfall++;
      end
    endtask

    task test_camera();
      int last;
      string mode;
      if ($value$plusargs("dropped=%s", mode))
        dropped_exact = (mode == "exact");
      camera_program();
      run_strip(model, 1'b0, "camera program without a reset");
      camera_lead = first_word_cycle - capture_end_cycle;
      last = model.first_line + model.strip_height() - 1;
      foreach (camera_outcomes[k])
        camera_outcomes[k] = 0;

      // a frame that starts before the window's last line restarts the capture
      build_frame(model, 1, 0);
      capture_last_line = -1;
      start_strip(1'b1);
      send_frame_start();
      send_lines(0, last);
      build_frame(model, 1, 0);
      expect_results(model, 1'b0);
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), "frame cut before the window's last line");
      check_dropped("frame cut before the window's last line");

      for (int phase = 0; phase < PHASES; phase++) begin
        camera_trial(model.first_line + 1, 13, 0, phase);
        camera_trial(last, 21, 0, phase);
        for (int after = 0; after < 4; after++)
          camera_trial(model.first_line, -1, after, phase);
        for (int after = 0; after < 10; after++)
          camera_trial(last, -1, after, phase);
      end
      $display("camera resets: %0d restarted, %0d stored the last line, %0d dropped it where either was allowed",
               camera_outcomes[0], camera_outcomes[1], camera_outcomes[2]);
      $display("camera resets: DROPPED short by lines near the reset in %0d of them", dropped_shortfall);
    endtask

    // UNSTORED LAST LINE
    // Line 5 ends one blank cycle before line 6, a single pixel, and line 7 begins while line 5 is
    // still being loaded (4*26 + 12 core cycles), so the window's last line meets both buffers busy and
    // is dropped. Row 7 of every partition reads the missing line and is not checked.
    task last_line_program();
      set_geometry(model, 2, 26, 0, 8, 0);
      model.layer_count = 1;
      set_layer(model, 0, 1'b0, 4, 4, 4, 1'b0);
      place_layers(model, 1, 64);
      layer_weights(model, 0, 1'b0);
      write_weights(model);
      write_program(model);
    endtask

    task last_line_overrun(input bit vsync_end, input string what);
      int span = model.tile_span();
      bit [10:0] expected;
      build_frame(model, vsync_end ? 0 : 2, 0);
      for (int y = 0; y < 5; y++)
        set_line(y, $urandom_range(140, 110), span);
      set_line(5, $urandom_range(112, 108), span);
      frame_gap[5] = 1;
      set_line(6, 1, span);
      frame_gap[6] = 1;
      set_line(7, $urandom_range(112, 108), span);
      if (vsync_end)
        frame_gap[7] = -1;
      expect_results(model, 1'b0);
      unchecked_line = 7;
      start_strip(1'b1);
      send_frame();
      lines_dropped++;

      // the frame that line 7's vsync starts is dropped whole while the strip runs
      if (vsync_end)
        idle_lines(3);
      expected = clean_status(model);
      expected[ST_OVERRUN] = 1'b1;
      finish_strip(model, 11'h7FF, expected, what);
      check_dropped(what);
    endtask

    // A clean strip first leaves every tile word written, so that the undefined row reads known bits in
    // the four-state simulator and no unknown reaches the flags
    task test_last_line();
      last_line_program();
      run_strip(model, 1'b0, "strip before a dropped last line");
      last_line_overrun(1'b0, "window's last line meets both buffers busy");
      run_strip(model, 1'b0, "strip after a dropped last line");
      last_line_overrun(1'b1, "window's last line meets both buffers busy and ends with vsync");
      run_strip(model, 1'b0, "strip after a dropped last line ended by vsync");
    endtask

    // CAMERA RESET AFTER THE CAPTURE
    // cam_rst_n falls 60 to 140 ns after the last pixel of the window's last line, and the next frame
    // follows at once. A stored line ends the capture, so that frame is dropped and counted, and a START
    // written in its last line takes the frame after it. A line that the reset cleared from the pixel
    // FIFO moves the capture to the next frame instead. The first strip's words, early or late against
    // the lead of a clean strip, tell which of the two happened.
    localparam int SHORT_LINE = 60;
    bit [7:0] kept_pixels[3][4][SHORT_LINE];
    bit [31:0] kept_words[3][$];
    int after_capture_outcomes[2];                // stored, taken from the next frame

    function void short_frames(int blank);
      int last = model.strip_height() - 1;
      frame_line_count = model.strip_height();
      frame_vsync = 1;
      frame_lead = 1;
      for (int k = 0; k < 3; k++) begin
        for (int y = 0; y <= last; y++) begin
          frame_length[y] = SHORT_LINE;
          frame_gap[y] = (y == last) ? 1 : blank;
          fill_line(y, SHORT_LINE);
          for (int x = 0; x < SHORT_LINE; x++)
            kept_pixels[k][y][x] = frame_pixels[y][x];
        end
        take_captured_lines(model);
        model.run();
        kept_words[k] = model.words;
      end
    endfunction

    function void restore_frame(int k);
      for (int y = 0; y < model.strip_height(); y++)
        for (int x = 0; x < SHORT_LINE; x++)
          frame_pixels[y][x] = kept_pixels[k][y][x];
    endfunction

    task reset_after_capture(input real delay_ns, input int blank);
      int last = model.strip_height() - 1;
      longint end_cycle;
      bit stored;
      bit [31:0] value;
      string what;

      what = $sformatf("camera reset %0.1f ns after the last pixel of line %0d", delay_ns, last);
      short_frames(blank);
      restore_frame(0);
      capture_last_line = last;
      open_stream(kept_words[0]);
      start_strip(1'b1);
      fork
        send_frame();
        begin
          wait_camera(last, frame_length[last] - 1);
          @(posedge cam_pclk);
          #(delay_ns * 1ns);
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
        end
      join
      end_cycle = capture_end_cycle;
      camera_idle(6);

      restore_frame(1);
      capture_last_line = -1;
      fork
        send_frame();
        begin
          while (!drain_started && core_cycles < end_cycle + camera_lead + 100)
            @(negedge core_clk);
          stored = drain_started;
          if (!stored)
            expected_words = kept_words[1];
        end
        begin
          wait_strip_end(model);
          check_status(11'h7FF, clean_status(model), {what, ", first strip"});
          if (camera_line >= 0 && (camera_line < last || camera_line == last && camera_pixel < 10))
            wait_camera(last, 10);
          start_strip(1'b0);
          open_stream(kept_words[2]);
          if (camera_line >= 0)
            $display("%s: second START done at pixel %0d of line %0d", what, camera_pixel, camera_line);
        end
      join

      // The next frame was captured, not dropped. The unstored line may be counted or not, as a line
      // cleared from the pixel FIFO.
      if (!stored) begin
        lines_dropped -= model.strip_height();
        dropped_known = 1'b0;
      end
      after_capture_outcomes[stored ? 0 : 1]++;

      restore_frame(2);
      capture_last_line = last;
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), what);
      if (!stored) begin
        reg_read(REG_DROPPED, value);
        if (value != dropped_now() && value != dropped_now() + 1)
          fail($sformatf("%s: DROPPED reads %0d, expected %0d or %0d", what, value, dropped_now(), dropped_now() + 1));
      end
    endtask

    task after_capture_sweep(input int lines, input int blank);
      set_geometry(model, 0, 6, 0, lines, 0);
      write_program(model);
      run_strip(model, 1'b0, $sformatf("clean strip of %0d lines", lines));
      camera_lead = first_word_cycle - capture_end_cycle;
      foreach (after_capture_outcomes[k])
        after_capture_outcomes[k] = 0;
      for (int step = 0; step <= 32; step++)
        reset_after_capture(60.0 + 2.5 * step, blank);
      $display("camera resets after a capture of %0d lines: %0d stored the last line, %0d took the next frame", lines,
               after_capture_outcomes[0], after_capture_outcomes[1]);
    endtask

    task test_reset_after_capture();
      model.layer_count = 1;
      set_layer(model, 0, 1'b0, 4, 4, 4, 1'b0);
      place_layers(model, 1, 96);
      layer_weights(model, 0, 1'b0);
      write_weights(model);
      after_capture_sweep(2, 25);
      after_capture_sweep(4, 10);
    endtask

    // Camera resets with the pixel FIFO pointers at each of their 16 positions. A frame of one line of L
    // pixels moves the pointers by L + 2 entries (frame marker, pixels, line end). The port leaves reset
    // within four pixel cycles, and the frame after the second reset has a single blank cycle after its
    // frame start.
    task fifo_positions();
      set_geometry(model, 1, 2, 1, 2, 0);
      model.layer_count = 1;
      write_program(model);
      for (int length = 1; length <= 16; length++) begin
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
        camera_idle(4);
        frame_line_count = 1;
        frame_vsync = 1;
        frame_lead = 2;
        frame_length[0] = length;
        frame_gap[0] = 2;
        fill_line(0, length);
        send_frame();
        camera_idle(4);
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
        camera_idle(4);
        build_frame(model, 0, 0);
        frame_vsync = 1;
        frame_lead = 1;
        expect_results(model, 1'b0);
        start_strip(1'b1);
        send_frame();
        finish_strip(model, 11'h7FF, clean_status(model), $sformatf("capture after a camera reset at FIFO position %0d",
                                                                   (length + 2) % 16));
      end
    endtask

    function real core_phase_distance(real a, real b);
      real d = (a > b) ? a - b : b - a;
      return (d > core_period_ns - d) ? core_period_ns - d : d;
    endfunction

    // Camera resets with no capture armed. cam_rst_n rises 3 ns before a rising edge of cam_pclk, and the
    // next frame's cam_vsync is first sampled high at the fifth rising edge after it, when the port has
    // left reset and must see the frame. Before each reset a one-line frame leaves the pixel FIFO pointers
    // at one of their 16 positions, and the release is placed at each of the five alignments that the
    // falling edge of cam_pclk takes to core_clk. The lines of both frames are dropped and counted.
    task early_frames();
      real offset[5];
      real target;
      int chosen;
      int length;
      string what;

      capture_last_line = -1;
      for (int position = 0; position < 16; position++) begin
        for (int alignment = 0; alignment < 5; alignment++) begin
          length = (position + 14) % 16;
          if (length == 0)
            length = 16;
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
          camera_idle(4);
          frame_line_count = 1;
          frame_vsync = 1;
          frame_lead = 2;
          frame_length[0] = length;
          frame_gap[0] = 2;
          fill_line(0, length);
          send_frame();
          camera_idle(4);

          // the falling edges repeat their offsets to core_clk every five pixel cycles
          for (int k = 0; k < 5; k++) begin
            @(negedge cam_pclk);
            offset[k] = ($realtime - core_rise) / 1ns;
          end
          target = (alignment + 0.5) * core_period_ns / 5.0;
          chosen = 0;
          for (int k = 1; k < 5; k++)
            if (core_phase_distance(offset[k], target) < core_phase_distance(offset[chosen], target))
              chosen = k;
          repeat (chosen + 1) @(negedge cam_pclk);
          #(pixel_period_ns * 0.35 * 1ns);
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);

          camera_idle(3);
          frame_line_count = 2;
          frame_vsync = 1;
          frame_lead = 1;
          for (int y = 0; y < 2; y++) begin
            frame_length[y] = 6;
            frame_gap[y] = 1;
            fill_line(y, 6);
          end
          send_frame();
          camera_idle(4);
          what = $sformatf("frame right after a camera reset, FIFO position %0d, alignment %0d", position, alignment);
          reg_check(REG_DROPPED, dropped_now(), what);
        end
      end
    endtask

    // Resets at each cycle of a transfer between clocks
    task reset_sweeps();
      bit [31:0] rdata;
      bit [31:0] now;
      bit error;
      bit done;
      int waits;
      bit [4:0] old_enable;
      bit [4:0] new_enable;
      bit [31:0] old_tile;
      bit [31:0] new_tile;
      bit [31:0] address;

      // register port reset at each hclk cycle of a write
      old_enable = 5'h0;
      for (int k = 0; k < 12; k++) begin
        new_enable = 5'(k + 1);
        fork
          ahb_transfer(1'b0, 1'b1, 1'b1, REG_IRQ_EN, {27'h0, new_enable}, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
          begin
            @(posedge hclk);
            repeat (k) @(posedge hclk);
            #(($urandom_range(999, 0) / 1000.0) * fabric_period_ns * 1ns);
            pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
          end
        join
        $display("register port reset in cycle %0d of a write: %s", k, done ? (error ? "ERROR" : "OKAY") : "cut");
        wait_core_ready();
        reg_read(REG_IRQ_EN, now);
        if (now[4:0] !== old_enable && now[4:0] !== new_enable)
          fail($sformatf("register port reset in cycle %0d of a write: IRQ_EN reads %h", k, now));
        if (done && !error && now[4:0] !== new_enable)
          fail($sformatf("register port reset in cycle %0d: OKAY write not performed", k));
        old_enable = now[4:0];
      end

      // register port reset at each half core cycle of a TILE write between complementary values, so
      // that it also falls in the cycle in which the core side takes the request
      reg_write(REG_TILE, 32'h2155_02AA);
      old_tile = 32'h2155_02AA;
      for (int k = 0; k < 52; k++) begin
        new_tile = old_tile ^ 32'h31FF_07FF;
        fork
          ahb_transfer(1'b0, 1'b1, 1'b1, REG_TILE, new_tile, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
          begin
            @(posedge hclk);
            repeat (k / 2) @(posedge core_clk);
            #((0.5 * (k % 2) + ($urandom_range(999, 0) / 2000.0)) * core_period_ns * 1ns);
            pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
          end
        join
        wait_core_ready();
        reg_read(REG_TILE, now);
        if (now !== old_tile && now !== new_tile)
          fail($sformatf("register port reset in half core cycle %0d of a TILE write: TILE reads %h, written in part",
                         k, now));
        if (done && !error && now !== new_tile)
          fail($sformatf("register port reset in half core cycle %0d of a TILE write: OKAY write not performed", k));
        old_tile = now;
      end

      // register port reset at each core cycle of a TILE read. The ID read that follows must not take
      // the cut read's data.
      for (int k = 0; k < 26; k++) begin
        fork
          ahb_transfer(1'b0, 1'b1, 1'b0, REG_TILE, 32'h0, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
          begin
            @(posedge hclk);
            repeat (k) @(posedge core_clk);
            #(($urandom_range(999, 0) / 1000.0) * core_period_ns * 1ns);
            pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
          end
        join
        wait_core_ready();
      end

      // register port reset at each hclk cycle of a WDATA3 write, which writes a word and steps WADDR
      reg_write(REG_WADDR, 32'd490);
      address = 490;
      for (int k = 0; k < 12; k++) begin
        fork
          ahb_transfer(1'b0, 1'b1, 1'b1, REG_WDATA + 12, 32'h0, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
          begin
            @(posedge hclk);
            repeat (k) @(posedge hclk);
            #(($urandom_range(999, 0) / 1000.0) * fabric_period_ns * 1ns);
            pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
          end
        join
        wait_core_ready();
        reg_read(REG_WADDR, now);
        if (now !== address && now !== address + 1)
          fail($sformatf("register port reset in cycle %0d of a WDATA3 write: WADDR reads %0d, was %0d", k, now,
                         address));
        if (done && !error && now !== address + 1)
          fail($sformatf("register port reset in cycle %0d of a WDATA3 write: OKAY but WADDR not stepped", k));
        address = now;
      end

      // core reset at each core cycle of a read, which is refused or returns the value
      for (int k = 0; k < 26; k++) begin
        fork
          ahb_transfer(1'b0, 1'b1, 1'b0, REG_ID, 32'h0, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
          begin
            @(posedge hclk);
            repeat (k) @(posedge core_clk);
            #(($urandom_range(999, 0) / 1000.0) * core_period_ns * 1ns);
            pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
          end
        join
        if (!done)
          fail("read cut although hresetn stayed high");
        if (!error && rdata !== ID_VALUE)
          fail($sformatf("core reset in core cycle %0d of a read: OKAY with %h", k, rdata));
        wait_core_ready();
      end

      // core reset at each core cycle of a write. An access in flight is refused, and one that completed
      // before the reset is undone by it, so IRQ_EN always reads its reset value.
      for (int k = 0; k < 26; k++) begin
        new_enable = 5'(k + 3);
        fork
          ahb_transfer(1'b0, 1'b1, 1'b1, REG_IRQ_EN, {27'h0, new_enable}, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
          begin
            @(posedge hclk);
            repeat (k) @(posedge core_clk);
            #(($urandom_range(999, 0) / 1000.0) * core_period_ns * 1ns);
            pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
          end
        join
        if (!done)
          fail("write cut although hresetn stayed high");
        $display("core reset in core cycle %0d of a write: %s", k, error ? "ERROR" : "OKAY");
        wait_core_ready();
        reg_read(REG_IRQ_EN, now);
        if (now[4:0] !== 5'h0)
          fail($sformatf("core reset in cycle %0d of a write answered %s: IRQ_EN reads %h, not its reset value", k,
                         error ? "ERROR" : "OKAY", now));
      end
      reg_write(REG_IRQ_EN, 32'h0);

      // camera reset at each pixel cycle of a captured line, on one frame sent again and again, so that a
      // line cut at its very end may be taken or dropped
      set_geometry(model, 2, 2, 1, 1, 0);
      model.layer_count = 1;
      write_program(model);
      build_frame(model, 0, 0);
      set_line(0, 24, model.tile_span());
      expect_results(model, 1'b0);
      start_strip(1'b1);
      for (int k = -2; k < 28; k++) begin
        fork
          send_frame();
          begin
            wait_frame_cycle(k);
            #(($urandom_range(999, 0) / 1000.0) * pixel_period_ns * 1ns);
            pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
          end
        join
        camera_idle(3);
      end
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), "camera resets at each pixel of a line");

      // core reset at each pixel cycle of a captured line
      for (int k = -2; k < 28; k++) begin
        write_program(model);
        start_strip(1'b1);
        fork
          send_frame();
          begin
            wait_frame_cycle(k);
            #(($urandom_range(999, 0) / 1000.0) * pixel_period_ns * 1ns);
            pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
          end
        join
        wait_core_ready();
      end
    endtask

    // A camera reset with the pixel clock stopped, in the middle of a captured line. The camera then
    // goes on with its frame, whose lines come before any frame start and must not be seen. In test mode
    // the port leaves reset at once, with no clock edge in between.
    task camera_reset_clock_held(input string what);
      build_frame(model, 1, 0);
      write_program(model);
      expect_stream = 1'b0;
      start_strip(1'b1);
      fork
        send_frame();
        begin
          wait_camera(model.first_line, 4);
          @(negedge cam_pclk);
          #(2ns);
          pixel_clock_held = 1'b1;
          #(10ns);
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
          #(15ns);
          pixel_clock_held = 1'b0;
        end
      join
      camera_idle(6);
      build_frame(model, 1, 0);
      expect_results(model, 1'b0);
      send_frame();
      finish_strip(model, 11'h7FF, clean_status(model), what);
      reg_check(REG_DROPPED, dropped_now(), what);
    endtask

    // TEST MODE
    // With test_mode high and scan_en low every reset comes straight from its port. Each reset must still
    // act at once and clear what it clears, and the engine must run a strip as in functional mode.
    task test_bypass();
      camera_reset_clock_held("camera reset with the pixel clock stopped");
      set_bypass(1'b1);
      reg_write(REG_IRQ_EN, 32'h1);
      run_strip(model, 1'b0, "strip in test mode");
      check_irq(1'b1, "DONE with its enable in test mode");

      // register port reset: irq falls with hresetn and comes back, since DONE and its enable are kept
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
      probe_first_access(5'h1, 1'b0, "register port reset in test mode");
      reg_write(REG_IRQ_EN, 32'h1);
      check_irq(1'b1, "DONE with its enable after a register port reset in test mode");

      // camera reset between frames, then a strip
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
      camera_idle(4);
      run_strip(model, 1'b0, "strip after a camera reset in test mode");
      camera_reset_clock_held("camera reset with the pixel clock stopped in test mode");

      // core reset: refused while held, cleared after
      hold_resets(1'b1, 1'b0, 1'b0);
      #(RESET_NS * 1ns);
      expect_error(1'b0, REG_ID, 32'h0, "read during core reset in test mode");
      release_resets(1'b1, 1'b0, 1'b0);
      wait_core_ready();
      check_reset_values("after core reset in test mode");
      set_bypass(1'b0);
      write_program(model);
      run_strip(model, 1'b0, "strip after leaving test mode");
    endtask

    // REGISTER PORT ERRORS
    task test_errors();
      bit [31:0] rdata;
      bit error;
      bit done;
      int waits;
      bit [31:0] status;

      reg_check(REG_ID, ID_VALUE, "ID");
      reg_check(32'h0000_1000, ID_VALUE, "upper address bits ignored");

      // field masks of the read-write registers
      reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
      reg_check(REG_IRQ_EN, 32'h0000_003F, "IRQ_EN fields");
      reg_write(REG_CAPTURE, 32'hFFFF_FFFF);
      reg_check(REG_CAPTURE, 32'h003F_07FF, "CAPTURE fields");
      reg_write(REG_TILE, 32'hFFFF_FFFF);
      reg_check(REG_TILE, 32'h31FF_07FF, "TILE fields");
      reg_write(REG_PROGRAM, 32'hFFFF_FFFF);
      reg_check(REG_PROGRAM, 32'h0000_0007, "PROGRAM fields");
      reg_write(REG_LAYER + 28, 32'hFFFF_FFFF);
      reg_check(REG_LAYER + 28, 32'h01FF_03FF, "LAYER7 fields");
      reg_write(REG_WADDR, 32'hFFFF_FFFF);
      reg_check(REG_WADDR, 32'h0000_01FF, "WADDR fields");
      reg_write(REG_IRQ_EN, 32'h0);

      // write-only registers read as 0
      reg_check(REG_CTRL, 32'h0, "CTRL reads 0");
      for (int k = 0; k < 4; k++)
        reg_check(REG_WDATA + 4 * k, 32'h0, "WDATA reads 0");
      reg_check(REG_INJ_COPY, 32'h0, "INJ_COPY reads 0");
      reg_check(REG_INJ_STORE, 32'h0, "INJ_STORE reads 0");
      reg_check(REG_INJ_TOP, 32'h0, "INJ_TOP reads 0");

      // unmapped addresses, wrong sizes, read-only registers
      expect_error(1'b0, 32'h01C, 32'h0, "unmapped");
      expect_error(1'b1, 32'h030, 32'h5, "unmapped");
      expect_error(1'b0, 32'h0AC, 32'h0, "unmapped");
      expect_error(1'b1, 32'h3FC, 32'h5, "unmapped");
      expect_error(1'b1, REG_ID, 32'h0, "write to ID");
      expect_error(1'b1, REG_STATUS, 32'h7FF, "write to STATUS");
      expect_error(1'b1, REG_DROPPED, 32'h0, "write to DROPPED");
      expect_error(1'b1, REG_SEC_COUNT, 32'h0, "write to SEC_COUNT");
      expect_error(1'b1, REG_LOG + 20, 32'h0, "write to LOG");
      reg_check(REG_TOP_LOG, 32'h0, "TOP_LOG with no top upset");
      expect_error(1'b1, REG_TOP_LOG, 32'hFFFF_FFFF, "write to TOP_LOG");
      reg_check(REG_TOP_LOG, 32'h0, "TOP_LOG after a refused write");
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_transfer(1'b0, 1'b1, 1'b1, REG_IRQ_EN, 32'h1F, 3'(size), TRANS_NONSEQ, rdata, error, done, waits);
        if (!error)
          fail($sformatf("write with hsize %0d answered OKAY", size));
        ahb_transfer(1'b0, 1'b1, 1'b0, REG_ID, 32'h0, 3'(size), TRANS_NONSEQ, rdata, error, done, waits);
        if (!error)
          fail($sformatf("read with hsize %0d answered OKAY", size));
      end
      reg_check(REG_IRQ_EN, 32'h0, "IRQ_EN after refused writes");

      // addresses off word alignment
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b1, REG_IRQ_EN + offset, 32'h1F, "write off word alignment");
        expect_error(1'b0, REG_ID + offset, 32'h0, "read off word alignment");
        reg_check(REG_IRQ_EN, 32'h0, $sformatf("IRQ_EN after a write to %03h", REG_IRQ_EN + offset));
      end

      // IDLE and BUSY transfers, and transfers with hsel low
      ahb_transfer(1'b0, 1'b1, 1'b1, REG_IRQ_EN, 32'h1F, 3'd2, TRANS_IDLE, rdata, error, done, waits);
      if (error || waits != 0)
        fail("IDLE transfer not answered with a zero-wait OKAY");
      ahb_transfer(1'b0, 1'b1, 1'b1, REG_IRQ_EN, 32'h1F, 3'd2, TRANS_BUSY, rdata, error, done, waits);
      if (error || waits != 0)
        fail("BUSY transfer not answered with a zero-wait OKAY");
      ahb_transfer(1'b0, 1'b0, 1'b1, REG_IRQ_EN, 32'h1F, 3'd2, TRANS_NONSEQ, rdata, error, done, waits);
      if (error || waits != 0)
        fail("unselected transfer not answered with a zero-wait OKAY");
      reg_check(REG_IRQ_EN, 32'h0, "IRQ_EN after IDLE, BUSY and unselected writes");

      // access while the core domain is in reset
      hold_resets(1'b1, 1'b0, 1'b0);
      #(200ns);
      expect_error(1'b0, REG_ID, 32'h0, "read during core reset");
      expect_error(1'b1, REG_IRQ_EN, 32'h1, "write during core reset");
      release_resets(1'b1, 1'b0, 1'b0);
      wait_core_ready();
      check_reset_values("after core reset with refused accesses");

      // writes while BUSY
      set_geometry(model, 20, 24, 2, 3, 1);
      model.layer_count = 2;
      set_layer(model, 0, 1'b1, 4, 8, 0, 1'b0);
      set_layer(model, 1, 1'b1, 8, 8, 0, 1'b1);
      place_layers(model, 2, 100);
      layer_weights(model, 0, 1'b0);
      layer_weights(model, 1, 1'b0);
      build_frame(model, 0, 0);
      take_captured_lines(model);
      choose_shifts(model, 1'b0);
      write_weights(model);
      write_program(model);
      reg_write(REG_IRQ_EN, 32'h1);
      reg_write(REG_WADDR, 32'h55);
      expect_results(model, 1'b0);
      start_strip(1'b1);
      check_irq(1'b0, "irq while BUSY");
      read_status(status);
      if (status[ST_BUSY] !== 1'b1 || status[ST_DONE] !== 1'b0)
        fail($sformatf("STATUS %h after START", status));
      expect_error(1'b1, REG_CTRL, 32'h1, "START while BUSY");
      expect_error(1'b1, REG_CAPTURE, 32'h0, "CAPTURE while BUSY");
      expect_error(1'b1, REG_TILE, 32'h0, "TILE while BUSY");
      expect_error(1'b1, REG_PROGRAM, 32'h0, "PROGRAM while BUSY");
      expect_error(1'b1, REG_LAYER + 4, 32'h0, "LAYER1 while BUSY");
      expect_error(1'b1, REG_WADDR, 32'h0, "WADDR while BUSY");
      expect_error(1'b1, REG_WDATA, 32'h0, "WDATA0 while BUSY");
      expect_error(1'b1, REG_WDATA + 12, 32'h0, "WDATA3 while BUSY");
      reg_write(REG_INJ_COPY, 32'h0);
      reg_write(REG_INJ_STORE, 32'h0);
      reg_write(REG_INJ_TOP, 32'h0);
      reg_write(REG_CTRL, 32'h2);
      read_status(status);
      if (status[ST_BUSY] !== 1'b1)
        fail("CLEAR while BUSY ended the strip");
      send_frame();
      reg_write(REG_CTRL, 32'h2);
      finish_strip(model, 11'h7FF & ~(11'h1 << ST_WRAP), clean_status(model), "strip with refused writes");
      reg_check(REG_CAPTURE, model.capture_value(), "CAPTURE after refused writes");
      reg_check(REG_TILE, model.tile_value(), "TILE after refused writes");
      reg_check(REG_PROGRAM, model.program_value(), "PROGRAM after refused writes");
      reg_check(REG_LAYER + 4, model.layer_value(1), "LAYER1 after refused writes");
      reg_check(REG_WADDR, 32'h55, "WADDR after refused writes");

      // irq follows DONE and its enable
      check_irq(1'b1, "DONE with its enable");
      reg_write(REG_IRQ_EN, 32'h0);
      check_irq(1'b0, "DONE without its enable");
      reg_write(REG_IRQ_EN, 32'h1);
      check_irq(1'b1, "enable set after DONE");
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
      check_irq(1'b1, "DONE with its enable after a register port reset");
      reg_write(REG_CTRL, 32'h2);
      check_irq(1'b0, "DONE cleared");
      check_status(11'h7FF, 11'h0, "STATUS after CLEAR");
      reg_write(REG_IRQ_EN, 32'h0);

      // the engine still runs a strip
      run_strip(model, 1'b0, "strip after the refused accesses");
    endtask

  endclass

  // MAIN
  bench run;

  initial begin
    string test;
    int seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    model = new();
    run = new();

    if (test == "resets")
      run.power_on_apart();
    else
      run.power_on((test == "camera") ? RESET_NS : 2.5 * RESET_NS);
    case (test)
      "workload": begin
        watchdog_us = 4000.0;
        run.test_workload();
      end
      "lanes": begin
        watchdog_us = 4000.0;
        run.test_lanes();
        run.test_capacity();
      end
      "capacity": begin
        watchdog_us = 3000.0;
        run.test_capacity();
      end
      "random": begin
        watchdog_us = 4000.0;
        run.test_random(8, 15000);
      end
      "stalls": begin
        watchdog_us = 2000.0;
        run.test_stalls();
        run.test_drain_votes();
      end
      "window": begin
        watchdog_us = 2000.0;
        run.test_window();
        run.test_last_line();
      end
      "wrap": begin
        watchdog_us = 2000.0;
        run.test_wrap();
      end
      "inject": begin
        watchdog_us = 4000.0;
        run.test_group_rounds();
        run.test_saturation();
        run.test_clear_counts();
        run.test_inject();
        run.test_meetings();
      end
      "inject_top": begin
        watchdog_us = 4000.0;
        run.test_inject_top();
        run.test_top_log();
        run.test_fifo_control();
        run.set_resets_idle();
      end
      "secded": begin
        watchdog_us = 3000.0;
        run.test_secded();
        run.test_load_upsets();
      end
      "resets": begin
        watchdog_us = 3000.0;
        run.test_resets();
      end
      "camera": begin
        watchdog_us = 4000.0;
        run.test_camera();
        run.test_reset_after_capture();
      end
      "last_line": begin
        watchdog_us = 2000.0;
        run.test_last_line();
      end
      "reset_after_capture": begin
        watchdog_us = 3000.0;
        run.test_reset_after_capture();
      end
      "errors": begin
        watchdog_us = 3000.0;
        run.test_errors();
        run.test_bypass();
      end
      default: fail($sformatf("no test named %s", test));
    endcase

    wait_core(20);
    if (expected_words.size() != 0)
      fail($sformatf("%0d result words never arrived", expected_words.size()));
    run.check_top_log("end of the run");
    run.check_status(11'h0, 11'h0, "end of the run");
    if (misses.size() > 0)
      fail($sformatf("%0d misses, the first: %s", misses.size(), misses[0]));
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
