// Two-stage 24 by 16 multiplier with a signed or unsigned 16-bit operand.
module mul_24x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] a,           // signed
  input  logic [15:0] b,
  input  logic        b_unsigned,
  output logic [39:0] product      // signed, two cycles after the operands
);

  localparam int WIDTH = 40;
  localparam int ROWS  = 10;

  // BOOTH RECODING
  // Each row carries its multiple as 25 bits with the sign bit inverted, and
  // the sign extensions are folded into one constant, -(2^24 + 2^26 + ... + 2^40)
  // modulo 2^40, which goes into the row of negation bits.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 40'hAA_AB00_0000;

  logic [17:0]                b_extended;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           negate_bits;

  assign b_extended = {{2{b[15] & ~b_unsigned}}, b};

  always_comb begin
    negate_bits = '0;
    for (int i = 0; i < 9; i++) begin
      logic        low;
      logic        middle;
      logic        high;
      logic        one;
      logic        two;
      logic [24:0] magnitude;

      low    = (i == 0) ? 1'b0 : b_extended[2 * i - 1];
      middle = b_extended[2 * i];
      high   = b_extended[2 * i + 1];
      one    = middle ^ low;
      two    = (high & ~middle & ~low) | (~high & middle & low);

      magnitude = '0;
      if (one) begin
        magnitude = {a[23], a};
      end
      if (two) begin
        magnitude = {a, 1'b0};
      end
      if (high) begin
        magnitude = ~magnitude;
      end
      rows[i] = WIDTH'({~magnitude[24], magnitude[23:0]}) << (2 * i);
      negate_bits[2 * i] = high;
    end
    rows[9] = negate_bits | SIGN_CONSTANT;
  end

  // CARRY-SAVE TREE
  // Ten rows reduce to two in five levels of full adders: 10, 7, 5, 4, 3, 2.
  // The first two levels come before the register and the last three after
  // it, beside the final adder, so the Booth selects and their fanout get most
  // of the first cycle.
  logic [6:0][WIDTH-1:0] level1;
  logic [4:0][WIDTH-1:0] level2;
  logic [4:0][WIDTH-1:0] partial;
  logic [3:0][WIDTH-1:0] level3;
  logic [2:0][WIDTH-1:0] level4;
  logic [1:0][WIDTH-1:0] level5;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2 * i]     = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      level1[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2])
                           | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
    end
    level1[6] = rows[9];

    for (int i = 0; i < 2; i++) begin
      level2[2 * i]     = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
      level2[2 * i + 1] = ((level1[3 * i] & level1[3 * i + 1]) | (level1[3 * i] & level1[3 * i + 2])
                           | (level1[3 * i + 1] & level1[3 * i + 2])) << 1;
    end
    level2[4] = level1[6];
  end

  // PARTIAL SUM REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= level2;
    end
  end

  always_comb begin
    level3[0] = partial[0] ^ partial[1] ^ partial[2];
    level3[1] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    level3[2] = partial[3];
    level3[3] = partial[4];

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  end

  // FINAL ADDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= level5[0] + level5[1];
    end
  end

endmodule
