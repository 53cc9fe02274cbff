// Encoder of the (32,26) Hsiao code for pulse log words.
module secded32_encode
  import hsiao_columns_pkg::*;
(
  input  logic [25:0] data,
  output logic [31:0] word
);

  logic [5:0] check;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & LOG_MASK[i]);
    end
  end

  assign word = {check ^ LOG_INVERT, data};

endmodule
