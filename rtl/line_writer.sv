// Line writer that captures the window of camera lines into the line buffers.
module line_writer (
  input  logic             clk,
  input  logic             rst_n,               // core_rst_n_major

  input  logic             fifo_empty,
  input  logic [9:0]       fifo_data,
  output logic             fifo_read,
  input  logic             camera_reset,        // camera_reset_core

  input  logic             arm,
  input  logic [10:0]      first_line,
  input  logic [5:0]       lines,

  output logic             buffer_write,
  output logic             write_buffer,
  output logic [8:0]       write_address,
  output logic [23:0]      write_data,

  output logic [1:0]       buffer_full,
  output logic [1:0][4:0]  buffer_line,
  output logic [1:0][10:0] buffer_length,
  input  logic [1:0]       buffer_release,

  output logic             line_dropped,
  output logic             overrun,
  output logic             capture_active
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_FRAME = 2'd3;
  localparam logic [10:0] MAX_PIXELS = 11'd1536;

  logic entry_valid_q;
  logic [1:0] kind_q;
  logic [7:0] pixel_q;

  logic armed_q;
  logic capturing_q;
  logic [11:0] line_count_q;
  logic in_line_q;
  logic keep_q;
  logic last_line_q;
  logic [4:0] relative_q;
  logic [10:0] pixel_count_q;
  logic [1:0] phase_q;
  logic [7:0] pixel0_q;
  logic [7:0] pixel1_q;
  logic [8:0] word_address_q;
  logic next_buffer_q;
  logic finish_q;
  logic finish_buffer_q;

  logic [5:0] window_lines;
  logic [11:0] relative_line;
  logic in_window;
  logic is_pixel;
  logic is_first;
  logic is_end;
  logic is_frame;
  logic line_whole;
  logic line_closes;
  logic store_line;
  logic drop_line;
  logic pixel_room;

  // FIFO ENTRY
  assign fifo_read = ~fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      kind_q <= '0;
      pixel_q <= '0;
    end else begin
      entry_valid_q <= ~fifo_empty & ~camera_reset;
      // An empty FIFO's word may be in the middle of a write, so it is not taken
      if (!fifo_empty) begin
        kind_q <= fifo_data[9:8];
        pixel_q <= fifo_data[7:0];
      end
    end
  end

  assign is_pixel = entry_valid_q & (kind_q == KIND_PIXEL) & in_line_q;
  assign is_first = entry_valid_q & (kind_q == KIND_FIRST);
  assign is_end = entry_valid_q & (kind_q == KIND_END) & in_line_q;
  assign is_frame = entry_valid_q & (kind_q == KIND_FRAME);

  // LINE ENDINGS
  // A first pixel inside a line means that the end marker was lost, so the open line is dropped.
  assign line_whole = (is_end & ~pixel_q[7]) | (is_frame & pixel_q[0]);
  assign line_closes = in_line_q & (is_end | is_frame | is_first | camera_reset);
  // A line that closes at an arm belongs to a capture that the arm ends, so it is not stored
  assign store_line = line_closes & line_whole & keep_q & ~arm;
  assign drop_line = line_closes & ~store_line;

  // CAPTURE WINDOW
  // A line count of 0 stands for one line, and counts above 32 are taken as 32
  assign window_lines = (lines == 6'd0) ? 6'd1 : ((lines > 6'd32) ? 6'd32 : lines);
  assign relative_line = line_count_q - {1'b0, first_line};
  assign in_window = capturing_q & (line_count_q >= {1'b0, first_line}) & (relative_line < {6'd0, window_lines});

  // CAPTURE STATE
  // A frame that starts during a capture restarts it at line 0 of the new frame, as a camera reset does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      capturing_q <= 1'b0;
      line_count_q <= '0;
    end else begin
      if (arm) begin
        armed_q <= 1'b1;
        capturing_q <= 1'b0;
      end else if (camera_reset) begin
        // A capture whose last line is stored in this cycle has ended and is not armed again
        armed_q <= armed_q | (capturing_q & ~(store_line & last_line_q));
        capturing_q <= 1'b0;
      end else if (is_frame) begin
        armed_q <= 1'b0;
        capturing_q <= armed_q | (capturing_q & ~(line_closes & last_line_q));
      end else if (line_closes & last_line_q) begin
        capturing_q <= 1'b0;
      end

      if (is_frame) begin
        line_count_q <= '0;
      end else if (is_first && (line_count_q != 12'hfff)) begin
        line_count_q <= line_count_q + 12'd1;
      end
    end
  end

  // The last line counts as capturing until its buffer shows full, so that capture_active low with
  // no buffer full means that every line of the window has been handed over
  assign capture_active = armed_q | capturing_q | finish_q;

  // LINE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line_q <= 1'b0;
      keep_q <= 1'b0;
      last_line_q <= 1'b0;
      relative_q <= '0;
    end else begin
      if (is_first && !camera_reset) begin
        in_line_q <= 1'b1;
        keep_q <= in_window & ~buffer_full[next_buffer_q] & ~arm;
        last_line_q <= in_window & (relative_line == {6'd0, window_lines} - 12'd1) & ~arm;
        relative_q <= relative_line[4:0];
      end else if (line_closes) begin
        in_line_q <= 1'b0;
        keep_q <= 1'b0;
        last_line_q <= 1'b0;
      end else if (arm) begin
        // A line in progress at an arm started before it, so the new capture does not keep it
        keep_q <= 1'b0;
        last_line_q <= 1'b0;
      end
    end
  end

  // PIXEL PACKING
  assign pixel_room = pixel_count_q != MAX_PIXELS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count_q <= '0;
      phase_q <= '0;
      pixel0_q <= '0;
      pixel1_q <= '0;
      word_address_q <= '0;
    end else begin
      if (is_first) begin
        pixel_count_q <= 11'd1;
        phase_q <= 2'd1;
        pixel0_q <= pixel_q;
        word_address_q <= '0;
      end else if (is_pixel && pixel_room) begin
        pixel_count_q <= pixel_count_q + 11'd1;
        if (phase_q == 2'd0) begin
          pixel0_q <= pixel_q;
          phase_q <= 2'd1;
        end else if (phase_q == 2'd1) begin
          pixel1_q <= pixel_q;
          phase_q <= 2'd2;
        end else begin
          phase_q <= 2'd0;
          word_address_q <= word_address_q + 9'd1;
        end
      end
    end
  end

  // LINE BUFFER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      write_buffer <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      buffer_write <= 1'b0;
      if (is_pixel && pixel_room && keep_q && (phase_q == 2'd2)) begin
        buffer_write <= 1'b1;
        write_data <= {pixel_q, pixel1_q, pixel0_q};
      end else if (store_line && (phase_q != 2'd0)) begin
        buffer_write <= 1'b1;
        write_data <= {8'd0, (phase_q == 2'd2) ? pixel1_q : 8'd0, pixel0_q};
      end
      write_buffer <= next_buffer_q;
      write_address <= word_address_q;
    end
  end

  // BUFFER HAND-OVER
  // A stored line is shown as full one cycle after its last write, so the loader's first read
  // reaches the macro after that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_buffer_q <= 1'b0;
      finish_q <= 1'b0;
      finish_buffer_q <= 1'b0;
      buffer_full <= '0;
      buffer_line <= '0;
      buffer_length <= '0;
    end else begin
      finish_q <= store_line;
      if (store_line) begin
        finish_buffer_q <= next_buffer_q;
        next_buffer_q <= ~next_buffer_q;
        buffer_line[next_buffer_q] <= relative_q;
        buffer_length[next_buffer_q] <= pixel_count_q;
      end

      // A line handed over in an arm's cycle belongs to the capture that the arm ends, and the
      // arm's release frees its buffer
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (finish_q && (finish_buffer_q == 1'(buffer)) && !arm) begin
          buffer_full[buffer] <= 1'b1;
        end else if (buffer_release[buffer]) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_dropped <= 1'b0;
      overrun <= 1'b0;
    end else begin
      line_dropped <= drop_line;
      overrun <= is_first & ~camera_reset & in_window & buffer_full[next_buffer_q];
    end
  end

endmodule
