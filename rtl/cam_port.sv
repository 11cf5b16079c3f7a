// Camera port that turns the raster into pixel FIFO entries.
module cam_port (
  input  logic       cam_pclk,
  input  logic       rst_n,          // pix_rst_n
  input  logic       cam_vsync,
  input  logic       cam_href,
  input  logic [7:0] cam_data,

  input  logic       fifo_full,
  output logic       fifo_write,
  output logic [9:0] fifo_data       // {kind, pixel}
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_FRAME = 2'd3;

  // Marker payloads
  localparam logic [7:0] END_WHOLE = 8'h00;
  localparam logic [7:0] END_BROKEN = 8'hff;
  localparam logic [7:0] FRAME_PLAIN = 8'h00;
  localparam logic [7:0] FRAME_ENDS_LINE = 8'h01;

  logic vsync_q;
  logic href_q;
  logic [7:0] data_q;
  logic vsync_last_q;
  logic active_last_q;
  logic in_frame_q;
  logic line_open_q;
  logic broken_q;

  logic active;
  logic frame_start;
  logic line_start;
  logic line_end;
  logic dropped;
  logic in_frame;
  logic line_open;
  logic broken;
  logic write_next;
  logic [9:0] data_next;

  // INPUT REGISTERS
  // The vsync history starts at 1, so a reset released inside a vsync pulse waits for the next one
  always_ff @(posedge cam_pclk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_q <= 1'b1;
      href_q <= 1'b0;
      data_q <= 8'd0;
      vsync_last_q <= 1'b1;
      active_last_q <= 1'b0;
    end else begin
      vsync_q <= cam_vsync;
      href_q <= cam_href;
      data_q <= cam_data;
      vsync_last_q <= vsync_q;
      active_last_q <= active;
    end
  end

  // RASTER EVENTS
  assign active = href_q & ~vsync_q;
  assign frame_start = vsync_q & ~vsync_last_q;
  assign line_start = active & ~active_last_q;
  assign line_end = ~active & active_last_q;

  // ENTRY LOST IN THIS CYCLE
  // The entry on the FIFO pins is lost when the FIFO is full. A lost pixel breaks its line, a lost
  // first pixel is marked again on the next pixel so that the line count stays right, and a lost
  // frame marker stops the port until the next frame.
  assign dropped = fifo_write & fifo_full;
  assign in_frame = in_frame_q & ~(dropped & (fifo_data[9:8] == KIND_FRAME));
  assign line_open = line_open_q & ~(dropped & (fifo_data[9:8] == KIND_FIRST));
  assign broken = broken_q | dropped;

  // NEXT ENTRY
  // A line that ends in the first vsync cycle needs its end marker in the same cycle as the frame
  // marker, so the frame marker carries it instead.
  always_comb begin
    write_next = 1'b0;
    data_next = {KIND_PIXEL, data_q};
    if (frame_start) begin
      write_next = 1'b1;
      if (line_end && line_open && !broken) begin
        data_next = {KIND_FRAME, FRAME_ENDS_LINE};
      end else begin
        data_next = {KIND_FRAME, FRAME_PLAIN};
      end
    end else if (in_frame) begin
      if (line_end && line_open) begin
        write_next = 1'b1;
        data_next = {KIND_END, broken ? END_BROKEN : END_WHOLE};
      end else if (active) begin
        write_next = 1'b1;
        data_next = {(line_open && !line_start) ? KIND_PIXEL : KIND_FIRST, data_q};
      end
    end
  end

  // FIFO WRITE
  always_ff @(posedge cam_pclk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_data <= '0;
    end else begin
      fifo_write <= write_next;
      fifo_data <= data_next;
    end
  end

  // LINE AND FRAME STATE
  always_ff @(posedge cam_pclk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      line_open_q <= 1'b0;
      broken_q <= 1'b0;
    end else begin
      in_frame_q <= in_frame | frame_start;
      line_open_q <= write_next & ((data_next[9:8] == KIND_FIRST) | (data_next[9:8] == KIND_PIXEL));
      broken_q <= broken & ~line_start & ~line_end & ~frame_start;
    end
  end

endmodule
