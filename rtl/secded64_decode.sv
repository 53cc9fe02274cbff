// Decoder of the (64,57) Hsiao code for segment record words.
module secded64_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same column table as secded64_encode: weight 3, 5, 7 check sets, each in
  // colexicographic order. The column of data bit j is bit j of masks 6 to 0.
  localparam logic [56:0] CHECK_MASK_0 = 57'h12d_def8_44b1_2cb7;
  localparam logic [56:0] CHECK_MASK_1 = 57'h156_ef78_8952_555b;
  localparam logic [56:0] CHECK_MASK_2 = 57'h19b_77b9_1264_9a6d;
  localparam logic [56:0] CHECK_MASK_3 = 57'h1e3_bbda_2388_e38e;
  localparam logic [56:0] CHECK_MASK_4 = 57'h1fc_3dec_3c0f_03f0;
  localparam logic [56:0] CHECK_MASK_5 = 57'h1ff_c1f7_c00f_fc00;
  localparam logic [56:0] CHECK_MASK_6 = 57'h1ff_fe07_fff0_0000;
  localparam logic [6:0]  CHECK_INVERT = 7'b000_0011;

  logic [56:0] stored_data;
  logic [6:0]  stored_check;
  logic [6:0]  syndrome;
  logic [56:0] flip;

  assign stored_data = word[56:0];
  assign stored_check = word[63:57] ^ CHECK_INVERT;

  // SYNDROME
  assign syndrome[0] = stored_check[0] ^ (^(stored_data & CHECK_MASK_0));
  assign syndrome[1] = stored_check[1] ^ (^(stored_data & CHECK_MASK_1));
  assign syndrome[2] = stored_check[2] ^ (^(stored_data & CHECK_MASK_2));
  assign syndrome[3] = stored_check[3] ^ (^(stored_data & CHECK_MASK_3));
  assign syndrome[4] = stored_check[4] ^ (^(stored_data & CHECK_MASK_4));
  assign syndrome[5] = stored_check[5] ^ (^(stored_data & CHECK_MASK_5));
  assign syndrome[6] = stored_check[6] ^ (^(stored_data & CHECK_MASK_6));

  // CORRECTION
  always_comb begin
    for (int j = 0; j < 57; j++) begin
      flip[j] = syndrome == {CHECK_MASK_6[j], CHECK_MASK_5[j], CHECK_MASK_4[j], CHECK_MASK_3[j],
                             CHECK_MASK_2[j], CHECK_MASK_1[j], CHECK_MASK_0[j]};
    end
  end

  assign data = stored_data ^ flip;

  // Every odd-weight syndrome is a data or check column, so parity alone
  // separates single errors from double errors.
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 7'd0) && !(^syndrome);

endmodule
