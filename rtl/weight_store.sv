// Weight memory with (72,64) SEC-DED, one read register and three correcting decoders.
module weight_store
  import conv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,               // majority core reset
  input  logic [2:0]        set_rst_n,
  input  logic              scan_en,

  // HOST WRITE PORT
  input  logic              write,
  input  logic [8:0]        write_address,
  input  logic [WGT_W-1:0]  write_data,

  // INJECTION
  input  logic              inject_arm,          // INJ_STORE arm, either target
  input  logic              inject_select,       // the arm is for the weight store
  input  logic [6:0]        inject_bit_a,
  input  logic [6:0]        inject_bit_b,
  input  logic              inject_double,

  // SEQUENCER READ PORT
  input  logic              read,                // voted
  input  logic [8:0]        read_address,        // voted
  input  logic [2:0]        read_pending,        // per set, cycle after the read

  // CORRECTED WORDS, ONE PER SET
  output logic [2:0][WGT_W-1:0] word,
  output logic [1:0]        corrected,           // per half, one pulse per read
  output logic              double_error
);

  logic [63:0] data_low;
  logic [63:0] data_high;
  logic [7:0]  check_low;
  logic [7:0]  check_high;
  logic [71:0] flip;
  logic [71:0] code_low;
  logic [63:0] dout_low;
  logic [63:0] dout_high;
  logic [15:0] dout_check;
  logic [143:0] read_q;
  logic        read_load;
  logic        access_read;
  logic [8:0]  address;

  logic        armed_q;
  logic [6:0]  bit_a_q;
  logic [6:0]  bit_b_q;
  logic        double_inject_q;

  // ENCODE
  secded_72_64_encoder u_encoder_low (
    .data (write_data[63:0]),
    .check(check_low)
  );

  secded_72_64_encoder u_encoder_high (
    .data (write_data[127:64]),
    .check(check_high)
  );

  // INJECTION
  always_comb begin
    flip = 72'd0;
    if (armed_q) begin
      for (int index = 0; index < 72; index++) begin
        if ((bit_a_q == 7'(index)) || (double_inject_q && (bit_b_q == 7'(index)))) begin
          flip[index] = 1'b1;
        end
      end
    end
  end

  assign code_low = {check_low, write_data[63:0]} ^ flip;
  assign data_low = code_low[63:0];
  assign data_high = write_data[127:64];

  // A second arm before the write replaces the first, also when it names the line buffers.
  // The arm reaches the macros' data pins, so the core reset clears it at a clock edge, from the
  // synchronized reset; the bit numbers are read only while it is set and have no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (inject_arm) begin
      armed_q <= inject_select;
    end else if (write) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      bit_a_q <= inject_bit_a;
      bit_b_q <= inject_bit_b;
      double_inject_q <= inject_double;
    end
  end

  // MACROS
  // The host writes only while the sequencers are idle, so a read never meets a write
  assign access_read = read && !write;
  assign address = write ? write_address : read_address;

  sram_512x64 u_data_low (
    .clk         (clk),
    .write_enable(write),
    .read_enable (access_read),
    .address     (address),
    .write_data  (data_low),
    .read_data   (dout_low)
  );

  sram_512x64 u_data_high (
    .clk         (clk),
    .write_enable(write),
    .read_enable (access_read),
    .address     (address),
    .write_data  (data_high),
    .read_data   (dout_high)
  );

  sram_512x16 u_check (
    .clk         (clk),
    .write_enable(write),
    .read_enable (access_read),
    .address     (address),
    .write_data  ({check_high, code_low[71:64]}),
    .read_data   (dout_check)
  );

  // READ REGISTER
  // Its load enable is the vote of the three sets, so one upset cannot leave a stale but valid word
  logic read_clk;

  assign read_load = (read_pending[0] & read_pending[1]) | (read_pending[0] & read_pending[2])
                     | (read_pending[1] & read_pending[2]);

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_load),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 144'd0;
    end else begin
      read_q <= {dout_check, dout_high, dout_low};
    end
  end

  // DECODE, ONE PER SET
  logic [2:0][1:0] single_set;
  logic [2:0][1:0] double_set;

  for (genvar set = 0; set < 3; set++) begin : g_set
    logic [63:0] corrected_low;
    logic [63:0] corrected_high;
    logic [1:0]  single;
    logic [1:0]  double;
    logic        fresh_q;
    logic        word_clk;
    logic [WGT_W-1:0] word_q;
    logic [1:0]  single_q;
    logic [1:0]  double_q;

    secded_72_64_decoder u_decoder_low (
      .data          (read_q[63:0]),
      .check         (read_q[135:128]),
      .corrected_data(corrected_low),
      .single_error  (single[0]),
      .double_error  (double[0])
    );

    secded_72_64_decoder u_decoder_high (
      .data          (read_q[127:64]),
      .check         (read_q[143:136]),
      .corrected_data(corrected_high),
      .single_error  (single[1]),
      .double_error  (double[1])
    );

    always_ff @(posedge clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        fresh_q <= 1'b0;
        single_q <= 2'd0;
        double_q <= 2'd0;
      end else begin
        fresh_q <= read_pending[set];
        single_q <= single & {2{fresh_q}};
        double_q <= double & {2{fresh_q}};
      end
    end

    clock_gate u_word_gate (
      .clk      (clk),
      .enable   (fresh_q),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge set_rst_n[set]) begin
      if (!set_rst_n[set]) begin
        word_q <= '0;
      end else begin
        word_q <= {corrected_high, corrected_low};
      end
    end

    assign word[set] = word_q;
    assign single_set[set] = single_q;
    assign double_set[set] = double_q;
  end

  // CHECKS
  // The strobes are cleared at the first clock edge of a reset, so the check starts after reset
  no_read_during_write: assert property (@(posedge clk) disable iff (!rst_n) !(write && read));

  // EVENTS
  assign corrected = (single_set[0] & single_set[1]) | (single_set[0] & single_set[2])
                     | (single_set[1] & single_set[2]);
  assign double_error = |((double_set[0] & double_set[1]) | (double_set[0] & double_set[2])
                          | (double_set[1] & double_set[2]));

endmodule
