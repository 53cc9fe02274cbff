// Free-running cycle counter.
module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [25:0] load_value,
  output logic [25:0] now
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 26'd0;
    end else if (load) begin
      now <= load_value;
    end else begin
      now <= now + 26'd1;
    end
  end

endmodule
