// Eight-entry asynchronous FIFO from the pixel clock to the core clock, with Gray pointers.
module pixel_fifo (
  input  logic       write_clk,      // cam_pclk
  input  logic       write_rst_n,    // pix_rst_n
  input  logic       write,
  input  logic [9:0] write_data,
  output logic       full,

  input  logic       read_clk,       // core_clk
  input  logic       read_rst_n,     // fifo_core_rst_n
  input  logic       read,
  output logic [9:0] read_data,
  output logic       empty
);

  logic [9:0] entry_q [8];
  logic [3:0] write_binary_q;
  logic [3:0] write_gray_q;
  logic [3:0] read_binary_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_gray_sync;
  logic [3:0] write_gray_sync;

  logic push;
  logic pop;
  logic [3:0] write_binary_next;
  logic [3:0] read_binary_next;

  // WRITE SIDE
  assign full = (write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign push = write & ~full;
  assign write_binary_next = write_binary_q + 4'(push);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int index = 0; index < 8; index++) begin
        entry_q[index] <= '0;
      end
    end else if (push) begin
      entry_q[write_binary_q[2:0]] <= write_data;
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray_q),
    .q    (read_gray_sync)
  );

  // READ SIDE
  // The entry is read straight across the crossing. It is written at the pixel clock edge that
  // advances the write pointer, which then needs two core clock edges to arrive, so the entry is
  // stable whenever empty is low.
  assign empty = (read_gray_q == write_gray_sync);
  assign pop = read & ~empty;
  assign read_binary_next = read_binary_q + 4'(pop);
  assign read_data = entry_q[read_binary_q[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray_q),
    .q    (write_gray_sync)
  );

endmodule
