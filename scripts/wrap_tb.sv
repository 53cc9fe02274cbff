// Runs the bench with head 1's free-running count kept equal to the host's time after each TIME
// load, so that the bench's wrap_h1 case (TIME loaded 2500 cycles short of 2^26 before its path
// starts) crosses the count's wrap while head 1 runs. In the chip the count wraps so after 2^26
// cycles (0.57 s) of operation, which is too long to simulate. Prints one WRAP line at the end.
`timescale 1ns/1ps
module wrap_tb;
  aubisque_tb bench ();

  int     deposits = 0;
  int     wraps = 0;
  int     wraps_busy = 0;
  longint wrap_time = 0;
  logic [25:0] last = '0;

  // On the falling edge, after the rising edge's updates: a load moved only the host's time, so the
  // count takes the same value and from then on counts beside it.
  always @(negedge bench.dut.u_core.u_time_base_head1.clk) begin
    if (bench.dut.u_core.u_time_base_head1.now != bench.dut.u_core.u_time_base_head1.host_time) begin
      bench.dut.u_core.u_time_base_head1.now = bench.dut.u_core.u_time_base_head1.host_time;
      deposits++;
    end
    if (last == '1 && bench.dut.u_core.u_time_base_head1.now == '0) begin
      wraps++;
      if (bench.busy[1]) begin
        wraps_busy++;
        wrap_time = longint'($realtime);
      end
    end
    last = bench.dut.u_core.u_time_base_head1.now;
  end

  final $display("WRAP deposits %0d wraps %0d busy %0d at_ns %0d", deposits, wraps, wraps_busy, wrap_time);
endmodule
