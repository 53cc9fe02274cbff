// Radix-4 Booth serial multiplier, signed by unsigned, least significant digit first.
module serial_multiplier #(
  parameter int WIDTH              = 42,
  parameter int MULTIPLICAND_WIDTH = 32,
  parameter int OPERAND_WIDTH      = 18
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 load,          // take operand and seed, apply the first digit
  input  logic                                 step,          // apply the next digit
  input  logic                                 finish,        // add the two addends, no shift
  input  logic signed [WIDTH-1:0]              seed,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,  // held by the user while stepping
  input  logic [OPERAND_WIDTH-1:0]             operand,       // unsigned, two top bits zero
  input  logic signed [WIDTH-1:0]              addend_a,
  input  logic signed [WIDTH-1:0]              addend_b,
  output logic signed [WIDTH-1:0]              accumulator,
  output logic [OPERAND_WIDTH-1:0]             low,           // product bits shifted out
  output logic signed [WIDTH-1:0]              sum
);

  logic             previous;
  logic [2:0]       digit_bits;
  logic             negative;
  logic             double;
  logic             zero;
  logic [WIDTH-1:0] term;
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] other;
  logic             carry;
  logic             carry_unused;

  // BOOTH DIGIT
  assign digit_bits = load ? {operand[1:0], 1'b0} : {low[1:0], previous};
  assign negative = digit_bits[2] && !(digit_bits[1] && digit_bits[0]);
  assign double = (digit_bits == 3'b011) || (digit_bits == 3'b100);
  assign zero = (digit_bits == 3'b000) || (digit_bits == 3'b111);

  assign term = zero ? '0 : (double ? WIDTH'(multiplicand) <<< 1 : WIDTH'(multiplicand));

  // ADDER
  // A negated term is the complement plus one. The one enters through an
  // extra low bit, which keeps a single carry chain.
  assign base = finish ? addend_a : (load ? seed : accumulator);
  assign other = finish ? addend_b : (negative ? ~term : term);
  assign carry = negative && !finish;
  assign {sum, carry_unused} = {base, 1'b1} + {other, carry};

  // Each digit step shifts the sum right by two, and the two bits that leave
  // are final product bits. They enter the operand register from the top as
  // the operand's digits leave it at the bottom.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      low <= '0;
      previous <= 1'b0;
    end else if (load) begin
      accumulator <= sum >>> 2;
      low <= {sum[1:0], operand[OPERAND_WIDTH-1:2]};
      previous <= operand[1];
    end else if (step) begin
      accumulator <= sum >>> 2;
      low <= {sum[1:0], low[OPERAND_WIDTH-1:2]};
      previous <= low[1];
    end else if (finish) begin
      accumulator <= sum;
    end
  end

endmodule
