// Normalizing radix-16 divider with a 16-bit quotient mantissa and saturation.
module divider (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [49:0]       dividend,             // unsigned
  input  logic [49:0]       divisor,              // unsigned
  input  logic signed [7:0] exponent_limit,
  output logic [39:0]       dividend_normalized,  // from start + 1
  output logic [22:0]       divisor_mantissa,     // from start + 1
  output logic [5:0]        divisor_length,       // from start + 1
  output logic              quotient_high,        // from start + 2
  output logic signed [7:0] exponent,             // from start + 2
  output logic [15:0]       quotient,             // from start + 6
  output logic              saturated             // from start + 6
);

  // LEADING ZEROS AND NORMALIZATION
  // The shift is the leading-zero count itself, so no subtraction sits
  // between the count and the shifter. The count is a tree over a 64-bit
  // word with a one placed after the operand, so a zero operand counts 50
  // and shifts out to zeros.
  function automatic logic [5:0] leading_zeros(input logic [49:0] value);
    logic [63:0]      zero;
    logic [63:0][5:0] count;
    for (int i = 0; i < 64; i++) begin
      zero[i]  = ~(i < 50 ? value[49 - i] : (i == 50));
      count[i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        count[i] = zero[2 * i] ? (count[2 * i + 1] | 6'(1 << (level - 1))) : count[2 * i];
        zero[i]  = zero[2 * i] & zero[2 * i + 1];
      end
    end
    return count[0];
  endfunction

  logic [5:0]  dividend_zeros;
  logic [5:0]  divisor_zeros;
  logic [39:0] dividend_shifted;
  logic [22:0] divisor_shifted;

  assign dividend_zeros   = leading_zeros(dividend);
  assign divisor_zeros    = leading_zeros(divisor);
  assign dividend_shifted = 40'((dividend << dividend_zeros) >> 10);
  assign divisor_shifted  = 23'((divisor << divisor_zeros) >> 27);

  logic [5:0]        dividend_length;
  logic signed [7:0] limit;
  logic [4:0]        stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend_normalized <= '0;
      divisor_mantissa    <= '0;
      dividend_length     <= '0;
      divisor_length      <= '0;
      limit               <= '0;
    end else if (start) begin
      dividend_normalized <= dividend_shifted;
      divisor_mantissa    <= divisor_shifted;
      dividend_length     <= 6'd50 - dividend_zeros;
      divisor_length      <= 6'd50 - divisor_zeros;
      limit               <= exponent_limit;
    end
  end

  // INTEGER DIGIT AND DIVISOR MULTIPLES
  // The first cycle after normalization takes the integer digit and forms
  // the odd multiples of the divisor mantissa for the radix-16 digits.
  logic [15:0] numerator;
  logic [15:0] denominator;
  logic        integer_digit;
  logic [19:0] denominator_wide;

  assign numerator        = dividend_normalized[39:24];
  assign denominator      = divisor_mantissa[22:7];
  assign integer_digit    = (numerator >= denominator);
  assign denominator_wide = 20'(denominator);

  logic [15:0]       remainder;
  logic [7:1][19:0]  odd_multiple;     // 3, 5, ... 15 times the divisor
  logic [15:1][19:0] multiple;

  always_comb begin
    multiple[1] = denominator_wide;
    for (int m = 1; m <= 7; m++) begin
      multiple[2 * m + 1] = odd_multiple[m];
    end
    for (int m = 2; m <= 14; m += 2) begin
      multiple[m] = multiple[m / 2] << 1;
    end
  end

  // RADIX-16 DIGIT
  // All fifteen multiples are compared at once, so a digit takes one
  // subtraction and one selection. The remainder stays below the divisor.
  // Each multiple is subtracted once and the borrow of that subtraction says
  // whether it fits, so the fifteen subtractions run side by side. The
  // remainder is picked by an AND-OR of the one-hot digit, not by a
  // multiplexer, so synthesis cannot fold the subtractions into one
  // subtractor behind the selection (that made the compares and a subtraction
  // one chain, the longest path of the chip).
  logic [19:0]       remainder_shifted;
  logic [15:0][20:0] difference;       // bit 20 is the borrow
  logic [15:0]       fits;
  logic [15:0]       take;
  logic [3:0]        digit;
  logic [15:0]       remainder_next;

  assign remainder_shifted = {remainder, 4'd0};

  always_comb begin
    difference[0] = {1'b0, remainder_shifted};
    fits[0]       = 1'b1;
    for (int m = 1; m < 16; m++) begin
      difference[m] = {1'b0, remainder_shifted} - {1'b0, multiple[m]};
      fits[m]       = ~difference[m][20];
    end
    for (int m = 0; m < 16; m++) begin
      take[m] = fits[m] & ((m == 15) | ~fits[(m + 1) % 16]);
    end
    digit          = '0;
    remainder_next = '0;
    for (int m = 0; m < 16; m++) begin
      digit          = digit | (4'(m) & {4{take[m]}});
      remainder_next = remainder_next | (difference[m][15:0] & {16{take[m]}});
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage         <= '0;
      remainder     <= '0;
      odd_multiple  <= '0;
      quotient_high <= 1'b0;
      exponent      <= '0;
      quotient      <= '0;
      saturated     <= 1'b0;
    end else begin
      stage <= {stage[3:0], start};
      if (stage[0]) begin
        remainder       <= integer_digit ? numerator - denominator : numerator;
        odd_multiple[1] <= (denominator_wide << 1) + denominator_wide;
        odd_multiple[2] <= (denominator_wide << 2) + denominator_wide;
        odd_multiple[3] <= (denominator_wide << 3) - denominator_wide;
        odd_multiple[4] <= (denominator_wide << 3) + denominator_wide;
        odd_multiple[5] <= (denominator_wide << 3) + (denominator_wide << 1) + denominator_wide;
        odd_multiple[6] <= (denominator_wide << 3) + (denominator_wide << 2) + denominator_wide;
        odd_multiple[7] <= (denominator_wide << 4) - denominator_wide;
        quotient_high   <= integer_digit;
        exponent        <= 8'(signed'({2'b00, dividend_length}) - signed'({2'b00, divisor_length}))
                           + 8'(integer_digit);
      end
      if (stage[1] || stage[2] || stage[3]) begin
        remainder <= remainder_next;
        quotient  <= {quotient[11:0], digit};
      end
      if (stage[4]) begin
        quotient  <= quotient_high ? {1'b1, quotient[11:0], digit[3:1]} : {quotient[11:0], digit};
        saturated <= (divisor_length == 6'd0) | (exponent > limit);
      end
    end
  end

endmodule
