// Aubisque-PSO chip top: pad ring around the core.
module aubisque (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        head0_start,
  input  logic        head0_abort,
  input  logic        head1_start,
  input  logic        head1_abort,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        seg_clk,
  input  logic        seg_valid,
  input  logic [15:0] seg_data,
  input  logic        head0_fb_x,
  input  logic        head0_fb_y,
  output logic        head0_gate,
  output logic [5:0]  head0_fine,
  output logic        head0_busy,
  input  logic        head1_fb_x,
  input  logic        head1_fb_y,
  output logic        head1_gate,
  output logic [5:0]  head1_fine,
  output logic        head1_busy
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_head0_start;
  logic        core_head0_abort;
  logic        core_head1_start;
  logic        core_head1_abort;
  logic        core_spi_cs_n;
  logic        core_spi_sclk;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_oe;
  logic        core_irq;
  logic        core_seg_clk;
  logic        core_seg_valid;
  logic [15:0] core_seg_data;
  logic        core_head0_fb_x;
  logic        core_head0_fb_y;
  logic        core_head0_gate;
  logic [5:0]  core_head0_fine;
  logic        core_head0_busy;
  logic        core_head1_fb_x;
  logic        core_head1_fb_y;
  logic        core_head1_gate;
  logic [5:0]  core_head1_fine;
  logic        core_head1_busy;

  // WEST SIDE, SOUTH TO NORTH
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_head0_start (.pad(head0_start), .p2c(core_head0_start));
  sg13g2_IOPadIn u_pad_head0_abort (.pad(head0_abort), .p2c(core_head0_abort));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  sg13g2_IOPadIn u_pad_head1_start (.pad(head1_start), .p2c(core_head1_start));
  sg13g2_IOPadIn u_pad_head1_abort (.pad(head1_abort), .p2c(core_head1_abort));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_oe));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // NORTH SIDE, WEST TO EAST
  for (genvar i = 0; i < 8; i++) begin : g_seg_data_low
    sg13g2_IOPadIn u_pad (.pad(seg_data[i]), .p2c(core_seg_data[i]));
  end
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  sg13g2_IOPadIn u_pad_seg_clk (.pad(seg_clk), .p2c(core_seg_clk));
  sg13g2_IOPadIn u_pad_seg_valid (.pad(seg_valid), .p2c(core_seg_valid));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  for (genvar i = 8; i < 16; i++) begin : g_seg_data_high
    sg13g2_IOPadIn u_pad (.pad(seg_data[i]), .p2c(core_seg_data[i]));
  end

  // EAST SIDE, SOUTH TO NORTH
  sg13g2_IOPadIn u_pad_head0_fb_x (.pad(head0_fb_x), .p2c(core_head0_fb_x));
  sg13g2_IOPadIn u_pad_head0_fb_y (.pad(head0_fb_y), .p2c(core_head0_fb_y));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadOut16mA u_pad_head0_gate (.pad(head0_gate), .c2p(core_head0_gate));
  for (genvar i = 0; i < 6; i++) begin : g_head0_fine
    sg13g2_IOPadOut16mA u_pad (.pad(head0_fine[i]), .c2p(core_head0_fine[i]));
  end
  sg13g2_IOPadOut16mA u_pad_head0_busy (.pad(head0_busy), .c2p(core_head0_busy));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

  // SOUTH SIDE, WEST TO EAST
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  sg13g2_IOPadOut16mA u_pad_head1_busy (.pad(head1_busy), .c2p(core_head1_busy));
  for (genvar i = 5; i >= 0; i--) begin : g_head1_fine
    sg13g2_IOPadOut16mA u_pad (.pad(head1_fine[i]), .c2p(core_head1_fine[i]));
  end
  sg13g2_IOPadOut16mA u_pad_head1_gate (.pad(head1_gate), .c2p(core_head1_gate));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadIn u_pad_head1_fb_y (.pad(head1_fb_y), .p2c(core_head1_fb_y));
  sg13g2_IOPadIn u_pad_head1_fb_x (.pad(head1_fb_x), .p2c(core_head1_fb_x));

  // CORE
  aubisque_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .seg_clk     (core_seg_clk),
    .seg_valid   (core_seg_valid),
    .seg_data    (core_seg_data),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_oe (core_spi_miso_oe),
    .irq         (core_irq),
    .head0_start (core_head0_start),
    .head0_abort (core_head0_abort),
    .head0_fb_x  (core_head0_fb_x),
    .head0_fb_y  (core_head0_fb_y),
    .head0_gate  (core_head0_gate),
    .head0_busy  (core_head0_busy),
    .head0_fine  (core_head0_fine),
    .head1_start (core_head1_start),
    .head1_abort (core_head1_abort),
    .head1_fb_x  (core_head1_fb_x),
    .head1_fb_y  (core_head1_fb_y),
    .head1_gate  (core_head1_gate),
    .head1_busy  (core_head1_busy),
    .head1_fine  (core_head1_fine)
  );

endmodule
