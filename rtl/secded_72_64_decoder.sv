// Corrects one and detects two bit errors in a (72,64) SEC-DED word.
module secded_72_64_decoder (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        single_error,   // one error, corrected
  output logic        double_error    // two errors, data left as read
);

  function automatic logic [6:0] code_position(input int index);
    if (index < 1) begin
      return 7'(index + 3);
    end else if (index < 4) begin
      return 7'(index + 4);
    end else if (index < 11) begin
      return 7'(index + 5);
    end else if (index < 26) begin
      return 7'(index + 6);
    end else if (index < 57) begin
      return 7'(index + 7);
    end else begin
      return 7'(index + 8);
    end
  endfunction

  logic [6:0] syndrome;
  logic       parity_error;
  logic       position_valid;
  logic [63:0] flip;

  // SYNDROME
  always_comb begin
    syndrome = check[6:0];
    for (int index = 0; index < 64; index++) begin
      syndrome = syndrome ^ ({7{data[index]}} & code_position(index));
    end
  end

  assign parity_error = ^{data, check};

  // Positions above 71 do not exist, so such a syndrome with odd parity is a multiple error
  assign position_valid = syndrome <= 7'd71;

  // CORRECTION
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      flip[index] = parity_error && (syndrome == code_position(index));
    end
  end

  assign corrected_data = data ^ flip;
  assign single_error = parity_error && position_valid;
  assign double_error = (!parity_error && (syndrome != 7'd0)) || (parity_error && !position_valid);

endmodule
