// Free-running cycle counter, with the time that TIME reads and the logs record.
module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [25:0] load_value,
  output logic [25:0] now,
  output logic [25:0] host_time
);

  // A TIME write loads only the host's count, so stored pulse times and frame stamps never see a jump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 26'd0;
      host_time <= 26'd0;
    end else begin
      now <= now + 26'd1;
      host_time <= load ? load_value : host_time + 26'd1;
    end
  end

endmodule
