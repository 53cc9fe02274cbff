// Decoder of the (64,57) Hsiao code for segment record words.
module secded64_decode
  import hsiao_columns_pkg::*;
(
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [56:0] stored_data;
  logic [6:0]  stored_check;
  logic [6:0]  syndrome;
  logic [56:0] flip;

  assign stored_data = word[56:0];
  assign stored_check = word[63:57] ^ RECORD_INVERT;

  // SYNDROME
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      syndrome[i] = stored_check[i] ^ (^(stored_data & RECORD_MASK[i]));
    end
  end

  // CORRECTION
  always_comb begin
    for (int j = 0; j < 57; j++) begin
      flip[j] = syndrome == {RECORD_MASK[6][j], RECORD_MASK[5][j], RECORD_MASK[4][j], RECORD_MASK[3][j],
                             RECORD_MASK[2][j], RECORD_MASK[1][j], RECORD_MASK[0][j]};
    end
  end

  assign data = stored_data ^ flip;

  // Every odd-weight syndrome is a data or check column, so parity alone
  // separates single errors from double errors.
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 7'd0) && !(^syndrome);

endmodule
