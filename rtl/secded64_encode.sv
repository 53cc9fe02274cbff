// Encoder of the (64,57) Hsiao code for segment record words.
module secded64_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // Data columns are the 7-bit check sets of weight 3, then 5, then 7, each
  // in colexicographic order, which is ascending order of the column read as
  // a binary number. Mask i marks the data bits whose column holds check bit
  // i. Bits 0 to 31 match Implementing CANopen in hardware, Figure 5.
  localparam logic [56:0] CHECK_MASK_0 = 57'h12d_def8_44b1_2cb7;
  localparam logic [56:0] CHECK_MASK_1 = 57'h156_ef78_8952_555b;
  localparam logic [56:0] CHECK_MASK_2 = 57'h19b_77b9_1264_9a6d;
  localparam logic [56:0] CHECK_MASK_3 = 57'h1e3_bbda_2388_e38e;
  localparam logic [56:0] CHECK_MASK_4 = 57'h1fc_3dec_3c0f_03f0;
  localparam logic [56:0] CHECK_MASK_5 = 57'h1ff_c1f7_c00f_fc00;
  localparam logic [56:0] CHECK_MASK_6 = 57'h1ff_fe07_fff0_0000;

  // Check bits 0 and 1 are stored inverted so that all-zero and all-one
  // words decode as double errors.
  localparam logic [6:0] CHECK_INVERT = 7'b000_0011;

  logic [6:0] check;

  assign check[0] = ^(data & CHECK_MASK_0);
  assign check[1] = ^(data & CHECK_MASK_1);
  assign check[2] = ^(data & CHECK_MASK_2);
  assign check[3] = ^(data & CHECK_MASK_3);
  assign check[4] = ^(data & CHECK_MASK_4);
  assign check[5] = ^(data & CHECK_MASK_5);
  assign check[6] = ^(data & CHECK_MASK_6);

  assign word = {check ^ CHECK_INVERT, data};

endmodule
