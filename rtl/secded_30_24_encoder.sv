// SEC-DED (30,24) encoder for the three pixels of a line buffer word.
module secded_30_24_encoder (
  input  logic [23:0] data,
  output logic [29:0] codeword      // data in 23:0, checks in 28:24, overall parity in 29
);

  // Hamming positions of the data bits, skipping the powers of two
  localparam logic [4:0] POSITION [24] = '{
    5'd3, 5'd5, 5'd6, 5'd7, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd17,
    5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27, 5'd28, 5'd29
  };

  logic [4:0] check;

  always_comb begin
    check = '0;
    for (int index = 0; index < 24; index++) begin
      check = check ^ (POSITION[index] & {5{data[index]}});
    end
  end

  assign codeword = {^{check, data}, check, data};

endmodule
