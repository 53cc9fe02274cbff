// Encoder of the (32,26) Hsiao code for pulse log words.
module secded32_encode (
  input  logic [25:0] data,
  output logic [31:0] word
);

  // Data columns are the 6-bit check sets of weight 3, then 5, each in
  // colexicographic order, which is ascending order of the column read as a
  // binary number. Mask i marks the data bits whose column holds check bit i.
  localparam logic [25:0] CHECK_MASK_0 = 26'h1f1_2cb7;
  localparam logic [25:0] CHECK_MASK_1 = 26'h2f2_555b;
  localparam logic [25:0] CHECK_MASK_2 = 26'h374_9a6d;
  localparam logic [25:0] CHECK_MASK_3 = 26'h3b8_e38e;
  localparam logic [25:0] CHECK_MASK_4 = 26'h3df_03f0;
  localparam logic [25:0] CHECK_MASK_5 = 26'h3ef_fc00;

  // Check bits 0 and 1 are stored inverted so that all-zero and all-one
  // words decode as double errors.
  localparam logic [5:0] CHECK_INVERT = 6'b00_0011;

  logic [5:0] check;

  assign check[0] = ^(data & CHECK_MASK_0);
  assign check[1] = ^(data & CHECK_MASK_1);
  assign check[2] = ^(data & CHECK_MASK_2);
  assign check[3] = ^(data & CHECK_MASK_3);
  assign check[4] = ^(data & CHECK_MASK_4);
  assign check[5] = ^(data & CHECK_MASK_5);

  assign word = {check ^ CHECK_INVERT, data};

endmodule
