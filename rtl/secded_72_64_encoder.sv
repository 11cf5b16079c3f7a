// Check bits of the (72,64) SEC-DED code of one weight half-word.
module secded_72_64_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check    // [6:0] Hamming, [7] overall parity
);

  // Data bit d sits at Hamming position d+3 and above, skipping the powers of two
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

  logic [6:0] hamming;

  always_comb begin
    hamming = 7'd0;
    for (int index = 0; index < 64; index++) begin
      hamming = hamming ^ ({7{data[index]}} & code_position(index));
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
