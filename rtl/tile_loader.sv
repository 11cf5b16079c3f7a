// Reads captured lines and builds each set's four load words, one partition column at a time.
module tile_loader
  import conv_pkg::*;
(
  input  logic                   clk,
  input  logic [2:0]             set_rst_n,

  // REQUESTS, ONE PER SET
  input  config_t [2:0]          configuration,
  input  logic [2:0]             request_valid,
  input  logic [2:0]             request_buffer,
  input  logic [2:0][1:0]        request_part,
  input  logic [2:0][8:0]        request_column,

  // LINE BUFFERS
  input  logic [1:0][10:0]       buffer_length,
  output logic                   read,
  output logic                   read_buffer,
  output logic [8:0]             read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            read_word,          // two cycles after read, bits 31:30 unused
  // verilator lint_on UNUSEDSIGNAL

  // LOAD WORDS, ONE PER SET
  output logic [2:0][WGT_W-1:0]  load_word,
  output logic                   lb_corrected,
  output logic                   lb_double
);

  // Pixel x of the line lies in word x / 3, byte x mod 3, returned as {word, byte}
  // A pixel inside the line lies below 1536, so its word fits in 9 bits
  function automatic logic [10:0] divide_by_three(input logic [10:0] value);
    logic [2:0] partial;
    logic [1:0] remainder;
    logic [8:0] quotient;
    remainder = 2'd0;
    for (int index = 10; index >= 0; index--) begin
      partial = {remainder, value[index]};
      if (index < 9) begin
        quotient[index] = partial >= 3'd3;
      end
      remainder = (partial >= 3'd3) ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {quotient, remainder};
  endfunction

  logic [2:0]       read_set;
  logic [2:0]       buffer_set;
  logic [2:0][8:0]  address_set;
  logic [2:0]       corrected_set;
  logic [2:0]       double_set;

  for (genvar set = 0; set < 3; set++) begin : g_set
    // CAMERA COLUMN
    logic [9:0]  part_offset;
    logic [12:0] position;
    logic        valid1_q;
    logic        buffer1_q;
    logic [1:0]  part1_q;
    logic [12:0] position1_q;

    always_comb begin
      case (request_part[set])
        2'd0: part_offset = 10'd0;
        2'd1: part_offset = {1'b0, configuration[set].tile_width};
        2'd2: part_offset = {configuration[set].tile_width, 1'b0};
        default: part_offset = {1'b0, configuration[set].tile_width} + {configuration[set].tile_width, 1'b0};
      endcase
    end

    assign position = {2'd0, configuration[set].x0} + {3'd0, part_offset} + {4'd0, request_column[set]}
                      - {11'd0, configuration[set].halo};

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        valid1_q <= 1'b0;
        buffer1_q <= 1'b0;
        part1_q <= 2'd0;
        position1_q <= '0;
      end else begin
        valid1_q <= request_valid[set];
        buffer1_q <= request_buffer[set];
        part1_q <= request_part[set];
        position1_q <= position;
      end
    end

    // WORD AND BYTE
    // Columns before 0 or past the line's end load as activation 0 and are not read
    logic        in_line;
    logic [10:0] split;
    logic        valid2_q;
    logic        buffer2_q;
    logic [1:0]  part2_q;
    logic        in_line2_q;
    logic [8:0]  address2_q;
    logic [1:0]  byte2_q;

    assign in_line = !position1_q[12] && (position1_q[11:0] < {1'b0, buffer_length[buffer1_q]});
    assign split = divide_by_three(position1_q[10:0]);

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        valid2_q <= 1'b0;
        buffer2_q <= 1'b0;
        part2_q <= 2'd0;
        in_line2_q <= 1'b0;
        address2_q <= '0;
        byte2_q <= 2'd0;
      end else begin
        valid2_q <= valid1_q;
        buffer2_q <= buffer1_q;
        part2_q <= part1_q;
        in_line2_q <= in_line;
        address2_q <= split[10:2];
        byte2_q <= split[1:0];
      end
    end

    assign read_set[set] = valid2_q && in_line2_q;
    assign buffer_set[set] = buffer2_q;
    assign address_set[set] = address2_q;

    // READ IN FLIGHT
    logic       valid3_q;
    logic [1:0] part3_q;
    logic       in_line3_q;
    logic [1:0] byte3_q;
    logic       valid4_q;
    logic [1:0] part4_q;
    logic       in_line4_q;
    logic [1:0] byte4_q;

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        valid3_q <= 1'b0;
        part3_q <= 2'd0;
        in_line3_q <= 1'b0;
        byte3_q <= 2'd0;
        valid4_q <= 1'b0;
        part4_q <= 2'd0;
        in_line4_q <= 1'b0;
        byte4_q <= 2'd0;
      end else begin
        valid3_q <= valid2_q;
        part3_q <= part2_q;
        in_line3_q <= in_line2_q;
        byte3_q <= byte2_q;
        valid4_q <= valid3_q;
        part4_q <= part3_q;
        in_line4_q <= in_line3_q;
        byte4_q <= byte3_q;
      end
    end

    // DECODE AND PICK
    logic [23:0] pixels;
    logic        single;
    logic        double;
    logic [7:0]  pixel;
    logic [7:0]  activation;
    logic [3:0][7:0] activation_q;
    logic        corrected_q;
    logic        double_q;

    secded_30_24_decoder u_decoder (
      .codeword    (read_word[29:0]),
      .data        (pixels),
      .single_error(single),
      .double_error(double)
    );

    always_comb begin
      case (byte4_q)
        2'd0: pixel = pixels[7:0];
        2'd1: pixel = pixels[15:8];
        default: pixel = pixels[23:16];
      endcase
    end

    // A pixel loads with bit 7 inverted, the pixel minus 128
    assign activation = in_line4_q ? (pixel ^ 8'h80) : 8'd0;

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        activation_q <= '0;
        corrected_q <= 1'b0;
        double_q <= 1'b0;
      end else begin
        if (valid4_q) begin
          activation_q[part4_q] <= activation;
        end
        corrected_q <= valid4_q && in_line4_q && single;
        double_q <= valid4_q && in_line4_q && double;
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_word
      assign load_word[set][32*part +: 32] = {24'd0, activation_q[part]};
    end

    assign corrected_set[set] = corrected_q;
    assign double_set[set] = double_q;
  end

  // READ PORT
  // The line buffer read is single, so it takes the vote of the three sets
  majority_voter #(
    .WIDTH(11)
  ) u_read_voter (
    .in_a ({read_set[0], buffer_set[0], address_set[0]}),
    .in_b ({read_set[1], buffer_set[1], address_set[1]}),
    .in_c ({read_set[2], buffer_set[2], address_set[2]}),
    .voted({read, read_buffer, read_address})
  );

  // EVENTS
  assign lb_corrected = (corrected_set[0] & corrected_set[1]) | (corrected_set[0] & corrected_set[2])
                        | (corrected_set[1] & corrected_set[2]);
  assign lb_double = (double_set[0] & double_set[1]) | (double_set[0] & double_set[2])
                     | (double_set[1] & double_set[2]);

endmodule
