`timescale 1ns/1ps

module aubisque_tb;

  // REGISTER MAP
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CAPABILITY  = 7'h01;
  localparam logic [6:0] REG_CONTROL     = 7'h02;
  localparam logic [6:0] REG_STATUS      = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS  = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE  = 7'h05;
  localparam logic [6:0] REG_RESET_DROPS = 7'h06;
  localparam logic [6:0] REG_TIME        = 7'h07;
  localparam logic [6:0] REG_ECC_TEST    = 7'h08;
  localparam logic [6:0] HEAD_CONTROL    = 7'h00;
  localparam logic [6:0] HEAD_STATUS     = 7'h01;
  localparam logic [6:0] PITCH           = 7'h02;
  localparam logic [6:0] SPACING         = 7'h03;
  localparam logic [6:0] GATE_WIDTH      = 7'h04;
  localparam logic [6:0] GAIN_P          = 7'h05;
  localparam logic [6:0] GAIN_V          = 7'h06;
  localparam logic [6:0] GAIN_A          = 7'h07;
  localparam logic [6:0] RING            = 7'h08;
  localparam logic [6:0] ERRORS          = 7'h09;
  localparam logic [6:0] PULSES          = 7'h0A;
  localparam logic [6:0] LATE            = 7'h0B;
  localparam logic [6:0] LOG_COUNT       = 7'h0C;
  localparam logic [6:0] LOG_DATA        = 7'h0D;
  localparam logic [6:0] LOG_LEVEL       = 7'h0E;
  localparam logic [6:0] LOG_FLAGS       = 7'h0F;

  // CASE FILE LAYOUT
  localparam int CASE_WORDS  = 16384;
  localparam int HEADER      = 64;
  localparam int H_RECORDS   = 2;
  localparam int H_FRAMES    = 3;
  localparam int H_PULSES    = 4;
  localparam int H_PITCH     = 5;
  localparam int H_SPACING   = 6;
  localparam int H_GATE      = 7;
  localparam int H_GAIN_P    = 8;
  localparam int H_GAIN_V    = 9;
  localparam int H_GAIN_A    = 10;
  localparam int H_START     = 11;
  localparam int H_END       = 12;
  localparam int H_LATE_MIN  = 13;
  localparam int H_LATE_MAX  = 14;
  localparam int H_HELD_MIN  = 15;
  localparam int H_HELD_MAX  = 16;
  localparam int H_DONE_MIN  = 17;
  localparam int H_DONE_MAX  = 18;
  localparam int H_COUNT_MIN = 19;
  localparam int H_COUNT_MAX = 20;
  localparam int H_BAD_X     = 21;
  localparam int H_BAD_Y     = 22;
  localparam int H_STREAM    = 23;
  localparam int H_RESTART   = 24;
  localparam int H_MULTIPLIERS = 26;
  localparam int H_CORRECTED = 27;
  localparam int H_RELEASE   = 28;
  localparam int H_MARKS     = 32;

  // Pulse and frame flags, as the generator writes them
  localparam int LATE_ALL    = 1;
  localparam int IDEAL_CHECK = 8;
  localparam int TIGHT_CHECK = 16;
  localparam int COARSE_CHECK = 32;
  localparam int PROBE       = 1;

  // Tolerances in 1/64 cycle
  // The model follows the specified arithmetic and schedule phase, and no frame edge comes within 60 ps of a
  // clock edge, so a pulse must match the model exactly.
  localparam int MODEL_TOLERANCE  = 0;
  localparam int BUSY_FALL_LIMIT  = 4;          // cycles after the model's done cycle, as for busy after a start edge
  localparam int IDEAL_TOLERANCE  = 128;
  localparam int COARSE_TOLERANCE = 1024;
  localparam int TIGHT_TOLERANCE  = 32;

  // PINS
  logic        clk = 1'b0;
  logic        seg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  start_pin = 2'b00;
  logic [1:0]  abort_pin = 2'b00;
  logic        spi_cs_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        seg_valid = 1'b0;
  logic [15:0] seg_data = 16'h0000;
  logic [1:0]  fb_x = 2'b11;
  logic [1:0]  fb_y = 2'b11;
  wire  [1:0]  gate;
  wire  [5:0]  fine [2];
  wire  [1:0]  busy;

  pullup (spi_miso);

  aubisque dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .head0_start (start_pin[0]),
    .head0_abort (abort_pin[0]),
    .head1_start (start_pin[1]),
    .head1_abort (abort_pin[1]),
    .spi_cs_n    (spi_cs_n),
    .spi_sclk    (spi_sclk),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .seg_clk     (seg_clk),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .head0_fb_x  (fb_x[0]),
    .head0_fb_y  (fb_y[0]),
    .head0_gate  (gate[0]),
    .head0_fine  (fine[0]),
    .head0_busy  (busy[0]),
    .head1_fb_x  (fb_x[1]),
    .head1_fb_y  (fb_y[1]),
    .head1_gate  (gate[1]),
    .head1_fine  (fine[1]),
    .head1_busy  (busy[1])
  );

  // CLOCKS
  real   period_ns = 8.51;
  string test_name = "workload";
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
  end

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // seg_clk stops low when the bench clears seg_clk_running
  bit seg_clk_running = 1'b1;

  always #10
    if (seg_clk_running || seg_clk)
      seg_clk = ~seg_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // RESULT
  int    misses = 0;
  string first_miss = "";
  bit    finished = 1'b0;

  task automatic miss(input string text);
    misses++;
    if (misses == 1)
      first_miss = text;
    if (misses <= 200)
      $display("MISS %0.1f ns: %s", $realtime, text);
  endtask

  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    if (seen != wanted)
      miss($sformatf("%s: expected 0x%0h, seen 0x%0h", what, wanted, seen));
  endtask

  task automatic expect_range(input string what, input longint seen, input longint low, input longint high);
    if (seen < low || seen > high)
      miss($sformatf("%s: expected %0d to %0d, seen %0d", what, low, high, seen));
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses, first: %s", misses, first_miss);
    $finish;
  endtask

  // WATCHDOG
  real watchdog_ns = 3.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    if (!finished) begin
      miss($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      finish_run();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // LOG CODE
  function automatic logic [5:0] log_check_bits(input logic [25:0] data);
    logic [5:0] check;
    int column;
    column = 0;
    check = 6'd0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int mask = 1; mask < 64; mask++)
        if ($countones(mask) == weight) begin
          if (column < 26 && data[column])
            check ^= mask[5:0];
          column++;
        end
    return check ^ 6'b000011;
  endfunction

  // SPI
  bit spi_lock = 1'b0;
  bit spi_cut_by_reset = 1'b0;

  // Cycle counts at the edges of spi_sclk since spi_cs_n last fell
  longint spi_rise_cycle [48];
  longint spi_fall_cycle [48];
  int     spi_rises = 0;
  int     spi_falls = 0;

  always @(negedge spi_cs_n) begin
    spi_rises = 0;
    spi_falls = 0;
  end

  always @(posedge spi_sclk)
    if (!spi_cs_n && spi_rises < 48) begin
      spi_rise_cycle[spi_rises] = cycle;
      spi_rises++;
    end

  always @(negedge spi_sclk)
    if (!spi_cs_n && spi_falls < 48) begin
      spi_fall_cycle[spi_falls] = cycle;
      spi_falls++;
    end

  // Shifts one frame; clocks below the frame's length cut it, and cs_delay is the wait from the last
  // falling edge of spi_sclk to the rise of spi_cs_n.
  task automatic spi_frame(input logic [47:0] bits, input int clocks, input real cs_delay,
                           output logic [47:0] captured);
    wait (!spi_lock);
    spi_lock = 1'b1;
    if (spi_miso !== 1'b1)
      miss("spi_miso driven while spi_cs_n is high");
    captured = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[47];
    for (int i = 0; i < clocks; i++) begin
      #50;
      spi_sclk = 1'b1;
      captured = {captured[46:0], spi_miso};
      if (cs_delay < 0.0 && i == clocks - 1) begin
        #(-cs_delay);
        spi_cs_n = 1'b1;
      end
      #50;
      spi_sclk = 1'b0;
      if (i < 47)
        spi_mosi = bits[46 - i];
    end
    if (cs_delay >= 0.0)
      #(cs_delay);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
    spi_lock = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] captured;
    spi_frame({1'b0, address, data, 8'h00}, 40, 0.0, captured);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] captured;
    spi_frame({1'b1, address, 8'h00, 32'h00000000}, 48, 0.0, captured);
    if (captured[47:32] != 16'h0000)
      miss($sformatf("read of 0x%02h: spi_miso not zero in the first 16 clocks (0x%04h)", address, captured[47:32]));
    data = captured[31:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                                 input string what);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) != (wanted & mask))
      miss($sformatf("%s (0x%02h): expected 0x%08h under mask 0x%08h, seen 0x%08h", what, address, wanted, mask, data));
  endtask

  function automatic logic [6:0] head_register(input int h, input logic [6:0] offset);
    return (h == 0 ? 7'h20 : 7'h40) + offset;
  endfunction

  // SEGMENT PORT
  bit seg_lock = 1'b0;
  logic [15:0] transfer [12];
  int seg_transfers = 0;
  real seg_first_ns = 0.0;
  real seg_last_ns = 0.0;

  task automatic seg_send(input int words);
    wait (!seg_lock);
    seg_lock = 1'b1;
    @(posedge seg_clk);
    #4;
    for (int i = 0; i < words; i++) begin
      seg_valid = 1'b1;
      seg_data = transfer[i];
      @(posedge seg_clk);
      #4;
    end
    seg_valid = 1'b0;
    seg_data = 16'h0000;
    seg_transfers++;
    seg_last_ns = $realtime;
    seg_lock = 1'b0;
  endtask

  // CASES
  logic [63:0] case_memory [0:2*CASE_WORDS-1];
  string case_name [2];
  int case_generation [2] = '{0, 0};

  function automatic longint header(input int h, input int index);
    return longint'(case_memory[h * CASE_WORDS + index]);
  endfunction

  function automatic int record_base(input int h);
    return h * CASE_WORDS + HEADER;
  endfunction

  function automatic int frame_base(input int h);
    return record_base(h) + 12 * int'(header(h, H_RECORDS));
  endfunction

  function automatic int pulse_base(input int h);
    return frame_base(h) + 2 * int'(header(h, H_FRAMES));
  endfunction

  int case_multipliers = 0;

  task automatic load_case(input int h, input string name);
    for (int i = 0; i < CASE_WORDS; i++)
      case_memory[h * CASE_WORDS + i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_memory, h * CASE_WORDS);
    if (case_memory[h * CASE_WORDS] != 64'h4155425153434531)
      miss($sformatf("case %s could not be read", name));
    if (header(h, H_MULTIPLIERS) != case_multipliers)
      miss($sformatf("case %s is for %0d multipliers, CAPABILITY gives %0d", name, header(h, H_MULTIPLIERS), case_multipliers));
    if (header(h, 1) != h)
      miss($sformatf("case %s is for head %0d, loaded for head %0d", name, header(h, 1), h));
    case_name[h] = name;
  endtask

  // ECC_TEST fields
  localparam logic [31:0] ECC_FIELDS = 32'h80377F3F;
  localparam logic [31:0] ECC_ARMED  = 32'h80000000;
  localparam logic [31:0] ECC_TWO    = 32'h00004000;
  localparam logic [31:0] ECC_LOG    = 32'h00100000;
  localparam logic [31:0] ECC_HEAD1  = 32'h00200000;

  bit ecc_readback = 1'b0;

  // A record line may carry an ECC_TEST request in its upper half, written just before the transfer.
  task automatic send_record(input int h, input int index);
    int base;
    logic [31:0] request;
    base = record_base(h) + 12 * index;
    request = case_memory[base][63:32];
    if (request != 0) begin
      spi_write(REG_ECC_TEST, request);

      // A write elsewhere, whose bit 14 differs from the request's, must leave the request alone
      if (ecc_readback) begin
        spi_write(REG_IRQ_STATUS, ~request & ECC_TWO);
        expect_register(REG_ECC_TEST, ECC_FIELDS, request, $sformatf("ECC_TEST armed for %s record %0d", case_name[h], index));
      end
    end
    for (int i = 0; i < 12; i++)
      transfer[i] = case_memory[base + i][15:0];
    seg_send(12);
    if (request != 0 && ecc_readback)
      expect_register(REG_ECC_TEST, ECC_ARMED, 32'h0, $sformatf("ECC_TEST bit 31 after %s record %0d was written", case_name[h], index));
  endtask

  // HEAD STATE SEEN BY THE BENCH
  longint epoch [2];
  real    epoch_ns [2];
  real    frame_origin_ns [2];
  bit     checking [2] = '{0, 0};
  int     pulses_in_case [2] = '{0, 0};
  int     spacing_set [2] = '{16, 16};
  int     gate_width_set [2] = '{4, 4};
  longint rise_cycle [2][0:4095];
  real    rise_ns [2][0:4095];
  int     rise_fine [2][0:4095];
  longint last_rise [2] = '{-1, -1};
  int     fired_total [2] = '{0, 0};
  int     coded_total [2] = '{0, 0};
  bit     abort_seen [2] = '{0, 0};
  real    busy_rise_ns [2];
  real    busy_fall_ns [2];
  longint busy_fall_cycle [2];
  real    start_edge_ns [2];

  // Log contents as the bench expects them: the gate-rise cycles not yet popped
  longint log_queue [2][0:4095];
  int     log_head [2] = '{0, 0};
  int     log_tail [2] = '{0, 0};
  int     log_lost [2] = '{0, 0};
  longint time_offset = 0;
  bit     time_offset_known = 1'b0;

  // TIME loads made while paths run, each with the cycle count at the 40th rising edge of its frame.
  // A write takes effect within LOAD_WINDOW cycles after that edge and not before it, so the offset of
  // the time base after a load is the written value less a cycle from edge + 1 to edge + LOAD_WINDOW.
  localparam int LOAD_WINDOW = 6;
  int     time_loads = 0;
  longint load_value [8];
  longint load_edge [8];
  longint load_offset [8];
  bit     load_offset_known [8];
  longint load_effect [8];
  longint load_not_before [8];

  // TIME reads to hold against the offsets once the logs have shown them. A read samples TIME within
  // READ_WINDOW cycles after the 8th rising edge of spi_sclk, which ends the command byte, and not
  // before it, so each read keeps the first and last cycle in which its sample may be taken.
  localparam int READ_WINDOW = 6;
  int          time_reads = 0;
  logic [25:0] read_value [16];
  longint      read_first [16];
  longint      read_last [16];

  // Latency probes
  real    probe_stop_ns [2][0:63];
  int     probes_sent [2] = '{0, 0};
  int     latency_max = 0;
  int     latency_steps = 0;
  int     latency_limit = 64;
  bit     probe_mode [2] = '{0, 0};

  function automatic int log_entries(input int h);
    return log_tail[h] - log_head[h];
  endfunction

  task automatic clear_head_view(input int h);
    log_head[h] = 0;
    log_tail[h] = 0;
    log_lost[h] = 0;
    fired_total[h] = 0;
    last_rise[h] = -1;
  endtask

  // PULSE MONITOR
  logic [1:0] gate_before = 2'b00;
  logic [1:0] busy_before = 2'b00;
  logic       test_mode_before = 1'b0;
  logic [5:0] fine_before [2] = '{6'd0, 6'd0};
  int         gate_high [2] = '{0, 0};
  bit         monitor_on = 1'b0;
  bit         fine_may_clear [2] = '{0, 0};     // a reset may clear the fine code without a gate rise

  longint     model_distance [2] = '{0, 0};

  task automatic check_pulse(input int h, input int k);
    int base;
    longint low, high, ideal, fire;
    int flags;
    base = pulse_base(h) + 2 * k;
    low = longint'($signed(case_memory[base][63:32]));
    high = longint'($signed(case_memory[base][31:0]));
    ideal = longint'($signed(case_memory[base + 1][63:32]));
    flags = int'(case_memory[base + 1][7:0]);
    fire = (cycle - epoch[h]) * 64 + fine[h];
    if (fire < low && low - fire > model_distance[h])
      model_distance[h] = low - fire;
    if (fire > high && fire - high > model_distance[h])
      model_distance[h] = fire - high;
    if (fire < low - MODEL_TOLERANCE || fire > high + MODEL_TOLERANCE)
      miss($sformatf("%s pulse %0d: fired at %0.3f cycles, model %0.3f to %0.3f", case_name[h], k,
                     fire / 64.0, low / 64.0, high / 64.0));
    if ((flags & LATE_ALL) != 0 && fine[h] != 0)
      miss($sformatf("%s pulse %0d: late pulse with fine code %0d", case_name[h], k, fine[h]));
    if ((flags & IDEAL_CHECK) != 0 && (fire < ideal - IDEAL_TOLERANCE || fire > ideal + IDEAL_TOLERANCE))
      miss($sformatf("%s pulse %0d: fired at %0.3f cycles, crossing at %0.3f", case_name[h], k,
                     fire / 64.0, ideal / 64.0));
    if ((flags & COARSE_CHECK) != 0 && (fire < ideal - COARSE_TOLERANCE || fire > ideal + COARSE_TOLERANCE))
      miss($sformatf("%s pulse %0d: fired at %0.3f cycles, crossing at %0.3f, more than 16 cycles off",
                     case_name[h], k, fire / 64.0, ideal / 64.0));
    if ((flags & TIGHT_CHECK) != 0 && (fire < low - TIGHT_TOLERANCE || fire > high + TIGHT_TOLERANCE))
      miss($sformatf("%s pulse %0d: fired at %0.3f cycles, model %0.3f, beyond half a cycle", case_name[h], k,
                     fire / 64.0, low / 64.0));
  endtask

  task automatic note_rise(input int h);
    int k;
    if (last_rise[h] >= 0 && cycle - last_rise[h] < spacing_set[h])
      miss($sformatf("head %0d: gate rises %0d cycles apart, SPACING %0d", h, cycle - last_rise[h], spacing_set[h]));
    if (last_rise[h] >= 0 && cycle - last_rise[h] <= (gate_width_set[h] == 0 ? 1 : gate_width_set[h]))
      miss($sformatf("head %0d: gate rises %0d cycles apart, GATE_WIDTH %0d", h, cycle - last_rise[h], gate_width_set[h]));
    last_rise[h] = cycle;
    fired_total[h]++;
    if (fine[h] != 0)
      coded_total[h]++;
    if (log_entries(h) < 512) begin
      log_queue[h][log_tail[h] % 4096] = cycle;
      log_tail[h]++;
    end else
      log_lost[h]++;
    if (!checking[h])
      return;
    k = pulses_in_case[h];
    if (k < 4096) begin
      rise_cycle[h][k] = cycle;
      rise_ns[h][k] = $realtime - period_ns / 2.0;
      rise_fine[h][k] = fine[h];
    end
    if (k >= header(h, H_COUNT_MAX))
      miss($sformatf("%s: pulse %0d beyond the %0d expected", case_name[h], k, header(h, H_COUNT_MAX)));
    else
      check_pulse(h, k);
    if (probe_mode[h]) begin
      if (k >= probes_sent[h])
        miss($sformatf("%s pulse %0d: fired before its probe frame ended", case_name[h], k));
      else begin
        int latency;
        latency = int'($ceil((rise_ns[h][k] - probe_stop_ns[h][k]) / period_ns - 0.001));
        latency_steps++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > latency_limit)
          miss($sformatf("%s step %0d: latency %0d cycles, limit %0d", case_name[h], k, latency, latency_limit));
        $display("latency %s step %0d: %0d cycles", case_name[h], k, latency);
      end
    end
    pulses_in_case[h] = k + 1;
  endtask

  always @(negedge clk) begin
    if (monitor_on) begin
      for (int h = 0; h < 2; h++) begin
        bit rise;
        rise = gate[h] && !gate_before[h];
        if (rise)
          note_rise(h);
        if (fine[h] != fine_before[h] && !rise && !(fine[h] == 0 && (fine_may_clear[h] || !rst_n)) &&
            !test_mode && !test_mode_before)
          miss($sformatf("head %0d: fine code changed from %0d to %0d without a gate rise", h, fine_before[h], fine[h]));
        if (gate[h])
          gate_high[h]++;
        if (!gate[h] && gate_before[h]) begin
          if (!abort_seen[h] && rst_n && gate_high[h] != (gate_width_set[h] == 0 ? 1 : gate_width_set[h]))
            miss($sformatf("head %0d: gate high for %0d cycles, GATE_WIDTH %0d", h, gate_high[h], gate_width_set[h]));
          gate_high[h] = 0;
        end
        if (busy[h] && !busy_before[h])
          busy_rise_ns[h] = $realtime;
        if (!busy[h] && busy_before[h]) begin
          busy_fall_ns[h] = $realtime;
          busy_fall_cycle[h] = cycle;
        end
      end
    end
    gate_before = gate;
    test_mode_before = test_mode;
    busy_before = busy;
    fine_before[0] = fine[0];
    fine_before[1] = fine[1];
  end

  // FEEDBACK FRAMES
  task automatic drive_frames(input int h, input int axis);
    int generation;
    int base;
    int count;
    generation = case_generation[h];
    base = frame_base(h);
    count = int'(header(h, H_FRAMES));
    for (int n = 0; n < count; n++) begin
      logic [63:0] first, second;
      real start_ns, bit_ns, wait_ns;
      first = case_memory[base + 2 * n];
      second = case_memory[base + 2 * n + 1];
      if (int'(first[57:56]) != axis)
        continue;
      start_ns = frame_origin_ns[h] + real'(first[47:0]) / 1000.0;
      bit_ns = real'(second[59:40]) / 1000.0;
      wait_ns = start_ns - $realtime;
      if (wait_ns > 0.0)
        #(wait_ns);
      if (case_generation[h] != generation)
        return;
      for (int j = 0; j < 34; j++) begin
        if (axis == 0)
          fb_x[h] = second[33 - j];
        else
          fb_y[h] = second[33 - j];
        wait_ns = start_ns + (j + 1) * bit_ns - $realtime;
        #(wait_ns);
      end
      if (axis == 0)
        fb_x[h] = 1'b1;
      else
        fb_y[h] = 1'b1;
      if (first[58] && probes_sent[h] < 64) begin
        probe_stop_ns[h][probes_sent[h]] = start_ns + 34.0 * bit_ns;
        probes_sent[h]++;
      end
    end
  endtask

  // HEAD CONTROL
  task automatic soft_reset(input int h);
    fine_may_clear[h] = 1'b1;
    spi_write(REG_CONTROL, h == 0 ? 32'h1 : 32'h2);
    spi_write(REG_CONTROL, 32'h0);
    clear_head_view(h);
    fine_may_clear[h] = 1'b0;
  endtask

  task automatic configure(input int h);
    spacing_set[h] = int'(header(h, H_SPACING));
    gate_width_set[h] = int'(header(h, H_GATE));
    spi_write(head_register(h, PITCH), 32'(header(h, H_PITCH)));
    spi_write(head_register(h, SPACING), 32'(header(h, H_SPACING)));
    spi_write(head_register(h, GATE_WIDTH), 32'(header(h, H_GATE)));
    spi_write(head_register(h, GAIN_P), 32'(header(h, H_GAIN_P)));
    spi_write(head_register(h, GAIN_V), 32'(header(h, H_GAIN_V)));
    spi_write(head_register(h, GAIN_A), 32'(header(h, H_GAIN_A)));
  endtask

  task automatic preload(input int h);
    int last;
    last = int'(header(h, H_STREAM));
    if (last == 0)
      last = int'(header(h, H_RECORDS));
    for (int i = 0; i < last; i++)
      send_record(h, i);
  endtask

  task automatic prepare(input int h, input string name);
    load_case(h, name);
    soft_reset(h);
    configure(h);
    preload(h);
    spi_write(head_register(h, HEAD_CONTROL), 32'h1);
  endtask

  // Starts the case clock at a rising edge of clk, then its frames and, at its start cycle, the path.
  task automatic begin_case(input int h);
    @(posedge clk);
    #0.001;
    epoch[h] = cycle;
    epoch_ns[h] = $realtime - 0.001;
    frame_origin_ns[h] = epoch_ns[h];
    case_generation[h]++;
    pulses_in_case[h] = 0;
    model_distance[h] = 0;
    probes_sent[h] = 0;
    abort_seen[h] = 1'b0;
    checking[h] = 1'b1;
    fork
      drive_frames(h, 0);
      drive_frames(h, 1);
    join_none
  endtask

  task automatic wait_case_cycle(input int h, input longint offset);
    while (cycle < epoch[h] + offset)
      @(negedge clk);
  endtask

  task automatic start_path(input int h);
    wait_case_cycle(h, header(h, H_START));
    start_pin[h] = 1'b1;
    start_edge_ns[h] = $realtime;
    repeat (4) @(posedge clk);
    #1;
    if (!busy[h])
      miss($sformatf("head %0d: busy not high 4 cycles after the start edge", h));
    wait_cycles(16);
    start_pin[h] = 1'b0;
  endtask

  // Waits for busy to fall, then holds the case's pulse count and its order against busy.
  task automatic finish_case(input int h);
    longint limit;
    limit = epoch[h] + header(h, H_END) + 4000;
    while (busy[h] && cycle < limit)
      @(negedge clk);
    if (busy[h])
      miss($sformatf("%s: busy still high at the end of the case", case_name[h]));
    wait_cycles(8);
    checking[h] = 1'b0;
    $display("%s: %0d pulses, farthest %0.3f cycles from the model, busy fell in cycle %0d, model done %0d",
             case_name[h], pulses_in_case[h], model_distance[h] / 64.0, busy_fall_cycle[h] - epoch[h],
             header(h, H_DONE_MAX));
    model_distance[h] = 0;
    expect_range({case_name[h], " pulse count"}, pulses_in_case[h], header(h, H_COUNT_MIN), header(h, H_COUNT_MAX));
    if (pulses_in_case[h] > 0 && busy_fall_cycle[h] < rise_cycle[h][pulses_in_case[h] - 1])
      miss($sformatf("%s: busy fell before the last pulse", case_name[h]));
    if (busy_fall_cycle[h] - epoch[h] <= header(h, H_DONE_MIN) ||
        busy_fall_cycle[h] - epoch[h] > header(h, H_DONE_MAX) + BUSY_FALL_LIMIT)
      miss($sformatf("%s: busy fell in cycle %0d, model done in cycle %0d", case_name[h],
                     busy_fall_cycle[h] - epoch[h], header(h, H_DONE_MAX)));
  endtask

  task automatic check_counters(input int h);
    logic [31:0] data;
    spi_read(head_register(h, PULSES), data);
    expect_equal({case_name[h], " PULSES"}, data, fired_total[h]);
    spi_read(head_register(h, LATE), data);
    expect_range({case_name[h], " LATE late pulses"}, data[15:0], header(h, H_LATE_MIN), header(h, H_LATE_MAX));
    expect_range({case_name[h], " LATE held pulses"}, data[31:16], header(h, H_HELD_MIN), header(h, H_HELD_MAX));
    spi_read(head_register(h, ERRORS), data);
    expect_equal({case_name[h], " ERRORS bad X frames"}, data[7:0], header(h, H_BAD_X));
    expect_equal({case_name[h], " ERRORS bad Y frames"}, data[15:8], header(h, H_BAD_Y));
    expect_equal({case_name[h], " ERRORS corrected words"}, data[23:16], header(h, H_CORRECTED));
    spi_read(head_register(h, LOG_COUNT), data);
    expect_equal({case_name[h], " LOG_COUNT entries"}, data[9:0], log_entries(h));
    expect_equal({case_name[h], " LOG_COUNT lost"}, data[31:20], log_lost[h]);
  endtask

  // LOG TIMES ACROSS TIME LOADS
  function automatic longint time_modulo(input longint value);
    return value & 64'h3FFFFFF;
  endfunction

  // Cycle from edge + 1 to edge + LOAD_WINDOW in which the load would give this offset, or 0 if none
  function automatic longint load_cycle_for(input int load, input longint offset);
    longint delay;
    delay = time_modulo(load_value[load] - load_edge[load] - offset);
    return (delay >= 1 && delay <= LOAD_WINDOW) ? load_edge[load] + delay : 0;
  endfunction

  // Offset in force up to the given load: the first entry seen sets the offset before any load, and
  // an unknown offset of an earlier load is learned if it lies in that load's window.
  function automatic bit offset_before(input int load, input longint offset, input bit learn);
    if (load == 0) begin
      if (!time_offset_known && learn) begin
        time_offset = offset;
        time_offset_known = 1'b1;
      end
      return !time_offset_known || offset == time_offset;
    end
    if (load_offset_known[load - 1])
      return offset == load_offset[load - 1];
    if (load_cycle_for(load - 1, offset) == 0)
      return 1'b0;
    if (learn) begin
      load_offset[load - 1] = offset;
      load_effect[load - 1] = load_cycle_for(load - 1, offset);
      load_offset_known[load - 1] = 1'b1;
    end
    return 1'b1;
  endfunction

  // Offset before the given load, taken at the latest effect where that is not yet known
  function automatic longint offset_in_force(input int load);
    if (load == 0)
      return time_offset;
    if (load_offset_known[load - 1])
      return load_offset[load - 1];
    return time_modulo(load_value[load - 1] - load_edge[load - 1] - LOAD_WINDOW);
  endfunction

  // Time the log must hold for a gate rise in the given cycle. Before a load's effect the offset before
  // it holds; from its effect on, every entry shows the one offset of that load, learned from the first
  // such entry, which must lie in the load's window and agree with the entries already seen in it.
  task automatic logged_time(input longint rise, input logic [25:0] seen, output logic [25:0] wanted,
                             output string note);
    int load;
    longint offset;
    longint effect;
    offset = time_modulo(longint'(seen) - rise);
    note = "";
    load = -1;
    for (int i = 0; i < time_loads; i++)
      if (rise > load_edge[i])
        load = i;

    // Before any load
    if (load < 0) begin
      void'(offset_before(0, offset, 1'b1));
      wanted = 26'(time_modulo(rise + time_offset));
      return;
    end
    note = $sformatf(", rise in cycle %0d, TIME written 0x%07h with its 40th spi_sclk edge in cycle %0d",
                     rise, load_value[load], load_edge[load]);

    // Offset of this load already known
    if (load_offset_known[load]) begin
      if (rise >= load_effect[load]) begin
        wanted = 26'(time_modulo(rise + load_offset[load]));
        return;
      end
      if (offset_before(load, offset, 1'b1))
        wanted = seen;
      else
        wanted = 26'(time_modulo(rise + offset_in_force(load)));
      return;
    end

    // First entry that shows this load
    effect = load_cycle_for(load, offset);
    if (effect != 0 && effect <= rise && effect >= load_not_before[load]) begin
      load_offset[load] = offset;
      load_effect[load] = effect;
      load_offset_known[load] = 1'b1;
      wanted = seen;
      return;
    end

    // An entry inside the window may still show the offset before the load
    if (rise < load_edge[load] + LOAD_WINDOW && offset_before(load, offset, 1'b1)) begin
      if (rise + 1 > load_not_before[load])
        load_not_before[load] = rise + 1;
      wanted = seen;
      return;
    end
    wanted = 26'(time_modulo(load_value[load] - load_edge[load] - LOAD_WINDOW + rise));
    note = {note, $sformatf(", no effect cycle from %0d to %0d gives the time seen", load_not_before[load] > load_edge[load] + 1 ?
                            load_not_before[load] : load_edge[load] + 1, load_edge[load] + LOAD_WINDOW)};
  endtask

  // Pops entries and compares each with the time of its gate rise and its check bits.
  task automatic check_log(input int h, input int count);
    logic [31:0] data;
    logic [25:0] wanted;
    string note;
    for (int i = 0; i < count; i++) begin
      spi_read(head_register(h, LOG_DATA), data);
      if (log_entries(h) == 0) begin
        expect_equal($sformatf("head %0d LOG_DATA when empty", h), data, 0);
        continue;
      end
      logged_time(log_queue[h][log_head[h] % 4096], data[25:0], wanted, note);
      log_head[h]++;
      expect_equal($sformatf("head %0d log entry %0d%s", h, log_head[h] - 1, note), data, {log_check_bits(wanted), wanted});
    end
    spi_read(head_register(h, LOG_FLAGS), data);
    expect_equal($sformatf("head %0d LOG_FLAGS", h), data, 0);
  endtask

  // CHIP RESET
  task automatic reset_chip();
    rst_n = 1'b0;
    monitor_on = 1'b0;
    spi_cs_n = 1'b1;
    seg_valid = 1'b0;
    fb_x = 2'b11;
    fb_y = 2'b11;
    start_pin = 2'b00;
    abort_pin = 2'b00;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(8);
    monitor_on = 1'b1;
    for (int h = 0; h < 2; h++) begin
      clear_head_view(h);
      spacing_set[h] = 16;
      gate_width_set[h] = 4;
    end
    time_offset_known = 1'b0;
    time_loads = 0;
    time_reads = 0;
  endtask

  task automatic check_identity(output int multipliers, output int interval);
    logic [31:0] data;
    spi_read(REG_ID, data);
    expect_equal("ID", data, 32'h41554231);
    spi_read(REG_CAPABILITY, data);
    multipliers = int'(data[3:0]);
    interval = int'(data[15:8]);
    expect_equal("CAPABILITY queue depth", data[23:16], 8);
    expect_range("CAPABILITY multipliers", multipliers, 2, 4);
    case_multipliers = multipliers;
    expect_equal("CAPABILITY solve interval", interval, 26);
    expect_register(REG_ECC_TEST, 32'hFFFFFFFF, 32'h0, "ECC_TEST after rst_n");
    latency_limit = 2 * interval + 16;
  endtask

  // Runs a case on each head and checks their counters and the first entries of their logs.
  task automatic run_pair(input string first, input string second, input int pops);
    prepare(0, first);
    prepare(1, second);
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    for (int h = 0; h < 2; h++) begin
      check_counters(h);
      check_log(h, pops);
    end
  endtask

  // WORKLOAD
  // Peak: both heads late at full rate, records streaming, logs writing
  task automatic stream_peak();
    prepare(0, "workload_peak_h0");
    prepare(1, "workload_peak_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
      begin
        wait_case_cycle(0, header(0, H_START));
        seg_first_ns = $realtime;
        for (int i = int'(header(0, H_STREAM)); i < 64; i++)
          for (int h = 0; h < 2; h++)
            if (i < header(h, H_RECORDS))
              send_record(h, i);
      end
    join
    fork
      finish_case(0);
      finish_case(1);
    join
  endtask

  task automatic run_workload();
    int multipliers, interval;
    real mean [2];
    real solve_cycles;
    real peak_start, peak_end;
    logic [31:0] data;

    reset_chip();
    check_identity(multipliers, interval);
    spi_write(REG_IRQ_ENABLE, 32'h0101);
    stream_peak();
    if (!irq)
      miss("irq low after both paths were done with the done interrupts enabled");
    expect_register(REG_IRQ_STATUS, 32'h0101, 32'h0101, "IRQ_STATUS done bits");
    spi_write(REG_IRQ_STATUS, 32'h0101);
    wait_cycles(4);
    if (irq)
      miss("irq still high after IRQ_STATUS was cleared");

    for (int h = 0; h < 2; h++) begin
      int last;
      last = pulses_in_case[h] - 1;
      if (last < 8 + 64) begin
        miss($sformatf("head %0d: only %0d pulses for the solve rate", h, last + 1));
        mean[h] = 0.0;
      end else
        mean[h] = real'(rise_cycle[h][last] - rise_cycle[h][8]) / real'(last - 8);
      $display("head %0d: %0d pulses, mean %0.3f cycles between gate rises after the first 8", h, last + 1, mean[h]);
      check_counters(h);
      check_log(h, 12);
    end
    solve_cycles = mean[0] > mean[1] ? mean[0] : mean[1];
    peak_start = rise_ns[0][8] > rise_ns[1][8] ? rise_ns[0][8] : rise_ns[1][8];
    if (seg_first_ns > peak_start)
      peak_start = seg_first_ns;
    peak_end = rise_ns[0][pulses_in_case[0] - 1] < rise_ns[1][pulses_in_case[1] - 1] ?
               rise_ns[0][pulses_in_case[0] - 1] : rise_ns[1][pulses_in_case[1] - 1];
    if (seg_last_ns < peak_end)
      peak_end = seg_last_ns;

    // Latency: probes at rest, both heads
    prepare(0, "workload_latency_h0");
    prepare(1, "workload_latency_h1");
    probe_mode[0] = 1'b1;
    probe_mode[1] = 1'b1;
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    probe_mode[0] = 1'b0;
    probe_mode[1] = 1'b0;
    for (int h = 0; h < 2; h++)
      check_counters(h);
    if (latency_steps < 16)
      miss($sformatf("only %0d latency steps measured", latency_steps));

    if (solve_cycles == $floor(solve_cycles))
      $display("FIGURE solve_cycles %0d", int'(solve_cycles));
    else
      $display("FIGURE solve_cycles %0.3f", solve_cycles);
    $display("FIGURE feedback_latency_cycles %0d", latency_max);
    $display("FIGURE multipliers %0d", multipliers);
    $display("FIGURE peak_start_ns %0d", longint'(peak_start));
    $display("FIGURE peak_end_ns %0d", longint'(peak_end));
    if (solve_cycles * multipliers > 72.0)
      miss($sformatf("goal: solve_cycles %0.3f times multipliers %0d above 72", solve_cycles, multipliers));
    if (latency_max > 2.0 * solve_cycles + 16.0)
      miss($sformatf("goal: latency %0d above two solve intervals plus 16", latency_max));
    if (peak_end - peak_start < 10000.0)
      miss($sformatf("peak window only %0.0f ns", peak_end - peak_start));
  endtask

  // SLOW PULSES
  task automatic run_slow_pulses();
    int multipliers, interval;
    reset_chip();
    check_identity(multipliers, interval);
    prepare(0, "slow_pulses_h0");
    prepare(1, "slow_pulses_h1");
    probe_mode[1] = 1'b1;
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    probe_mode[1] = 1'b0;
    for (int h = 0; h < 2; h++) begin
      check_counters(h);
      check_log(h, 8);
    end
    $display("largest latency %0d cycles over %0d steps", latency_max, latency_steps);

    // A crawl over close targets with lower gains on head 0, glitches on the lines of head 1
    run_pair("creep_h0", "glitch_h1", 4);

    // Head 0's lines go idle while its X estimate creeps, so each target keeps the solve of its push
    run_pair("lost_feedback_h0", "timing_h1", 4);
  endtask

  // ARCS
  task automatic run_arcs();
    int multipliers, interval;
    reset_chip();
    check_identity(multipliers, interval);
    prepare(0, "arcs_h0");
    prepare(1, "arcs_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    for (int h = 0; h < 2; h++) begin
      check_counters(h);
      check_log(h, 6);
    end

    // A wide arc entered with a leftover, queues of one and two entries when one fires and one is pushed,
    // and a spot far from its path
    run_pair("wide_arc_h0", "queue_two_h1", 6);
    run_pair("queue_one_h0", "queue_one_h1", 6);
    run_pair("queue_two_h0", "far_h1", 6);
  endtask


  // RESETS
  logic [31:0] reset_drops = 0;

  task automatic expect_drops(input int added, input string what);
    logic [31:0] data;
    reset_drops += added;
    spi_read(REG_RESET_DROPS, data);
    expect_equal({"RESET_DROPS after ", what}, data[15:0], reset_drops);
  endtask

  task automatic write_pointer(input int h, output int pointer);
    logic [31:0] data;
    spi_read(head_register(h, RING), data);
    pointer = int'(data[25:16]);
  endtask

  // Sends record 0 of the head's case again with the given pointer and restart flag.
  task automatic send_copy(input int h, input int pointer, input bit restart);
    for (int i = 0; i < 12; i++)
      transfer[i] = case_memory[record_base(h) + i][15:0];
    transfer[0] = {1'(h), restart, 4'b0000, 10'(pointer)};
    seg_send(12);
  endtask

  task automatic soft_reset_mid_path(input int h);
    logic [31:0] data;
    int pointer;
    int other;
    other = 1 - h;
    wait_case_cycle(h, 9000);
    if (!busy[h])
      miss($sformatf("head %0d not busy before its soft reset", h));
    spi_write(head_register(h, HEAD_CONTROL), 32'h1);
    start_pin[h] = 1'b1;
    checking[h] = 1'b0;
    abort_seen[h] = 1'b1;
    fine_may_clear[h] = 1'b1;
    spi_write(REG_CONTROL, 32'(1 << h));
    clear_head_view(h);
    wait_cycles(4);
    if (busy[h] || gate[h])
      miss($sformatf("head %0d: busy or gate high in soft reset", h));
    if (fine[h] != 6'd0)
      miss($sformatf("head %0d: fine code %0d in soft reset", h, fine[h]));
    expect_register(head_register(h, HEAD_STATUS), 32'h0F1F, 32'h0, $sformatf("head %0d HEAD_STATUS in reset", h));
    expect_register(head_register(h, PULSES), 32'hFFFFFFFF, 32'h0, $sformatf("head %0d PULSES in reset", h));
    expect_register(head_register(h, RING), 32'h03FF03FF, 32'h0, $sformatf("head %0d RING in reset", h));
    expect_register(head_register(h, LOG_COUNT), 32'hFFF103FF, 32'h0, $sformatf("head %0d LOG_COUNT in reset", h));
    spi_write(head_register(h, PITCH), 32'd777);
    expect_register(head_register(h, PITCH), 32'hFFFFF, 32'(header(h, H_PITCH)), $sformatf("head %0d PITCH written in reset", h));
    send_copy(h, 0, 1'b1);
    send_copy(h, 0, 1'b1);
    wait_cycles(40);
    expect_drops(2, $sformatf("two records for head %0d in reset", h));

    // Release, with a record timed to complete just after the write that ends the reset
    fork
      spi_write(REG_CONTROL, 32'h0);
      begin
        #(50.0 + 39.0 * 100.0 - 12.0 * 20.0 + 80.0);
        send_copy(h, 0, 1'b1);
      end
    join
    fine_may_clear[h] = 1'b0;
    spi_write(head_register(h, PITCH), 32'd333);
    expect_register(head_register(h, PITCH), 32'hFFFFF, 32'd333, $sformatf("head %0d PITCH after reset", h));
    write_pointer(h, pointer);
    expect_equal($sformatf("head %0d write pointer after the record at release", h), pointer, 1);
    expect_drops(0, $sformatf("the record at the release of head %0d", h));
    spi_write(head_register(h, HEAD_CONTROL), 32'h1);
    wait_cycles(300);
    if (busy[h])
      miss($sformatf("head %0d started from a start pin held high through its soft reset", h));
    expect_register(head_register(h, HEAD_STATUS), 32'h3, 32'h2, $sformatf("head %0d armed and idle", h));
    start_pin[h] = 1'b0;
    wait_cycles(20);
    start_pin[h] = 1'b1;
    start_edge_ns[h] = $realtime;
    repeat (4) @(posedge clk);
    #1;
    if (!busy[h])
      miss($sformatf("head %0d: no start after the pin went low and high again", h));
    start_pin[h] = 1'b0;
    abort_pin[h] = 1'b1;
    wait_cycles(10);
    abort_pin[h] = 1'b0;
    spi_write(REG_IRQ_STATUS, 32'hFFFF);
    spi_write(head_register(h, PITCH), 32'(header(h, H_PITCH)));
  endtask

  task automatic segment_reset_mid_traffic();
    logic [31:0] data;
    int pointer;
    int first_pointer;
    write_pointer(0, first_pointer);

    // Reset lands while a record is half sent
    fork
      spi_write(REG_CONTROL, 32'h4);
      begin
        #(50.0 + 39.0 * 100.0 - 6.0 * 20.0);
        send_copy(0, first_pointer, 1'b0);
      end
    join
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.seg_reset_active in segment reset");
    spi_read(REG_RESET_DROPS, data);
    if (data[15:0] > reset_drops + 1)
      miss($sformatf("RESET_DROPS rose by %0d for one half-sent record", data[15:0] - reset_drops));
    reset_drops = data[15:0];
    send_copy(0, first_pointer, 1'b0);
    send_copy(0, first_pointer, 1'b0);
    wait_cycles(40);
    expect_drops(2, "two records in segment reset");
    write_pointer(0, pointer);
    expect_equal("head 0 write pointer after records in segment reset", pointer, first_pointer);

    // First transfer at the latest acknowledge time after the release
    fork
      spi_write(REG_CONTROL, 32'h0);
      begin
        #(50.0 + 39.0 * 100.0 + 10.0 * period_ns + 8.0 * 20.0);
        send_copy(0, first_pointer, 1'b0);
      end
    join
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS.seg_reset_active after the release");
    write_pointer(0, pointer);
    expect_equal("head 0 write pointer after the first record past the segment reset", pointer, first_pointer + 1);
    expect_drops(0, "the first record past the segment reset");
  endtask

  task automatic spi_cut_frames();
    logic [47:0] captured;
    logic [31:0] data;
    spi_frame({1'b0, head_register(1, PITCH), 32'd901, 8'h00}, 39, 0.0, captured);
    expect_register(head_register(1, PITCH), 32'hFFFFF, 32'(header(1, H_PITCH)), "PITCH after a write cut at 39 clocks");
    spi_frame({1'b0, head_register(1, PITCH), 32'd902, 8'h00}, 20, 0.0, captured);
    expect_register(head_register(1, PITCH), 32'hFFFFF, 32'(header(1, H_PITCH)), "PITCH after a write cut at 20 clocks");
    spi_frame({1'b0, head_register(1, PITCH), 32'd903, 8'h00}, 40, -10.0, captured);
    expect_register(head_register(1, PITCH), 32'hFFFFF, 32'd903, "PITCH after a write with spi_cs_n rising 10 ns past its 40th edge");
    spi_frame({1'b1, REG_ID, 8'h00, 32'h0}, 12, 0.0, captured);
    expect_register(REG_ID, 32'hFFFFFFFF, 32'h41554231, "ID in the frame after a read cut at 12 clocks");
    spi_write(head_register(1, PITCH), 32'(header(1, H_PITCH)));
  endtask

  task automatic chip_reset_mid_traffic();
    logic [47:0] captured;
    logic [31:0] data;
    int pointer;

    // rst_n falls at clock 2 of a read and rises just after clock 4. Taken as a new command from clock 5,
    // the rest of the frame is a write of all ones to CONTROL, and from clock 6 a write to IRQ_ENABLE.
    fork
      spi_frame({1'b1, REG_ID, 8'b0010_1111, 32'hFFFFFFFF}, 48, 0.0, captured);
      begin
        #(50.0 + 1.5 * 100.0);
        rst_n = 1'b0;
        checking[0] = 1'b0;
        checking[1] = 1'b0;
        abort_seen[0] = 1'b1;
        abort_seen[1] = 1'b1;
        #(1.5 * 100.0 + 2.0);
        rst_n = 1'b1;

        // First transfer at its earliest time after rst_n rises
        repeat (8) @(posedge seg_clk);
        send_copy(1, 3, 1'b1);
      end
      begin
        #(50.0 + 1.5 * 100.0 - 5.0 * 20.0);
        send_copy(1, 5, 1'b1);
      end
    join
    for (int h = 0; h < 2; h++)
      clear_head_view(h);
    time_offset_known = 1'b0;
    reset_drops = 0;
    if (busy != 2'b00 || gate != 2'b00)
      miss("busy or gate high after rst_n");
    if (fine[0] != 6'd0 || fine[1] != 6'd0)
      miss("fine code not 0 after rst_n");
    spi_read(REG_ID, data);
    expect_equal("ID as the first frame after rst_n", data, 32'h41554231);
    expect_register(head_register(0, PITCH), 32'hFFFFF, 32'd1024, "PITCH after rst_n cut a read frame");
    expect_register(REG_CONTROL, 32'h7, 32'h0, "CONTROL after rst_n");
    expect_register(REG_IRQ_ENABLE, 32'hFFFF, 32'h0, "IRQ_ENABLE after rst_n");
    expect_register(REG_RESET_DROPS, 32'hFFFF, 32'h0, "RESET_DROPS after rst_n");
    for (int h = 0; h < 2; h++) begin
      expect_register(head_register(h, SPACING), 32'hFFFF, 32'd16, "SPACING after rst_n");
      expect_register(head_register(h, GATE_WIDTH), 32'hFF, 32'd4, "GATE_WIDTH after rst_n");
      expect_register(head_register(h, GAIN_P), 32'hFFFF, 32'h8000, "GAIN_P after rst_n");
      expect_register(head_register(h, GAIN_V), 32'hFFFF, 32'h37B4, "GAIN_V after rst_n");
      expect_register(head_register(h, GAIN_A), 32'hFFFF, 32'hC15D, "GAIN_A after rst_n");
      expect_register(head_register(h, LOG_LEVEL), 32'h3FF, 32'd256, "LOG_LEVEL after rst_n");
      expect_register(head_register(h, PULSES), 32'hFFFFFFFF, 32'h0, "PULSES after rst_n");
      expect_register(head_register(h, HEAD_STATUS), 32'h0F1F, 32'h0, "HEAD_STATUS after rst_n");
      spacing_set[h] = 16;
      gate_width_set[h] = 4;
    end
    spi_read(head_register(1, RING), data);
    expect_equal("head 1 RING after the first transfer past rst_n", data, {6'd0, 10'd4, 6'd0, 10'd3});
  endtask

  // Bookkeeping of the bench after a chip reset that it did not make through reset_chip
  task automatic forget_heads();
    for (int h = 0; h < 2; h++) begin
      clear_head_view(h);
      checking[h] = 1'b0;
      spacing_set[h] = 16;
      gate_width_set[h] = 4;
    end
    time_offset_known = 1'b0;
    time_loads = 0;
    time_reads = 0;
    reset_drops = 0;
  endtask

  // spi_cs_n is low through rst_n and stays low for a whole write of PITCH, which must be ignored
  task automatic frame_without_cs_high();
    logic [47:0] bits;

    // Stop the frames of the cut paths, so that no later reset cuts one
    case_generation[0]++;
    case_generation[1]++;
    #2500;
    wait (!spi_lock);
    spi_lock = 1'b1;
    spi_cs_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    forget_heads();
    wait_cycles(12);
    bits = {1'b0, head_register(0, PITCH), 32'd777, 8'h00};
    for (int i = 0; i < 48; i++) begin
      spi_mosi = bits[47 - i];
      #50;
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #100;
    spi_cs_n = 1'b1;
    #200;
    spi_lock = 1'b0;
    expect_register(head_register(0, PITCH), 32'hFFFFF, 32'd1024, "PITCH after a write in a frame begun before rst_n rose");
    spi_write(head_register(0, PITCH), 32'd555);
    expect_register(head_register(0, PITCH), 32'hFFFFF, 32'd555, "PITCH written in the next frame");
  endtask

  // rst_n pulses low for 0.6 ns just after a rising edge of seg_clk, placed so that the clk side leaves
  // reset before the next edge of seg_clk. Records already received must not come back after it, and
  // with dropped set, a transfer dropped in a segment-port reset before it must not be counted again.
  real clk_rise_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;

  task automatic short_reset_pulse(input int records, input bit dropped);
    int pointer;
    real gap;
    logic [31:0] data;
    for (int i = 0; i < records; i++)
      send_copy(1, i, i == 0);
    if (dropped) begin
      spi_write(REG_CONTROL, 32'h4);
      send_copy(1, records, 1'b0);
      spi_write(REG_CONTROL, 32'h0);
      do
        spi_read(REG_STATUS, data);
      while (data[0]);
      expect_register(REG_RESET_DROPS, 32'hFFFF, 32'h1, "RESET_DROPS after a transfer in segment reset");
    end
    wait_cycles(60);
    write_pointer(1, pointer);
    expect_equal("head 1 write pointer before a short reset", pointer, records);
    do begin
      @(posedge seg_clk);
      gap = clk_rise_ns + period_ns - $realtime;
    end while (gap < 1.2 || gap > 2.6);
    #0.2;
    rst_n = 1'b0;
    #0.6;
    rst_n = 1'b1;
    forget_heads();

    // First transfer at its earliest time, with the pointer a reset ring expects
    repeat (8) @(posedge seg_clk);
    send_copy(1, 0, 1'b0);
    wait_cycles(40);
    expect_register(head_register(1, RING), 32'h03FF03FF, {6'd0, 10'd1, 6'd0, 10'd0}, "head 1 RING after a short reset and one transfer");
    expect_register(head_register(0, RING), 32'h03FF03FF, 32'h0, "head 0 RING after a short reset");
    for (int h = 0; h < 2; h++)
      expect_register(head_register(h, ERRORS), 32'hFFFFFFFF, 32'h0, $sformatf("head %0d ERRORS after a short reset", h));
    expect_register(REG_RESET_DROPS, 32'hFFFF, 32'h0, "RESET_DROPS after a short reset");
    expect_register(REG_IRQ_STATUS, 32'hFFFF, 32'h0, "IRQ_STATUS after a short reset");
  endtask

  task automatic run_resets();
    int multipliers, interval;
    reset_chip();
    check_identity(multipliers, interval);

    // Head 0 soft reset while head 1 runs, then the segment port reset
    prepare(0, "resets_h0");
    prepare(1, "resets_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    soft_reset_mid_path(0);
    segment_reset_mid_traffic();
    finish_case(1);
    check_counters(1);

    // Head 1 soft reset while head 0 runs, then cut SPI frames
    prepare(0, "resets_h0");
    prepare(1, "resets_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    soft_reset_mid_path(1);
    spi_cut_frames();
    finish_case(0);
    check_counters(0);

    // Chip reset in mid-traffic
    prepare(0, "resets_h0");
    prepare(1, "resets_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    wait_case_cycle(0, 7000);
    chip_reset_mid_traffic();
    frame_without_cs_high();
    short_reset_pulse(1, 1'b0);
    short_reset_pulse(2, 1'b0);
    short_reset_pulse(1, 1'b1);
  endtask

  // RECORD ECC
  task automatic expect_record_error(input int h);
    int fired;
    fired = fired_total[h];
    expect_register(head_register(h, HEAD_STATUS), 32'h0F1F, 32'h0008, {case_name[h], " HEAD_STATUS after a record error"});
    expect_register(REG_IRQ_STATUS, h == 0 ? 32'h0002 : 32'h0200, 32'hFFFF, {case_name[h], " IRQ_STATUS error bit"});
    if (!irq)
      miss($sformatf("%s: irq low with the head %0d error interrupt set and enabled", case_name[h], h));
    spi_write(REG_IRQ_STATUS, h == 0 ? 32'h0002 : 32'h0200);
    expect_register(head_register(h, ERRORS), 32'h00FF0000, 32'(header(h, H_CORRECTED)) << 16, {case_name[h], " ERRORS corrected words"});

    // Queued pulses that were flushed would fall due before the case ends
    wait_case_cycle(h, header(h, H_END));
    if (fired_total[h] != fired)
      miss($sformatf("%s: %0d gate pulses after the head stopped with a record error", case_name[h], fired_total[h] - fired));
    expect_register(head_register(h, PULSES), 32'hFFFFFFFF, 32'(fired_total[h]), {case_name[h], " PULSES after a record error"});
  endtask

  // Starts a path that stops before busy can be seen at the 4-cycle mark, so only its rise is checked.
  task automatic start_short_path(input int h);
    wait_case_cycle(h, header(h, H_START));
    start_pin[h] = 1'b1;
    start_edge_ns[h] = $realtime;
    wait_cycles(40);
    if (busy_rise_ns[h] < start_edge_ns[h])
      miss($sformatf("%s: busy did not rise after the start edge", case_name[h]));
    start_pin[h] = 1'b0;
  endtask

  task automatic ecc_record_checks();
    logic [31:0] request;
    spi_write(REG_IRQ_STATUS, 32'hFFFF);

    // A record dropped by the header check uses up the request
    load_case(0, "ecc_single_h0");
    soft_reset(0);
    configure(0);
    request = ECC_ARMED | ECC_TWO | 32'h00000201;
    spi_write(REG_ECC_TEST, request);
    expect_register(REG_ECC_TEST, ECC_FIELDS, request, "ECC_TEST armed for two bits of memory 0");
    send_copy(0, 5, 1'b0);
    wait_cycles(40);
    expect_register(head_register(0, ERRORS), 32'hFF000000, 32'h01000000, "head 0 dropped headers with ECC_TEST armed");
    expect_register(REG_ECC_TEST, ECC_ARMED, 32'h0, "ECC_TEST bit 31 after a record dropped by the header check");
    expect_register(REG_IRQ_STATUS, 32'h0020, 32'h0020, "IRQ_STATUS head 0 dropped-header bit");
    spi_write(REG_IRQ_STATUS, 32'h0020);

    // A double-bit request replaced by the single-bit one of the first record
    spi_write(REG_ECC_TEST, ECC_ARMED | ECC_TWO | 32'h00010903);

    // One flipped bit in each record, every bit of the three words in turn
    for (int i = 0; i < int'(header(0, H_RECORDS)); i++) begin
      ecc_readback = i % 32 == 0;
      send_record(0, i);
    end
    ecc_readback = 1'b0;
    spi_write(head_register(0, HEAD_CONTROL), 32'h1);
    begin_case(0);
    start_path(0);
    finish_case(0);
    check_counters(0);
    check_log(0, 4);

    // Two flipped bits in the second word of the third record
    ecc_readback = 1'b1;
    prepare(1, "ecc_double_h1");
    if (irq)
      miss("irq high before the record error");
    begin_case(1);
    start_path(1);
    finish_case(1);
    expect_record_error(1);

    // All-zero word in memory 2, then all-one word in memory 0
    prepare(1, "ecc_zero_h1");
    begin_case(1);
    start_short_path(1);
    finish_case(1);
    expect_record_error(1);
    prepare(1, "ecc_ones_h1");
    ecc_readback = 1'b0;
    begin_case(1);
    start_short_path(1);
    finish_case(1);
    expect_record_error(1);
  endtask

  // ERRORS
  task automatic run_errors();
    int multipliers, interval;
    logic [31:0] data;
    int pointer;
    reset_chip();
    check_identity(multipliers, interval);
    spi_write(REG_IRQ_ENABLE, 32'h2222);

    // Bad frames on head 0, an underrun on head 1
    prepare(0, "errors_h0");
    prepare(1, "errors_underrun_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    wait_case_cycle(1, header(1, H_START) + 600);
    if (busy[1])
      miss("head 1 still busy after its stepper reached the write pointer before a last record");
    expect_register(head_register(1, HEAD_STATUS), 32'h0F1F, 32'h0004, "head 1 HEAD_STATUS after an underrun");
    expect_register(REG_IRQ_STATUS, 32'h0200, 32'h0200, "IRQ_STATUS head 1 error bit after an underrun");
    if (!irq)
      miss("irq low with the head 1 error interrupt set and enabled");
    spi_write(REG_IRQ_STATUS, 32'h0200);
    checking[1] = 1'b0;

    // A restart header for the busy head 0 is dropped
    write_pointer(0, pointer);
    send_copy(0, pointer + 7, 1'b1);
    wait_cycles(40);
    expect_register(head_register(0, ERRORS), 32'hFF000000, 32'h01000000, "head 0 dropped headers after a restart while busy");
    expect_register(REG_IRQ_STATUS, 32'h0020, 32'h0020, "IRQ_STATUS head 0 dropped-header bit");
    spi_write(REG_IRQ_STATUS, 32'h0020);
    finish_case(0);
    check_counters(0);

    // Ring full on head 1: 512 records fit, the 513th is dropped
    soft_reset(1);
    for (int i = 0; i < 513; i++)
      send_copy(1, i, i == 0);
    wait_cycles(60);
    spi_read(head_register(1, RING), data);
    expect_equal("head 1 RING with 512 records", data, {6'd0, 10'h200, 6'd0, 10'h000});
    expect_register(head_register(1, ERRORS), 32'hFF000000, 32'h01000000, "head 1 dropped headers after the ring filled");
    expect_register(REG_IRQ_STATUS, 32'h2000, 32'h2000, "IRQ_STATUS head 1 dropped-header bit");

    // Wrong pointer, then a transfer cut short, then a good transfer
    soft_reset(1);
    send_copy(1, 0, 1'b1);
    send_copy(1, 5, 1'b0);
    for (int i = 0; i < 12; i++)
      transfer[i] = case_memory[record_base(1) + i][15:0];
    transfer[0] = {1'b1, 1'b0, 4'b0000, 10'd1};
    seg_send(7);
    send_copy(1, 1, 1'b0);
    wait_cycles(60);
    expect_register(head_register(1, RING), 32'h03FF03FF, {6'd0, 10'd2, 6'd0, 10'd0}, "head 1 RING after a wrong pointer and a cut transfer");
    expect_register(head_register(1, ERRORS), 32'hFF000000, 32'h01000000, "head 1 dropped headers after a wrong pointer and a cut transfer");

    // The dropped-header count saturates
    for (int i = 0; i < 255; i++)
      send_copy(1, 700, 1'b0);
    wait_cycles(40);
    expect_register(head_register(1, ERRORS), 32'hFF000000, 32'hFF000000, "head 1 dropped headers after 256 drops");
    expect_register(head_register(1, RING), 32'h03FF03FF, {6'd0, 10'd2, 6'd0, 10'd0}, "head 1 RING after 256 drops");
    ecc_record_checks();
  endtask

  // LOG ECC
  function automatic longint model_fire_cycle(input int h, input int k);
    return longint'($signed(case_memory[pulse_base(h) + 2 * k][63:32])) / 64;
  endfunction

  // Waits for the pulse before a gap of more than 600 cycles, so that an ECC_TEST write made then lands
  // before the next log write; returns the index of the pulse after the gap.
  task automatic wait_before_gap(input int h, output int next);
    next = pulses_in_case[h] + 1;
    while (model_fire_cycle(h, next) - model_fire_cycle(h, next - 1) < 600)
      next++;
    wait (pulses_in_case[h] >= next);
    wait_cycles(2);
  endtask

  task automatic ecc_log_checks();
    logic [31:0] request [3];
    int damaged [3];
    logic [31:0] data;
    logic [25:0] time_value;
    logic [5:0] check;

    // Data bit 7, then check bit 3 (stored bit 29), then data bit 3 with check bit 4 (stored bit 30)
    request[0] = ECC_ARMED | 32'h00300007;
    request[1] = ECC_ARMED | 32'h0030001D;
    request[2] = ECC_ARMED | ECC_TWO | 32'h00301E03;
    wait_case_cycle(1, header(1, H_END));
    prepare(1, "ecc_log_h1");
    spi_write(REG_ECC_TEST, request[0]);
    expect_register(REG_ECC_TEST, ECC_FIELDS, request[0], "ECC_TEST armed for the next log word of head 1");
    damaged[0] = 0;
    begin_case(1);
    start_path(1);
    wait (pulses_in_case[1] >= 1);
    expect_register(REG_ECC_TEST, ECC_ARMED, 32'h0, "ECC_TEST bit 31 after the damaged log word was written");
    for (int i = 1; i < 3; i++) begin
      wait_before_gap(1, damaged[i]);
      spi_write(REG_ECC_TEST, request[i]);
    end
    wait (pulses_in_case[1] >= damaged[2] + 2);
    expect_register(REG_ECC_TEST, ECC_ARMED, 32'h0, "ECC_TEST bit 31 after the last damaged log word was written");

    // Abort between pulses
    wait_cycles(40);
    abort_pin[1] = 1'b1;
    abort_seen[1] = 1'b1;
    checking[1] = 1'b0;
    wait_cycles(10);
    abort_pin[1] = 1'b0;
    spi_write(REG_IRQ_STATUS, 32'hFFFF);

    // Pops with the time corrected, the stored check bits, and the flags of each
    for (int k = 0; k < damaged[2] + 2; k++) begin
      time_value = 26'((log_queue[1][log_head[1] % 4096] + time_offset) & 64'h3FFFFFF);
      check = log_check_bits(time_value);
      log_head[1]++;
      spi_read(head_register(1, LOG_DATA), data);
      if (k == damaged[0]) begin
        expect_equal($sformatf("head 1 log entry %0d with data bit 7 flipped", k), data, {check, time_value});
        expect_register(head_register(1, LOG_FLAGS), 32'h3, 32'h1, $sformatf("head 1 LOG_FLAGS after entry %0d with a data bit flipped", k));
      end else if (k == damaged[1]) begin
        expect_equal($sformatf("head 1 log entry %0d with check bit 3 flipped", k), data, {check ^ 6'b001000, time_value});
        expect_register(head_register(1, LOG_FLAGS), 32'h3, 32'h1, $sformatf("head 1 LOG_FLAGS after entry %0d with a check bit flipped", k));
      end else if (k == damaged[2]) begin
        expect_equal($sformatf("head 1 log entry %0d with two bits flipped, as stored", k), data,
                     {check ^ 6'b010000, time_value ^ 26'h8});
        expect_register(head_register(1, LOG_FLAGS), 32'h3, 32'h2, $sformatf("head 1 LOG_FLAGS after entry %0d with two bits flipped", k));
      end else begin
        expect_equal($sformatf("head 1 log entry %0d", k), data, {check, time_value});
        if (k == damaged[0] + 1 || k == damaged[2] + 1)
          expect_register(head_register(1, LOG_FLAGS), 32'h3, 32'h0, $sformatf("head 1 LOG_FLAGS after clean entry %0d", k));
      end
    end
  endtask

  // Column of a stored log bit: the data columns are the check-bit sets of weight 3, then 5, in ascending
  // order, and stored bit 26 + i is check bit i alone.
  function automatic logic [5:0] log_column(input int position);
    int column;
    if (position >= 26)
      return 6'(1 << (position - 26));
    column = 0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int mask = 1; mask < 64; mask++)
        if ($countones(mask) == weight) begin
          if (column == position)
            return 6'(mask);
          column++;
        end
    return 6'd0;
  endfunction

  // The first 32 log words each have one stored bit flipped, every bit in turn. The next 31 have two bits
  // flipped, one pair for each nonzero syndrome of even weight, so that every column comparison of the
  // decoder is met one bit away. Each request is written after the pulse before its word, so the pulses
  // must be far enough apart for an SPI write.
  task automatic ecc_log_bit_sweep();
    logic [31:0] request [64];
    logic [31:0] flips [64];
    logic [31:0] data;
    logic [31:0] wanted;
    logic [25:0] time_value;
    int words;
    int count;

    words = 0;
    for (int k = 0; k < 32; k++) begin
      request[words] = ECC_ARMED | ECC_LOG | ECC_HEAD1 | 32'(k);
      flips[words] = 32'(1) << k;
      words++;
    end
    for (int syndrome = 1; syndrome < 64; syndrome++) begin
      bit found;
      if ($countones(syndrome) % 2 != 0)
        continue;
      found = 1'b0;
      for (int first = 0; first < 32 && !found; first++)
        for (int second = first + 1; second < 32 && !found; second++)
          if ((log_column(first) ^ log_column(second)) == 6'(syndrome)) begin
            request[words] = ECC_ARMED | ECC_LOG | ECC_HEAD1 | ECC_TWO | 32'(second << 8) | 32'(first);
            flips[words] = (32'(1) << first) | (32'(1) << second);
            words++;
            found = 1'b1;
          end
    end

    prepare(1, "ecc_log_bits_h1");
    count = int'(header(1, H_COUNT_MIN));
    if (count < words + 1)
      miss($sformatf("%s has %0d pulses for %0d damaged words", case_name[1], count, words));
    for (int k = 1; k < words; k++)
      if (model_fire_cycle(1, k) - model_fire_cycle(1, k - 1) < 600)
        miss($sformatf("%s pulses %0d and %0d too close to arm ECC_TEST between them", case_name[1], k - 1, k));
    spi_write(REG_ECC_TEST, request[0]);
    begin_case(1);
    start_path(1);
    for (int k = 1; k < words; k++) begin
      wait (pulses_in_case[1] >= k);
      wait_cycles(2);
      spi_write(REG_ECC_TEST, request[k]);
    end
    finish_case(1);
    check_counters(1);

    // A single error comes back with the data corrected and the check bits as stored, a double error
    // with both as stored
    for (int k = 0; k < count; k++) begin
      time_value = 26'((log_queue[1][log_head[1] % 4096] + time_offset) & 64'h3FFFFFF);
      wanted = {log_check_bits(time_value), time_value};
      log_head[1]++;
      if (k < 32)
        wanted ^= flips[k] & 32'hFC000000;
      else if (k < words)
        wanted ^= flips[k];
      spi_read(head_register(1, LOG_DATA), data);
      expect_equal($sformatf("head 1 log entry %0d, stored bits 0x%08h flipped", k, k < words ? flips[k] : 0),
                   data, wanted);
      expect_register(head_register(1, LOG_FLAGS), 32'h3, k < 32 ? 32'h1 : (k < words ? 32'h2 : 32'h0),
                      $sformatf("head 1 LOG_FLAGS after entry %0d", k));
    end
  endtask

  // In test mode rst_n acts directly, so a pulse between two clock edges resets the chip with no edge
  // inside the reset. It comes in the cycle after a log write that reaches LOG_LEVEL, while that write's
  // level pulse is given, and the interrupt bit must not be set after it.
  task automatic log_level_at_reset();
    prepare(1, "ecc_log_h1");
    spi_write(head_register(1, LOG_LEVEL), 32'd1);
    begin_case(1);
    start_path(1);
    @(posedge gate[1]);
    @(negedge clk);
    #1;
    abort_seen[1] = 1'b1;
    checking[1] = 1'b0;
    test_mode = 1'b1;
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    case_generation[1]++;
    forget_heads();
    wait_cycles(4);
    #1;
    test_mode = 1'b0;
    #200;
    expect_register(REG_IRQ_STATUS, 32'hFFFF, 32'h0, "IRQ_STATUS after rst_n in test mode during a log level pulse");
    expect_register(head_register(1, LOG_COUNT), 32'hFFF103FF, 32'h0, "head 1 LOG_COUNT after rst_n in test mode");
    expect_register(head_register(1, HEAD_STATUS), 32'h0F1F, 32'h0, "head 1 HEAD_STATUS after rst_n in test mode");
  endtask

  // LOG
  task automatic run_log();
    int multipliers, interval;
    logic [31:0] data;
    logic [47:0] captured;
    int level_pulse;
    reset_chip();
    check_identity(multipliers, interval);
    spi_write(REG_IRQ_ENABLE, 32'h0008);
    prepare(0, "log_h0");
    prepare(1, "log_h1");
    spi_write(head_register(0, LOG_LEVEL), 32'd100);
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
      begin
        // irq rises with the 100th log write of head 0 and not before
        wait (pulses_in_case[0] >= 99);
        @(negedge clk);
        if (irq)
          miss("log level interrupt before the 100th log write");
        wait (pulses_in_case[0] >= 100);
        wait_cycles(6);
        if (!irq)
          miss("no log level interrupt within 6 cycles of the 100th log write");
      end
      begin
        // Reads of head 1's log swept across its log writes
        int base;
        longint due;
        wait (pulses_in_case[1] >= 5);
        for (int k = 6; k < int'(header(1, H_COUNT_MIN)) - 2; k++) begin
          base = pulse_base(1) + 2 * k;
          due = epoch[1] + longint'($signed(case_memory[base][63:32])) / 64;
          while (cycle < due - 200 + (k % 31) - 15)
            @(negedge clk);
          check_log(1, 1);
        end
      end
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    spi_write(REG_IRQ_ENABLE, 32'h0010);
    if (!irq)
      miss("irq low with the head 0 log overflow interrupt enabled");
    spi_read(head_register(0, LOG_COUNT), data);
    expect_equal("head 0 LOG_COUNT entries at overflow", data[9:0], 512);
    expect_equal("head 0 LOG_COUNT overflow bit", data[16], 1);
    expect_equal("head 0 LOG_COUNT lost pulses", data[31:20], fired_total[0] - 512);
    check_counters(1);
    check_log(1, log_entries(1) + 1);

    // Head 1 case again after a soft reset
    prepare(1, "log_h1");
    begin_case(1);
    start_path(1);
    finish_case(1);

    // Pops only for frames that reach their 16th clock
    spi_frame({1'b1, head_register(0, LOG_DATA), 8'h00, 32'h0}, 10, 0.0, captured);
    expect_register(head_register(0, LOG_COUNT), 32'h3FF, 32'd512, "head 0 LOG_COUNT after a LOG_DATA read cut at 10 clocks");
    spi_frame({1'b1, head_register(0, LOG_DATA), 8'h00, 32'h0}, 20, 0.0, captured);
    log_head[0]++;
    expect_register(head_register(0, LOG_COUNT), 32'h3FF, 32'd511, "head 0 LOG_COUNT after a LOG_DATA read cut at 20 clocks");
    check_log(0, 4);
    expect_register(head_register(0, LOG_COUNT), 32'h103FF, 32'h101FB, "head 0 LOG_COUNT after pops, overflow still set");
    soft_reset(0);
    expect_register(head_register(0, LOG_COUNT), 32'hFFF103FF, 32'h0, "head 0 LOG_COUNT after a soft reset");
    spi_write(REG_IRQ_STATUS, 32'hFFFF);
    wait_cycles(4);
    if (irq)
      miss("irq high after IRQ_STATUS was cleared");
    ecc_log_checks();
    ecc_log_bit_sweep();
    log_level_at_reset();
  endtask

  // TIMING
  task automatic run_timing();
    int multipliers, interval;
    logic [31:0] data;
    longint abort_cycle;
    real abort_ns;
    reset_chip();
    check_identity(multipliers, interval);
    spi_write(REG_IRQ_ENABLE, 32'h0004);

    // Late start, rest and backward motion on head 0; the spacing guard on head 1
    prepare(0, "timing_h0");
    prepare(1, "timing_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
      begin
        // A start edge while busy, with the head armed again, changes nothing
        wait_case_cycle(0, header(0, H_MARKS));
        spi_write(head_register(0, HEAD_CONTROL), 32'h1);
        start_pin[0] = 1'b1;
        wait_cycles(10);
        start_pin[0] = 1'b0;
      end
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    for (int h = 0; h < 2; h++)
      check_counters(h);

    // Abort in the middle of a long gate
    prepare(0, "abort_h0");
    begin_case(0);
    start_path(0);
    wait (pulses_in_case[0] >= 3);
    wait_cycles(50);
    abort_pin[0] = 1'b1;
    abort_ns = $realtime;
    abort_seen[0] = 1'b1;
    checking[0] = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (gate[0])
      miss("head 0 gate still high 4 cycles after abort");
    wait_cycles(4);
    if (busy[0])
      miss("head 0 busy after abort");
    wait_cycles(20);
    abort_pin[0] = 1'b0;
    expect_register(head_register(0, HEAD_STATUS), 32'h0F1F, 32'h0010, "head 0 HEAD_STATUS after abort");
    expect_register(REG_IRQ_STATUS, 32'h0004, 32'h0004, "IRQ_STATUS head 0 aborted bit");
    if (!irq)
      miss("irq low with the abort interrupt set and enabled");
    spi_write(REG_IRQ_STATUS, 32'h0004);
    begin
      int fired;
      fired = fired_total[0];
      wait_cycles(3000);
      if (fired_total[0] != fired)
        miss("head 0 fired after abort");
    end

    // A start edge while abort is high is ignored, and abort sets its bit also while idle
    spi_write(head_register(0, HEAD_CONTROL), 32'h1);
    abort_pin[0] = 1'b1;
    wait_cycles(10);
    start_pin[0] = 1'b1;
    wait_cycles(20);
    if (busy[0])
      miss("head 0 started on a start edge while abort was high");
    start_pin[0] = 1'b0;
    wait_cycles(10);
    abort_pin[0] = 1'b0;
    wait_cycles(10);
    if (busy[0])
      miss("head 0 busy after a start edge during abort");
    expect_register(head_register(0, HEAD_STATUS), 32'h0F13, 32'h0010, "head 0 HEAD_STATUS after abort while idle");
    expect_register(REG_IRQ_STATUS, 32'h0004, 32'h0004, "IRQ_STATUS head 0 aborted bit after abort while idle");
    spi_write(REG_IRQ_STATUS, 32'h0004);
    abort_seen[0] = 1'b0;

    // Arm written 0 again, so a start edge is ignored
    spi_write(head_register(0, HEAD_CONTROL), 32'h1);
    expect_register(head_register(0, HEAD_STATUS), 32'h3, 32'h2, "head 0 HEAD_STATUS armed");
    spi_write(head_register(0, HEAD_CONTROL), 32'h0);
    expect_register(head_register(0, HEAD_STATUS), 32'h3, 32'h0, "head 0 HEAD_STATUS after arm was written 0");
    start_pin[0] = 1'b1;
    wait_cycles(20);
    if (busy[0])
      miss("head 0 started on a start edge after arm was written 0");
    start_pin[0] = 1'b0;

    // Time base wrap on head 1
    prepare(1, "wrap_h1");
    spi_write(REG_TIME, 32'h3FFFFFF - 32'(header(1, H_START)) - 32'd2500);
    time_offset_known = 1'b0;
    begin_case(1);
    start_path(1);
    finish_case(1);
    check_counters(1);
    check_log(1, 31);
    test_mode_mid_path();
    test_mode_segment_transfer();
  endtask

  // TEST MODE
  // Holds test_mode high for a window that starts while head h shows a fine code with bits 1 and 0 set;
  // the gates must stay low and the fine bits that carry the scan chains must read 0.
  task automatic test_mode_window(input int h);
    longint first, last;
    int due;
    do
      @(negedge clk);
    while (!(fine[h][1:0] == 2'b11 && gate == 2'b00 && pulses_in_case[h] >= 4));
    for (int g = 0; g < 2; g++) begin
      checking[g] = 1'b0;
      abort_seen[g] = 1'b1;
    end
    test_mode = 1'b1;
    first = cycle;
    last = cycle + 1200;
    while (cycle < last) begin
      @(negedge clk);
      if (cycle > first + 1 && gate != 2'b00)
        miss($sformatf("gate high in test mode (%b)", gate));
      if (fine[0][1:0] != 2'b00 || fine[1][1:0] != 2'b00)
        miss($sformatf("fine bits 1 and 0 not 0 in test mode (head 0 %b, head 1 %b)", fine[0][1:0], fine[1][1:0]));
    end
    test_mode = 1'b0;

    // The window must hold pulses that would have fired
    for (int g = 0; g < 2; g++) begin
      due = 0;
      for (int k = 0; k < int'(header(g, H_COUNT_MAX)); k++)
        if (epoch[g] + model_fire_cycle(g, k) > first + 2 && epoch[g] + model_fire_cycle(g, k) < last)
          due++;
      if (due < 3)
        miss($sformatf("test mode window held only %0d pulses of head %0d", due, g));
    end
  endtask

  // A transfer clocked by clk in test mode, with seg_clk stopped, must be written like any other.
  task automatic test_mode_segment_transfer();
    int pointer;
    int after;
    write_pointer(0, pointer);
    for (int i = 0; i < 12; i++)
      transfer[i] = case_memory[record_base(0) + i][15:0];
    transfer[0] = {1'b0, 1'b0, 4'b0000, 10'(pointer)};
    wait (!seg_lock);
    seg_lock = 1'b1;
    seg_clk_running = 1'b0;
    #40;
    @(negedge clk);
    #1;
    test_mode = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 12; i++) begin
      seg_valid = 1'b1;
      seg_data = transfer[i];
      @(negedge clk);
    end
    seg_valid = 1'b0;
    seg_data = 16'h0000;
    wait_cycles(40);
    #1;
    test_mode = 1'b0;
    seg_clk_running = 1'b1;
    seg_lock = 1'b0;

    // Test mode keeps the SPI frame logic out of its spi_cs_n reset, so spi_cs_n stays high for two
    // spi_sclk periods after it before the next frame starts.
    #200;
    write_pointer(0, after);
    expect_equal("head 0 write pointer after a transfer in test mode", after, (pointer + 1) % 1024);
    expect_register(head_register(0, ERRORS), 32'hFF000000, 32'h0, "head 0 dropped headers after a transfer in test mode");
  endtask

  task automatic test_mode_mid_path();
    int fired [2];
    int coded [2];
    logic [31:0] data;
    prepare(0, "resets_h0");
    prepare(1, "resets_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
    join
    test_mode_window(0);
    test_mode_window(1);

    // Every target still gets its pulse, and on-time pulses with fine codes come back
    fired = fired_total;
    coded = coded_total;
    for (int h = 0; h < 2; h++) begin
      while (busy[h] && cycle < epoch[h] + header(h, H_END) + 4000)
        @(negedge clk);
      if (busy[h])
        miss($sformatf("head %0d busy long after test mode", h));
    end
    for (int h = 0; h < 2; h++) begin
      abort_seen[h] = 1'b0;
      if (fired_total[h] == fired[h] || coded_total[h] == coded[h])
        miss($sformatf("head %0d: %0d pulses, %0d with a fine code, after test mode", h, fired_total[h] - fired[h],
                       coded_total[h] - coded[h]));
      expect_range($sformatf("head %0d pulses of a path interrupted by test mode", h), fired_total[h],
                   header(h, H_COUNT_MIN), header(h, H_COUNT_MAX));
      spi_read(head_register(h, PULSES), data);
      expect_equal($sformatf("head %0d PULSES after test mode", h), data, fired_total[h]);
    end
  endtask

  // FEEDBACK RECEIVER WAKE-UP
  task automatic arm_and_start(input int h);
    spi_write(head_register(h, HEAD_CONTROL), 32'h1);
    if (cycle + 20 > epoch[h] + header(h, H_START))
      miss($sformatf("%s armed too late for its start", case_name[h]));
    start_path(h);
  endtask

  // rst_n rises while both heads' lines carry frames. The two cases share the release cycle, which is
  // the receivers' first clock out of reset, and their frames are timed from that many cycles before it.
  task automatic wake_inside_frames(input string first, input string second);
    longint origin;
    real    origin_ns;
    longint release_cycle;
    int     order [2];

    load_case(0, first);
    load_case(1, second);
    for (int h = 0; h < 2; h++)
      if (header(h, H_PITCH) != 1024 || header(h, H_SPACING) != 16 || header(h, H_GATE) != 4 ||
          header(h, H_GAIN_P) != 'h8000 || header(h, H_GAIN_V) != 'h37B4 || header(h, H_GAIN_A) != 'hC15D)
        miss($sformatf("%s needs settings other than those after rst_n", case_name[h]));
    release_cycle = header(0, H_RELEASE);
    if (header(1, H_RELEASE) != release_cycle)
      miss($sformatf("%s and %s release rst_n in different cycles", first, second));
    rst_n = 1'b0;
    monitor_on = 1'b0;
    start_pin = 2'b00;
    wait_cycles(4);

    @(posedge clk);
    #0.001;
    origin = cycle;
    origin_ns = $realtime - 0.001;
    for (int h = 0; h < 2; h++) begin
      frame_origin_ns[h] = origin_ns;
      case_generation[h]++;
    end
    fork
      drive_frames(0, 0);
      drive_frames(0, 1);
      drive_frames(1, 0);
      drive_frames(1, 1);
    join_none

    // The reset synchronizer lets go at the second clock edge after rst_n rises, so the receivers take
    // their first sample at the third
    while (cycle < origin + release_cycle - 3)
      @(negedge clk);
    rst_n = 1'b1;
    forget_heads();
    for (int h = 0; h < 2; h++) begin
      epoch[h] = origin + release_cycle;
      epoch_ns[h] = origin_ns + real'(release_cycle) * period_ns;
      pulses_in_case[h] = 0;
      model_distance[h] = 0;
      probes_sent[h] = 0;
      abort_seen[h] = 1'b0;
      checking[h] = 1'b1;
    end
    wait_cycles(8);
    monitor_on = 1'b1;

    // Records, and each head armed and started in turn, the earlier start first
    order[0] = header(0, H_START) <= header(1, H_START) ? 0 : 1;
    order[1] = 1 - order[0];
    fork
      begin
        repeat (8) @(posedge seg_clk);
        preload(0);
        preload(1);
      end
      arm_and_start(order[0]);
      begin
        #1;
        arm_and_start(order[1]);
      end
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    for (int h = 0; h < 2; h++) begin
      check_counters(h);
      check_log(h, 3);
    end
  endtask

  task automatic run_receiver();
    int multipliers, interval;
    reset_chip();
    check_identity(multipliers, interval);

    // Head 0 starts first, then head 1 first, each with its own offsets into the frames
    wake_inside_frames("wake_one_h0", "wake_one_h1");
    wake_inside_frames("wake_two_h0", "wake_two_h1");
  endtask

  // SCAN ENABLE IN MISSION MODE
  // From the first transfer on, scan_en rises every 300 to 3000 cycles and stays high for 1 to 4 cycles,
  // each change at least 1/16 cycle from either clk edge. The draws come from a fixed-seed xorshift,
  // since gate-level runs reseed $urandom.
  int unsigned scan_draw = 32'h5CA11E17;
  int          scan_pulses = 0;
  int          scan_pulses_in_transfers = 0;
  int          scan_pulses_in_paths = 0;

  function automatic int unsigned next_scan_draw();
    scan_draw ^= scan_draw << 13;
    scan_draw ^= scan_draw >> 17;
    scan_draw ^= scan_draw << 5;
    return scan_draw;
  endfunction

  task automatic drive_scan_enable();
    longint next;
    int phase;
    int width;
    bit in_transfer;
    bit in_path;
    wait (seg_valid);
    next = cycle + 1;
    forever begin
      while (cycle < next)
        @(negedge clk);
      phase = 1 + int'(next_scan_draw() % 14);
      if (phase >= 8)
        phase++;
      width = 1 + int'(next_scan_draw() % 4);
      @(posedge clk);
      next = cycle + 300 + longint'(next_scan_draw() % 2701);
      #(period_ns * phase / 16.0);
      scan_en = 1'b1;
      in_transfer = 1'b0;
      in_path = 1'b0;
      for (int i = 0; i < 4 * width; i++) begin
        in_transfer |= seg_valid;
        in_path |= busy != 2'b00;
        #(period_ns / 4.0);
      end
      scan_en = 1'b0;
      scan_pulses++;
      if (in_transfer)
        scan_pulses_in_transfers++;
      if (in_path)
        scan_pulses_in_paths++;
    end
  endtask

  // Registers the bench wrote
  task automatic check_settings(input int h);
    expect_register(head_register(h, PITCH), 32'hFFFFF, 32'(header(h, H_PITCH)), {case_name[h], " PITCH"});
    expect_register(head_register(h, SPACING), 32'hFFFF, 32'(header(h, H_SPACING)), {case_name[h], " SPACING"});
    expect_register(head_register(h, GATE_WIDTH), 32'hFF, 32'(header(h, H_GATE)), {case_name[h], " GATE_WIDTH"});
    expect_register(head_register(h, GAIN_P), 32'hFFFF, 32'(header(h, H_GAIN_P)), {case_name[h], " GAIN_P"});
    expect_register(head_register(h, GAIN_V), 32'hFFFF, 32'(header(h, H_GAIN_V)), {case_name[h], " GAIN_V"});
    expect_register(head_register(h, GAIN_A), 32'hFFFF, 32'(header(h, H_GAIN_A)), {case_name[h], " GAIN_A"});
    expect_register(head_register(h, LOG_LEVEL), 32'h3FF, 32'd256, {case_name[h], " LOG_LEVEL"});
  endtask

  // Ring and error state that a clean stream leaves
  task automatic check_stream_state(input int h);
    int records;
    records = int'(header(h, H_RECORDS));
    expect_register(head_register(h, HEAD_STATUS), 32'h0F1F, 32'h0, {case_name[h], " HEAD_STATUS after the path"});
    expect_register(head_register(h, RING), 32'h03FF03FF, {6'd0, 10'(records), 6'd0, 10'(records)},
                    {case_name[h], " RING after the path"});
    expect_register(head_register(h, ERRORS), 32'hFF000000, 32'h0, {case_name[h], " ERRORS dropped headers"});
  endtask

  task automatic run_scan_enable();
    int multipliers, interval;
    reset_chip();
    check_identity(multipliers, interval);
    fork
      drive_scan_enable();
    join_none

    // The streaming peak three times, each met by other scan_en pulses
    for (int round = 0; round < 3; round++) begin
      stream_peak();
      for (int h = 0; h < 2; h++) begin
        check_counters(h);
        check_log(h, 12);
        check_stream_state(h);
      end
      expect_register(REG_IRQ_STATUS, 32'h2626, 32'h0, "IRQ_STATUS error, aborted and dropped-header bits");
    end
    for (int h = 0; h < 2; h++)
      check_settings(h);
    expect_register(REG_RESET_DROPS, 32'hFFFF, 32'h0, "RESET_DROPS");
    expect_register(REG_CONTROL, 32'h7, 32'h0, "CONTROL");
    expect_register(REG_IRQ_ENABLE, 32'hFFFF, 32'h0, "IRQ_ENABLE");
    $display("scan_en: %0d pulses, %0d during transfers, %0d during paths", scan_pulses,
             scan_pulses_in_transfers, scan_pulses_in_paths);
    if (scan_pulses_in_transfers < 5)
      miss($sformatf("only %0d scan_en pulses met a transfer", scan_pulses_in_transfers));
  endtask

  // TIME LOADS
  // Reads TIME and keeps the value with the cycle counts between which the register is sampled: from
  // one to READ_WINDOW cycles after the end of the command byte.
  task automatic read_time(output logic [25:0] value, output longint sampled);
    logic [47:0] captured;
    spi_frame({1'b1, REG_TIME, 8'h00, 32'h0}, 48, 0.0, captured);
    if (captured[47:32] != 16'h0000)
      miss($sformatf("read of TIME: spi_miso not zero in the first 16 clocks (0x%04h)", captured[47:32]));
    if (captured[31:26] != 6'd0)
      miss($sformatf("TIME bits 31 to 26 read 0x%02h", captured[31:26]));
    value = captured[25:0];
    sampled = spi_rise_cycle[7];
    if (time_reads < 16) begin
      read_value[time_reads] = value;
      read_first[time_reads] = spi_rise_cycle[7] + 1;
      read_last[time_reads] = spi_rise_cycle[7] + READ_WINDOW;
      time_reads++;
    end
  endtask

  task automatic load_time(input logic [25:0] value);
    logic [47:0] captured;
    spi_frame({1'b0, REG_TIME, 6'd0, value, 8'h00}, 40, 0.0, captured);
    load_value[time_loads] = value;
    load_edge[time_loads] = spi_rise_cycle[39];
    load_offset_known[time_loads] = 1'b0;
    load_not_before[time_loads] = 0;
    time_loads++;
  endtask

  // Cycles from the start of a write frame to its 40th rising edge of spi_sclk
  function automatic longint write_edge_cycles();
    return longint'($floor(3950.0 / period_ns));
  endfunction

  // Reads TIME, then writes it step cycles away from the count it would show at the write's 40th edge
  task automatic step_time(input longint step);
    logic [25:0] seen;
    longint sampled;
    read_time(seen, sampled);
    load_time(26'(time_modulo(longint'(seen) + cycle + write_edge_cycles() - sampled + step)));
  endtask

  // Each TIME read shows the count of a cycle inside its sampling span plus the offset then in force
  task automatic check_time_reads();
    int load;
    longint offset;
    longint span;
    for (int i = 0; i < time_reads; i++) begin
      load = -1;
      for (int j = 0; j < time_loads; j++)
        if (load_edge[j] < read_first[i])
          load = j;
      span = read_last[i] - read_first[i];
      if (load < 0)
        offset = time_offset;
      else if (load_offset_known[load])
        offset = load_offset[load];
      else begin
        offset = time_modulo(load_value[load] - load_edge[load] - LOAD_WINDOW);
        span += LOAD_WINDOW - 1;
      end
      if (time_modulo(longint'(read_value[i]) - read_first[i] - offset) > span)
        miss($sformatf("TIME read %0d: 0x%07h, expected 0x%07h to 0x%07h for a sample in cycles %0d to %0d",
                       i, read_value[i], time_modulo(read_first[i] + offset),
                       time_modulo(read_first[i] + offset + span), read_first[i], read_last[i]));
    end
  endtask

  task automatic run_time_load();
    int multipliers, interval;
    logic [25:0] seen;
    longint sampled;
    longint due;
    longint frame_start;
    reset_chip();
    check_identity(multipliers, interval);
    prepare(0, "time_load_h0");
    prepare(1, "resets_h1");
    fork
      begin_case(0);
      begin_case(1);
    join
    fork
      start_path(0);
      start_path(1);
      begin
        // Back by about 1822 cycles after the third pulse
        wait (pulses_in_case[0] >= 3);
        step_time(-1822);
        read_time(seen, sampled);
        read_time(seen, sampled);

        // Forward to 14,000,000 after the twelfth
        wait (pulses_in_case[0] >= 12);
        read_time(seen, sampled);
        load_time(26'd14000000);
        read_time(seen, sampled);

        // Back by about 438, with the 40th edge of the write 3 cycles before pulse 24 is due, so that
        // its gate rise falls inside the window of the load
        wait (pulses_in_case[0] >= 21);
        read_time(seen, sampled);
        due = epoch[0] + model_fire_cycle(0, 24);
        frame_start = due - 3 - write_edge_cycles();
        if (cycle >= frame_start)
          miss($sformatf("%s: TIME write for pulse 24 comes too late", case_name[0]));
        while (cycle < frame_start)
          @(negedge clk);
        load_time(26'(time_modulo(longint'(seen) + due - 3 - sampled - 438)));
        read_time(seen, sampled);
      end
    join
    fork
      finish_case(0);
      finish_case(1);
    join
    for (int h = 0; h < 2; h++) begin
      check_counters(h);
      check_log(h, log_entries(h) + 1);
    end
    check_time_reads();
    for (int i = 0; i < time_loads; i++) begin
      if (!load_offset_known[i])
        miss($sformatf("TIME load %0d: no log entry after it", i));
      else
        $display("TIME load %0d: 0x%07h, 40th edge in cycle %0d, in effect from cycle %0d", i, load_value[i],
                 load_edge[i], load_effect[i]);
    end
  endtask

  // MAIN
  initial begin
    #2;
    case (test_name)
      "workload":    begin watchdog_ns = 1.5e6; run_workload(); end
      "slow_pulses": run_slow_pulses();
      "arcs":        run_arcs();
      "resets":      run_resets();
      "errors":      run_errors();
      "log":         run_log();
      "timing":      run_timing();
      "receiver":    run_receiver();
      "scan_enable": run_scan_enable();
      "time_load":   run_time_load();
      default:       miss({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
