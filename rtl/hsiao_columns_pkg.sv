// Column tables of the record and log SEC-DED codes.
package hsiao_columns_pkg;

  // Data columns are the check sets of weight 3, then 5, then 7, each in
  // colexicographic order, which is ascending order of the column read as a
  // binary number. Mask i marks the data bits whose column holds check bit
  // i. Bits 0 to 31 of the record code match Implementing CANopen in
  // hardware, Figure 5.
  localparam logic [6:0][56:0] RECORD_MASK = {
    57'h1ff_fe07_fff0_0000,
    57'h1ff_c1f7_c00f_fc00,
    57'h1fc_3dec_3c0f_03f0,
    57'h1e3_bbda_2388_e38e,
    57'h19b_77b9_1264_9a6d,
    57'h156_ef78_8952_555b,
    57'h12d_def8_44b1_2cb7
  };

  localparam logic [5:0][25:0] LOG_MASK = {
    26'h3ef_fc00,
    26'h3df_03f0,
    26'h3b8_e38e,
    26'h374_9a6d,
    26'h2f2_555b,
    26'h1f1_2cb7
  };

  // Check bits 0 and 1 are stored inverted so that all-zero and all-one
  // words decode as double errors.
  localparam logic [6:0] RECORD_INVERT = 7'b000_0011;
  localparam logic [5:0] LOG_INVERT = 6'b00_0011;

endpackage
