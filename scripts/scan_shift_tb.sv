`timescale 1ns/10ps

module scan_shift_tb;

  parameter int LATENCY0 = 0;
  parameter int LATENCY1 = 0;
  parameter int LATENCY2 = 0;
  parameter int LATENCY3 = 0;
  parameter int BITS = 256;
  parameter int SEARCH = 16;            // offsets tried when the pattern is not at its latency

  localparam real PERIOD = 40.0;        // scan clock, 25 MHz

  function automatic int longest(int first, int second, int third, int fourth);
    int result;
    result = first;
    if (second > result) result = second;
    if (third > result) result = third;
    if (fourth > result) result = fourth;
    return result;
  endfunction

  localparam int LONGEST = longest(LATENCY0, LATENCY1, LATENCY2, LATENCY3);
  localparam int CYCLES = LONGEST + BITS + SEARCH;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'b0000;
  logic [3:0] sent [0:CYCLES-1];
  logic [3:0] seen [0:CYCLES-1];
  logic [15:0] lfsr [0:3];
  int         latency [0:3];
  int         mission_changes [0:3];

  wire        head0_gate;
  wire        head1_gate;
  wire        head0_busy;
  wire        head1_busy;
  wire        irq;
  wire        spi_miso;
  wire  [5:0] head0_fine;
  wire  [5:0] head1_fine;
  wire  [3:0] scan_out = {head1_fine[1], head1_fine[0], head0_fine[1], head0_fine[0]};

  always #(PERIOD / 2) clk = ~clk;

  // CHIP
  aubisque dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .head0_start (1'b0),
    .head0_abort (1'b0),
    .head1_start (1'b0),
    .head1_abort (1'b0),
    .spi_cs_n    (1'b1),
    .spi_sclk    (1'b0),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .seg_clk     (1'b0),
    .seg_valid   (1'b0),
    .seg_data    (16'h0000),
    .head0_fb_x  (scan_in[0]),
    .head0_fb_y  (scan_in[1]),
    .head0_gate  (head0_gate),
    .head0_fine  (head0_fine),
    .head0_busy  (head0_busy),
    .head1_fb_x  (scan_in[2]),
    .head1_fb_y  (scan_in[3]),
    .head1_gate  (head1_gate),
    .head1_fine  (head1_fine),
    .head1_busy  (head1_busy)
  );

  // NEXT SCAN INPUTS
  task automatic next_inputs();
    @(posedge clk);
    #(PERIOD / 4);
    for (int chain = 0; chain < 4; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
    end
  endtask

  // SHIFT
  // Inputs change a quarter period after the rising edge and outputs are strobed just before the
  // next one, as a tester does, so a chain of N rising-edge flops shows its first bit after N cycles.
  initial begin
    latency[0] = LATENCY0;
    latency[1] = LATENCY1;
    latency[2] = LATENCY2;
    latency[3] = LATENCY3;
    lfsr[0] = 16'hace1;
    lfsr[1] = 16'h5a3c;
    lfsr[2] = 16'h0f71;
    lfsr[3] = 16'hc3a5;

    repeat (2) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      next_inputs();
      sent[cycle] = scan_in;
      #(PERIOD * 0.65);
      seen[cycle] = scan_out;
    end

    // COMPARISON
    for (int chain = 0; chain < 4; chain++) begin
      int mismatches;
      int found;
      mismatches = 0;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if (seen[latency[chain] + bit_index][chain] !== sent[bit_index][chain]) begin
          mismatches++;
        end
      end
      found = -1;
      for (int offset = latency[chain] - SEARCH; offset <= latency[chain] + SEARCH && found < 0; offset++) begin
        int errors;
        errors = 0;
        if (offset >= 0) begin
          for (int bit_index = 0; bit_index < BITS; bit_index++) begin
            if (seen[offset + bit_index][chain] !== sent[bit_index][chain]) begin
              errors++;
            end
          end
          if (errors == 0) begin
            found = offset;
          end
        end
      end
      $display("SHIFT chain %0d latency %0d bits %0d mismatches %0d found %0d", chain, latency[chain], BITS, mismatches, found);
    end

    // MISSION MODE
    // With test_mode low, scan_en high must shift nothing, so the scan-out pins keep the fine code's
    // reset value while the scan inputs toggle.
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(PERIOD / 4) scan_en = 1'b1;
    for (int chain = 0; chain < 4; chain++)
      mission_changes[chain] = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      next_inputs();
      #(PERIOD * 0.65);
      for (int chain = 0; chain < 4; chain++)
        if (scan_out[chain] !== 1'b0)
          mission_changes[chain]++;
    end
    for (int chain = 0; chain < 4; chain++)
      $display("MISSION chain %0d cycles %0d changes %0d", chain, CYCLES, mission_changes[chain]);

    $display("SHIFT done");
    $finish;
  end

endmodule
