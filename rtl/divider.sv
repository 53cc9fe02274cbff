// Normalizing radix-4 divider with a 16-bit quotient mantissa and saturation.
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
  output logic [15:0]       quotient,             // from start + 5
  output logic              saturated             // from start + 5
);

  // LENGTH AND NORMALIZATION
  logic [5:0]  dividend_length_next;
  logic [5:0]  divisor_length_next;
  logic [39:0] dividend_shifted;
  logic [22:0] divisor_shifted;

  always_comb begin
    dividend_length_next = '0;
    divisor_length_next  = '0;
    for (int i = 0; i < 50; i++) begin
      if (dividend[i]) begin
        dividend_length_next = 6'(i + 1);
      end
      if (divisor[i]) begin
        divisor_length_next = 6'(i + 1);
      end
    end
  end

  assign dividend_shifted = 40'((dividend << (6'd50 - dividend_length_next)) >> 10);
  assign divisor_shifted  = 23'((divisor << (6'd50 - divisor_length_next)) >> 27);

  logic [5:0]  dividend_length;
  logic        divisor_zero;
  logic signed [7:0] limit;
  logic [3:0]  stage;
  logic [15:0] denominator_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend_normalized <= '0;
      denominator_start   <= '0;
      divisor_mantissa    <= '0;
      dividend_length     <= '0;
      divisor_length      <= '0;
      divisor_zero        <= 1'b0;
      limit               <= '0;
    end else if (start) begin
      dividend_normalized <= dividend_shifted;
      denominator_start   <= divisor_shifted[22:7];
      divisor_mantissa    <= divisor_shifted;
      dividend_length     <= dividend_length_next;
      divisor_length      <= divisor_length_next;
      divisor_zero        <= (divisor_length_next == 6'd0);
      limit               <= exponent_limit;
    end
  end

  // DIGIT RECURRENCE
  // Each cycle takes two radix-4 digits. The first cycle also takes the
  // integer digit, so the quotient has 17 bits before its final alignment.
  logic [15:0] numerator;
  logic [15:0] denominator;
  logic [17:0] divisor_1;
  logic [17:0] divisor_2;
  logic [17:0] divisor_3;
  logic [17:0] remainder;
  logic [12:0] quotient_bits;
  logic [17:0] remainder_start;
  logic        integer_digit;
  logic [17:0] multiple_1;
  logic [17:0] multiple_2;
  logic [17:0] multiple_3;
  logic [17:0] remainder_in;
  logic [17:0] remainder_mid;
  logic [17:0] remainder_out;
  logic [1:0]  digit_first;
  logic [1:0]  digit_second;

  assign numerator   = dividend_normalized[39:24];
  assign denominator = denominator_start;

  assign integer_digit   = (numerator >= denominator);
  assign remainder_start = integer_digit ? 18'(numerator - denominator) : 18'(numerator);

  assign multiple_1 = stage[0] ? 18'(denominator) : divisor_1;
  assign multiple_2 = stage[0] ? {1'b0, denominator, 1'b0} : divisor_2;
  assign multiple_3 = stage[0] ? 18'({1'b0, denominator, 1'b0} + 18'(denominator)) : divisor_3;
  assign remainder_in = stage[0] ? remainder_start : remainder;

  function automatic logic [19:0] radix4_step(input logic [17:0] partial, input logic [17:0] d1,
                                               input logic [17:0] d2, input logic [17:0] d3);
    logic [19:0] shifted;
    logic [1:0]  digit;
    logic [17:0] rest;
    shifted = {partial, 2'b00};
    if (shifted >= {2'b00, d3}) begin
      digit = 2'd3;
      rest  = 18'(shifted - {2'b00, d3});
    end else if (shifted >= {2'b00, d2}) begin
      digit = 2'd2;
      rest  = 18'(shifted - {2'b00, d2});
    end else if (shifted >= {2'b00, d1}) begin
      digit = 2'd1;
      rest  = 18'(shifted - {2'b00, d1});
    end else begin
      digit = 2'd0;
      rest  = shifted[17:0];
    end
    return {digit, rest};
  endfunction

  always_comb begin
    logic [19:0] step_first;
    logic [19:0] step_second;
    step_first    = radix4_step(remainder_in, multiple_1, multiple_2, multiple_3);
    digit_first   = step_first[19:18];
    remainder_mid = step_first[17:0];
    step_second   = radix4_step(remainder_mid, multiple_1, multiple_2, multiple_3);
    digit_second  = step_second[19:18];
    remainder_out = step_second[17:0];
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage         <= '0;
      remainder     <= '0;
      quotient_bits <= '0;
      divisor_1     <= '0;
      divisor_2     <= '0;
      divisor_3     <= '0;
      quotient_high <= 1'b0;
      exponent      <= '0;
      quotient      <= '0;
      saturated     <= 1'b0;
    end else begin
      stage     <= {stage[2:0], start};
      remainder <= remainder_out;
      if (stage[0]) begin
        divisor_1     <= multiple_1;
        divisor_2     <= multiple_2;
        divisor_3     <= multiple_3;
        quotient_bits <= {8'd0, integer_digit, digit_first, digit_second};
        quotient_high <= integer_digit;
        exponent      <= 8'(signed'({2'b00, dividend_length}) - signed'({2'b00, divisor_length}))
                         + 8'(integer_digit);
      end else begin
        quotient_bits <= {quotient_bits[8:0], digit_first, digit_second};
      end
      if (stage[3]) begin
        quotient  <= quotient_high ? {quotient_bits[12:0], digit_first, digit_second[1]}
                                   : {quotient_bits[11:0], digit_first, digit_second};
        saturated <= divisor_zero | (exponent > limit);
      end
    end
  end

endmodule
