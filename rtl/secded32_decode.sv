// Decoder of the (32,26) Hsiao code for pulse log words.
module secded32_decode (
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same column table as secded32_encode: weight 3 and 5 check sets, each in
  // colexicographic order. The column of data bit j is bit j of masks 5 to 0.
  localparam logic [25:0] CHECK_MASK_0 = 26'h1f1_2cb7;
  localparam logic [25:0] CHECK_MASK_1 = 26'h2f2_555b;
  localparam logic [25:0] CHECK_MASK_2 = 26'h374_9a6d;
  localparam logic [25:0] CHECK_MASK_3 = 26'h3b8_e38e;
  localparam logic [25:0] CHECK_MASK_4 = 26'h3df_03f0;
  localparam logic [25:0] CHECK_MASK_5 = 26'h3ef_fc00;
  localparam logic [5:0]  CHECK_INVERT = 6'b00_0011;

  logic [25:0] stored_data;
  logic [5:0]  stored_check;
  logic [5:0]  syndrome;
  logic [25:0] flip;

  assign stored_data = word[25:0];
  assign stored_check = word[31:26] ^ CHECK_INVERT;

  // SYNDROME
  assign syndrome[0] = stored_check[0] ^ (^(stored_data & CHECK_MASK_0));
  assign syndrome[1] = stored_check[1] ^ (^(stored_data & CHECK_MASK_1));
  assign syndrome[2] = stored_check[2] ^ (^(stored_data & CHECK_MASK_2));
  assign syndrome[3] = stored_check[3] ^ (^(stored_data & CHECK_MASK_3));
  assign syndrome[4] = stored_check[4] ^ (^(stored_data & CHECK_MASK_4));
  assign syndrome[5] = stored_check[5] ^ (^(stored_data & CHECK_MASK_5));

  // CORRECTION
  always_comb begin
    for (int j = 0; j < 26; j++) begin
      flip[j] = syndrome == {CHECK_MASK_5[j], CHECK_MASK_4[j], CHECK_MASK_3[j],
                             CHECK_MASK_2[j], CHECK_MASK_1[j], CHECK_MASK_0[j]};
    end
  end

  assign data = stored_data ^ flip;

  // Every odd-weight syndrome is a data or check column, so parity alone
  // separates single errors from double errors.
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 6'd0) && !(^syndrome);

endmodule
