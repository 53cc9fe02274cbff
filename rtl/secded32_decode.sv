// Decoder of the (32,26) Hsiao code for pulse log words.
module secded32_decode
  import hsiao_columns_pkg::*;
(
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [25:0] stored_data;
  logic [5:0]  stored_check;
  logic [5:0]  syndrome;
  logic [25:0] flip;

  assign stored_data = word[25:0];
  assign stored_check = word[31:26] ^ LOG_INVERT;

  // SYNDROME
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      syndrome[i] = stored_check[i] ^ (^(stored_data & LOG_MASK[i]));
    end
  end

  // CORRECTION
  always_comb begin
    for (int j = 0; j < 26; j++) begin
      flip[j] = syndrome == {LOG_MASK[5][j], LOG_MASK[4][j], LOG_MASK[3][j],
                             LOG_MASK[2][j], LOG_MASK[1][j], LOG_MASK[0][j]};
    end
  end

  assign data = stored_data ^ flip;

  // Every odd-weight syndrome is a data or check column, so parity alone
  // separates single errors from double errors.
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 6'd0) && !(^syndrome);

endmodule
