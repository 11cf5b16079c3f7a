// Two line buffer macros with the (30,24) code on the write path and one read register.
module line_buffers (
  input  logic        clk,
  input  logic        rst_n,            // core_rst_n_major

  input  logic        write,
  input  logic        write_buffer,
  input  logic [8:0]  write_address,
  input  logic [23:0] write_data,

  input  logic        read,
  input  logic        read_buffer,
  input  logic [8:0]  read_address,
  output logic [31:0] read_word,        // two cycles after read

  input  logic        inject_arm,       // INJ_STORE arm, either target
  input  logic        inject_select,    // the arm is for the line buffers
  input  logic [6:0]  inject_bit_a,
  input  logic [6:0]  inject_bit_b,
  input  logic        inject_double
);

  logic inject_armed_q;
  logic [6:0] inject_bit_a_q;
  logic [6:0] inject_bit_b_q;
  logic inject_double_q;
  logic [2:0] read_pending_q;
  logic [2:0] read_buffer_q;
  logic read_pending;
  logic read_buffer_voted;

  logic [29:0] codeword;
  logic [29:0] flip;
  logic [31:0] stored_word;
  logic [1:0] write_enable;
  logic [1:0] read_enable;
  logic [8:0] address [2];
  logic [31:0] read_data [2];

  // INJECTION
  // A second arm replaces the first, also when it names the weight store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
      inject_bit_a_q <= '0;
      inject_bit_b_q <= '0;
      inject_double_q <= 1'b0;
    end else begin
      if (inject_arm) begin
        inject_armed_q <= inject_select;
        inject_bit_a_q <= inject_bit_a;
        inject_bit_b_q <= inject_bit_b;
        inject_double_q <= inject_double;
      end else if (write) begin
        inject_armed_q <= 1'b0;
      end
    end
  end

  always_comb begin
    flip = '0;
    for (int index = 0; index < 30; index++) begin
      flip[index] = inject_armed_q
                  & ((inject_bit_a_q == 7'(index)) | (inject_double_q & (inject_bit_b_q == 7'(index))));
    end
  end

  // ENCODE
  secded_30_24_encoder u_encoder (
    .data    (write_data),
    .codeword(codeword)
  );

  assign stored_word = {2'b00, codeword ^ flip};

  // MACROS
  // The writer owns a buffer until it is full and the loader reads it only while it is full, so
  // one macro never sees both requests. Should it happen, the write wins.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      write_enable[buffer] = write & (write_buffer == 1'(buffer));
      read_enable[buffer] = read & (read_buffer == 1'(buffer)) & ~write_enable[buffer];
      address[buffer] = write_enable[buffer] ? write_address : read_address;
    end
  end

  sram_512x32 u_line_buffer0 (
    .clk         (clk),
    .write_enable(write_enable[0]),
    .read_enable (read_enable[0]),
    .address     (address[0]),
    .write_data  (stored_word),
    .read_data   (read_data[0])
  );

  sram_512x32 u_line_buffer1 (
    .clk         (clk),
    .write_enable(write_enable[1]),
    .read_enable (read_enable[1]),
    .address     (address[1]),
    .write_data  (stored_word),
    .read_data   (read_data[1])
  );

  // READ REGISTER
  // The enable and buffer select of the read register are held three times and voted, since one
  // upset there would hand the same stale word to all three sets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= '0;
      read_buffer_q <= '0;
    end else begin
      read_pending_q <= {3{read}};
      read_buffer_q <= {3{read_buffer}};
    end
  end

  assign read_pending = (read_pending_q[0] & read_pending_q[1]) | (read_pending_q[0] & read_pending_q[2]) | (read_pending_q[1] & read_pending_q[2]);
  assign read_buffer_voted = (read_buffer_q[0] & read_buffer_q[1]) | (read_buffer_q[0] & read_buffer_q[2]) | (read_buffer_q[1] & read_buffer_q[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (read_pending) begin
      read_word <= read_data[read_buffer_voted];
    end
  end

  // CHECKS
  no_shared_macro: assert property (@(posedge clk) !(write && read && (write_buffer == read_buffer)));

endmodule
