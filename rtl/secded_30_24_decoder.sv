// SEC-DED (30,24) decoder that corrects one error and detects two.
module secded_30_24_decoder (
  input  logic [29:0] codeword,
  output logic [23:0] data,
  output logic        single_error,   // one bit corrected
  output logic        double_error    // uncorrectable, data passed as read
);

  localparam logic [4:0] POSITION [24] = '{
    5'd3, 5'd5, 5'd6, 5'd7, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd17,
    5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27, 5'd28, 5'd29
  };

  logic [4:0] syndrome;
  logic parity_error;
  logic odd_error;

  // SYNDROME
  always_comb begin
    syndrome = codeword[28:24];
    for (int index = 0; index < 24; index++) begin
      syndrome = syndrome ^ (POSITION[index] & {5{codeword[index]}});
    end
  end

  assign parity_error = ^codeword;

  // CLASSIFY
  // An odd error count whose syndrome points past position 29 cannot be a single error
  assign odd_error = parity_error & (syndrome <= 5'd29);
  assign single_error = odd_error;
  assign double_error = (~parity_error & (syndrome != 5'd0)) | (parity_error & ~odd_error);

  // CORRECT
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      data[index] = codeword[index] ^ (odd_error & (syndrome == POSITION[index]));
    end
  end

endmodule
