`timescale 1ns/10ps

module reset_state_tb;

  parameter int RESET_CYCLES = 16;
  parameter int RUN_CYCLES = 512;

  localparam real CLK_PERIOD = 8.51;
  localparam real SEG_PERIOD = 20.0;
  localparam real WATCH_FROM = 1.0;     // ns after rst_n falls, ahead of any clock edge
  localparam int OUTPUTS = 9;

  logic clk = 1'b0;
  logic seg_clk = 1'b0;
  logic rst_n = 1'b0;

  wire       head0_gate;
  wire       head1_gate;
  wire       head0_busy;
  wire       head1_busy;
  wire       irq;
  wire       spi_miso;
  wire [5:0] head0_fine;
  wire [5:0] head1_fine;
  wire       spi_miso_enable = dut.u_pad_spi_miso.c2p_en;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(SEG_PERIOD / 2) seg_clk = ~seg_clk;

  // CHIP WITH IDLE INPUTS
  aubisque dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .head0_start (1'b0),
    .head0_abort (1'b0),
    .head1_start (1'b0),
    .head1_abort (1'b0),
    .spi_cs_n    (1'b1),
    .spi_sclk    (1'b0),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .seg_clk     (seg_clk),
    .seg_valid   (1'b0),
    .seg_data    (16'h0000),
    .head0_fb_x  (1'b1),
    .head0_fb_y  (1'b1),
    .head0_gate  (head0_gate),
    .head0_fine  (head0_fine),
    .head0_busy  (head0_busy),
    .head1_fb_x  (1'b1),
    .head1_fb_y  (1'b1),
    .head1_gate  (head1_gate),
    .head1_fine  (head1_fine),
    .head1_busy  (head1_busy)
  );

  // WATCHED OUTPUTS
  // Every control output must be known from just after rst_n falls, since the reset is asserted
  // without a clock, and must hold the interface's value after reset. The pin of the tri-state
  // spi_miso pad must float while spi_cs_n is high, so its enable is watched instead.
  string names [OUTPUTS] = '{"head0_gate", "head1_gate", "head0_busy", "head1_busy", "irq",
                             "spi_miso_enable", "head0_fine", "head1_fine", "spi_miso"};
  logic [5:0] values [OUTPUTS];
  logic [5:0] expected [OUTPUTS] = '{6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'bzzzzzz};
  real unknown_at [OUTPUTS];
  logic watching = 1'b0;

  always_comb begin
    values[0] = {5'd0, head0_gate};
    values[1] = {5'd0, head1_gate};
    values[2] = {5'd0, head0_busy};
    values[3] = {5'd0, head1_busy};
    values[4] = {5'd0, irq};
    values[5] = {5'd0, spi_miso_enable};
    values[6] = head0_fine;
    values[7] = head1_fine;
    values[8] = {6{spi_miso}};
  end

  always @(watching or head0_gate or head1_gate or head0_busy or head1_busy or irq or spi_miso_enable
           or head0_fine or head1_fine or spi_miso) begin
    #0;
    if (watching) begin
      for (int index = 0; index < OUTPUTS - 1; index++) begin
        if ($isunknown(values[index]) && unknown_at[index] < 0) begin
          unknown_at[index] = $realtime;
        end
      end
      if (spi_miso !== 1'bz && unknown_at[OUTPUTS - 1] < 0) begin
        unknown_at[OUTPUTS - 1] = $realtime;
      end
    end
  end

  // RESET
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_at[index] = -1.0;
    end
    #(WATCH_FROM) watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET %s unknown_at %0.2f final %b expected %b", names[index], unknown_at[index],
               values[index], expected[index]);
    end
    $display("RESET done");
    $finish;
  end

endmodule
