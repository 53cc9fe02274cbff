// Encoder of the (64,57) Hsiao code for segment record words.
module secded64_encode
  import hsiao_columns_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] word
);

  logic [6:0] check;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & RECORD_MASK[i]);
    end
  end

  assign word = {check ^ RECORD_INVERT, data};

endmodule
