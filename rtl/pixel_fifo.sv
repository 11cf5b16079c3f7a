// Eight-entry asynchronous FIFO from the pixel clock to the core clock, with Gray pointers.
module pixel_fifo (
  input  logic       write_clk,      // cam_pclk
  input  logic       write_rst_n,    // pix_rst_n
  input  logic       write,
  input  logic [9:0] write_data,
  output logic       full,

  input  logic       read_clk,       // core_clk
  input  logic       read_rst_n,     // core_rst_n_major
  input  logic       read_clear,     // camera_reset_core
  input  logic       read,
  output logic [9:0] read_data,
  output logic       empty
);

  logic [9:0] entry_q [8];
  logic [9:0] staged_q;
  logic [7:0] slot_write_q;
  logic [3:0] write_binary_q;
  logic [3:0] write_gray_q;
  logic [3:0] read_binary_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_gray_sync;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_late_q;
  logic [3:0] write_gray_seen_q;

  logic [3:0] reserved_gray;
  logic push;
  logic pop;
  logic [3:0] read_binary_next;

  // WRITE SIDE
  // A push reserves its slot at one edge, and the word is stored at the next edge, the one that
  // moves the published pointer. The slot enables come straight from registers that a reset can
  // only clear, so a camera reset at any phase never writes a slot that holds an unread word.
  assign reserved_gray = write_binary_q ^ (write_binary_q >> 1);
  assign full = (reserved_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign push = write & ~full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
      slot_write_q <= '0;
    end else begin
      write_binary_q <= write_binary_q + 4'(push);
      write_gray_q <= reserved_gray;
      slot_write_q <= push ? (8'd1 << write_binary_q[2:0]) : 8'd0;
    end
  end

  // The words have no reset, so that no reset changes a word that the core side may be reading
  always_ff @(posedge write_clk) begin
    if (push) begin
      staged_q <= write_data;
    end
    for (int index = 0; index < 8; index++) begin
      if (slot_write_q[index]) begin
        entry_q[index] <= staged_q;
      end
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray_q),
    .q    (read_gray_sync)
  );

  // WRITE POINTER INTO THE CORE
  // A camera reset clears the write pointer at once, which can show in the core as a false pointer.
  // Two stages more than the camera reset's own synchronizer make read_clear rise no later than
  // such a pointer, as long as the raw reset reaches its synchronizer less than two core periods
  // after the pointer changes.
  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray_q),
    .q    (write_gray_sync)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_late_q <= '0;
      write_gray_seen_q <= '0;
    end else begin
      write_gray_late_q <= write_gray_sync;
      write_gray_seen_q <= write_gray_late_q;
    end
  end

  // READ SIDE
  // A word is read straight across the crossing. It is stored at the pixel clock edge that moves
  // the published pointer, which then needs four core clock edges to arrive, so the word is stable
  // whenever empty is low.
  assign empty = read_clear | (read_gray_q == write_gray_seen_q);
  assign pop = read & ~empty;
  assign read_binary_next = read_binary_q + 4'(pop);
  assign read_data = entry_q[read_binary_q[2:0]];

  // The camera reset clears the read pointer here, while the write side is held in its own reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
