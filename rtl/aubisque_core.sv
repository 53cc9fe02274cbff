// Aubisque-PSO core: two heads with the SPI and segment ports, inside the pad ring.
module aubisque_core #(
  parameter int MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        seg_clk,
  input  logic        seg_valid,
  input  logic [15:0] seg_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        irq,
  input  logic        head0_start,
  input  logic        head0_abort,
  input  logic        head0_fb_x,
  input  logic        head0_fb_y,
  output logic        head0_gate,
  output logic        head0_busy,
  output logic [5:0]  head0_fine,
  input  logic        head1_start,
  input  logic        head1_abort,
  input  logic        head1_fb_x,
  input  logic        head1_fb_y,
  output logic        head1_gate,
  output logic        head1_busy,
  output logic [5:0]  head1_fine
);

  logic              core_rst_n;
  logic              seg_rst_n;
  logic              spi_clock;
  logic              seg_clock;
  logic [25:0]       host_time;
  logic [25:0]       head0_now;
  logic [25:0]       head1_now;
  logic [25:0]       head0_host_time;
  logic [25:0]       head1_host_time;
  logic              scan_enable;
  logic              time_load;
  logic [25:0]       time_value;
  logic [3:0]        scan_out;   // scan chain ends, connected by scan stitching

  logic              spi_ready;
  logic              spi_release;
  logic              write_toggle;
  logic              read_toggle;
  logic              confirm_toggle;
  logic [6:0]        spi_address;
  logic [25:0]       spi_write_data;
  logic              spi_write_msb;
  logic              read_ack;
  logic [31:0]       read_data;

  logic [1:0]        head_reset;
  logic              seg_reset;
  logic              seg_reset_request;
  logic              seg_reset_ack;
  logic              seg_reset_active;
  logic              seg_drop_toggle;
  logic [15:0]       reset_drops;
  logic              fifo_full;
  logic              fifo_write;
  logic [16:0]       fifo_write_word;
  logic              fifo_empty;
  logic              fifo_read;
  logic [16:0]       fifo_read_word;
  logic [1:0]        record_write;
  logic [9:0]        record_pointer;
  logic              record_restart;
  logic [63:0]       record_word0;
  logic [63:0]       record_word1;
  logic [63:0]       record_word2;
  logic              record_flip_armed;
  logic [1:0]        record_flip_memory;
  logic [63:0]       record_flip_mask;
  logic              record_flip_used;
  logic [1:0]        log_flip_armed;
  logic [31:0]       log_flip_mask;
  logic [1:0]        log_flip_used;

  logic [1:0][19:0]  pitch;
  logic [1:0][15:0]  spacing;
  logic [1:0][7:0]   gate_width;
  logic [1:0][15:0]  gain_p;
  logic [1:0][15:0]  gain_v;
  logic [1:0][15:0]  gain_a;
  logic [1:0][9:0]   log_level;
  logic [1:0]        arm_set;
  logic [1:0]        arm_clear;
  logic [1:0]        log_pop;
  logic [1:0]        record_dropped;
  logic [1:0][9:0]   read_pointer;
  logic [1:0][9:0]   write_pointer;
  logic [1:0]        busy;
  logic [1:0]        armed;
  logic [1:0]        underrun_error;
  logic [1:0]        record_error;
  logic [1:0]        aborted;
  logic [1:0][3:0]   queue_count;
  logic [1:0]        done_event;
  logic [1:0]        error_event;
  logic [1:0]        abort_event;
  logic [1:0]        log_level_event;
  logic [1:0]        log_overflow_event;
  logic [1:0][7:0]   bad_frames_x;
  logic [1:0][7:0]   bad_frames_y;
  logic [1:0][7:0]   corrected_words;
  logic [1:0][7:0]   dropped_headers;
  logic [1:0][31:0]  pulses;
  logic [1:0][15:0]  late_pulses;
  logic [1:0][15:0]  guarded_pulses;
  logic [1:0][9:0]   log_count;
  logic [1:0]        log_overflow;
  logic [1:0][11:0]  log_lost;
  logic [1:0][31:0]  log_read_word;
  logic [1:0]        log_read_valid;
  logic [1:0]        log_read_corrected;
  logic [1:0]        log_read_uncorrectable;
  logic [1:0]        gate;
  logic [1:0][5:0]   fine;

  // CLOCKS AND RESETS
  clock_mux u_spi_clock_mux (
    .clk_func (spi_sclk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (spi_clock)
  );

  clock_mux u_seg_clock_mux (
    .clk_func (seg_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (seg_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_seg_reset_sync (
    .clk       (seg_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (seg_rst_n)
  );

  // SCAN ENABLE
  // scan_en acts only while test_mode is high, since the board may leave it at any level in mission mode.
  scan_gate u_scan_gate (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_enable (scan_enable)
  );

  // TIME BASE
  // Each head counts with its own copy of the time base, placed beside its datapath, since one
  // count register set across the die missed setup into both heads' solvers. The copies load and
  // count with the register file's, so all three hold the same values in every cycle.
  time_base u_time_base (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .load       (time_load),
    .load_value (time_value),
    .now        (),
    .host_time  (host_time)
  );

  time_base u_time_base_head0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .load       (time_load),
    .load_value (time_value),
    .now        (head0_now),
    .host_time  (head0_host_time)
  );

  time_base u_time_base_head1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .load       (time_load),
    .load_value (time_value),
    .now        (head1_now),
    .host_time  (head1_host_time)
  );

  // SPI PORT
  spi_slave u_spi_slave (
    .spi_clock      (spi_clock),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_ready      (spi_ready),
    .spi_release    (spi_release),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .write_toggle   (write_toggle),
    .read_toggle    (read_toggle),
    .confirm_toggle (confirm_toggle),
    .address        (spi_address),
    .write_data     (spi_write_data),
    .write_msb      (spi_write_msb),
    .read_ack       (read_ack),
    .read_data      (read_data)
  );

  assign spi_miso_oe = ~spi_cs_n;

  reg_file #(.MULTIPLIERS(MULTIPLIERS)) u_reg_file (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .spi_cs_n               (spi_cs_n),
    .spi_ready              (spi_ready),
    .spi_release            (spi_release),
    .write_toggle           (write_toggle),
    .read_toggle            (read_toggle),
    .confirm_toggle         (confirm_toggle),
    .spi_address            (spi_address),
    .spi_write_data         (spi_write_data),
    .spi_write_msb          (spi_write_msb),
    .read_ack               (read_ack),
    .read_data              (read_data),
    .host_time              (host_time),
    .time_load              (time_load),
    .time_value             (time_value),
    .seg_reset_active       (seg_reset_active),
    .reset_drops            (reset_drops),
    .head_reset             (head_reset),
    .seg_reset              (seg_reset),
    .irq                    (irq),
    .record_flip_armed      (record_flip_armed),
    .record_flip_memory     (record_flip_memory),
    .record_flip_mask       (record_flip_mask),
    .record_flip_used       (record_flip_used),
    .log_flip_armed         (log_flip_armed),
    .log_flip_mask          (log_flip_mask),
    .log_flip_used          (log_flip_used),
    .pitch                  (pitch),
    .spacing                (spacing),
    .gate_width             (gate_width),
    .gain_p                 (gain_p),
    .gain_v                 (gain_v),
    .gain_a                 (gain_a),
    .log_level              (log_level),
    .arm_set                (arm_set),
    .arm_clear              (arm_clear),
    .log_pop                (log_pop),
    .busy                   (busy),
    .armed                  (armed),
    .underrun_error         (underrun_error),
    .record_error           (record_error),
    .aborted                (aborted),
    .queue_count            (queue_count),
    .done_event             (done_event),
    .error_event            (error_event),
    .abort_event            (abort_event),
    .log_level_event        (log_level_event),
    .log_overflow_event     (log_overflow_event),
    .record_dropped         (record_dropped),
    .read_pointer           (read_pointer),
    .write_pointer          (write_pointer),
    .bad_frames_x           (bad_frames_x),
    .bad_frames_y           (bad_frames_y),
    .corrected_words        (corrected_words),
    .dropped_headers        (dropped_headers),
    .pulses                 (pulses),
    .late_pulses            (late_pulses),
    .guarded_pulses         (guarded_pulses),
    .log_count              (log_count),
    .log_overflow           (log_overflow),
    .log_lost               (log_lost),
    .log_read_word          (log_read_word),
    .log_read_valid         (log_read_valid),
    .log_read_corrected     (log_read_corrected),
    .log_read_uncorrectable (log_read_uncorrectable)
  );

  // SEGMENT PORT
  seg_receiver u_seg_receiver (
    .seg_clock     (seg_clock),
    .rst_n         (seg_rst_n),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .reset_request (seg_reset_request),
    .reset_ack     (seg_reset_ack),
    .drop_toggle   (seg_drop_toggle),
    .fifo_full     (fifo_full),
    .fifo_write    (fifo_write),
    .fifo_word     (fifo_write_word)
  );

  async_fifo #(.WIDTH(17), .DEPTH_LOG2(3)) u_seg_fifo (
    .test_enable  (scan_enable),
    .write_clock  (seg_clock),
    .write_rst_n  (seg_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_write_word),
    .write_full   (fifo_full),
    .read_clock   (clk),
    .read_rst_n   (core_rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_word),
    .read_empty   (fifo_empty)
  );

  seg_writer u_seg_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_enable),
    .seg_reset      (seg_reset),
    .head_reset     (head_reset),
    .reset_request  (seg_reset_request),
    .reset_ack      (seg_reset_ack),
    .reset_active   (seg_reset_active),
    .drop_toggle    (seg_drop_toggle),
    .fifo_empty     (fifo_empty),
    .fifo_word      (fifo_read_word),
    .fifo_read      (fifo_read),
    .record_write   (record_write),
    .record_pointer (record_pointer),
    .record_restart (record_restart),
    .record_word0   (record_word0),
    .record_word1   (record_word1),
    .record_word2   (record_word2),
    .reset_drops    (reset_drops),
    .flip_armed     (record_flip_armed),
    .flip_memory    (record_flip_memory),
    .flip_mask      (record_flip_mask),
    .flip_used      (record_flip_used)
  );

  // HEADS
  head #(.MULTIPLIERS(MULTIPLIERS)) u_head0 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .soft_reset             (head_reset[0]),
    .test_mode              (test_mode),
    .scan_enable            (scan_enable),
    .fb_x                   (head0_fb_x),
    .fb_y                   (head0_fb_y),
    .start                  (head0_start),
    .abort                  (head0_abort),
    .now                    (head0_now),
    .host_time              (head0_host_time),
    .pitch                  (pitch[0]),
    .spacing                (spacing[0]),
    .gate_width             (gate_width[0]),
    .gain_p                 (gain_p[0]),
    .gain_v                 (gain_v[0]),
    .gain_a                 (gain_a[0]),
    .log_level              (log_level[0]),
    .arm_set                (arm_set[0]),
    .arm_clear              (arm_clear[0]),
    .record_write           (record_write[0]),
    .record_pointer         (record_pointer),
    .record_restart         (record_restart),
    .record_word0           (record_word0),
    .record_word1           (record_word1),
    .record_word2           (record_word2),
    .record_dropped         (record_dropped[0]),
    .read_pointer           (read_pointer[0]),
    .write_pointer          (write_pointer[0]),
    .busy                   (busy[0]),
    .armed                  (armed[0]),
    .underrun_error         (underrun_error[0]),
    .record_error           (record_error[0]),
    .aborted                (aborted[0]),
    .queue_count            (queue_count[0]),
    .done_event             (done_event[0]),
    .error_event            (error_event[0]),
    .abort_event            (abort_event[0]),
    .log_level_event        (log_level_event[0]),
    .log_overflow_event     (log_overflow_event[0]),
    .bad_frames_x           (bad_frames_x[0]),
    .bad_frames_y           (bad_frames_y[0]),
    .corrected_words        (corrected_words[0]),
    .dropped_headers        (dropped_headers[0]),
    .pulses                 (pulses[0]),
    .late_pulses            (late_pulses[0]),
    .guarded_pulses         (guarded_pulses[0]),
    .log_count              (log_count[0]),
    .log_overflow           (log_overflow[0]),
    .log_lost               (log_lost[0]),
    .log_pop                (log_pop[0]),
    .log_read_word          (log_read_word[0]),
    .log_read_valid         (log_read_valid[0]),
    .log_read_corrected     (log_read_corrected[0]),
    .log_read_uncorrectable (log_read_uncorrectable[0]),
    .log_flip_armed         (log_flip_armed[0]),
    .log_flip_mask          (log_flip_mask),
    .log_flip_used          (log_flip_used[0]),
    .gate                   (gate[0]),
    .fine                   (fine[0])
  );

  head #(.MULTIPLIERS(MULTIPLIERS)) u_head1 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .soft_reset             (head_reset[1]),
    .test_mode              (test_mode),
    .scan_enable            (scan_enable),
    .fb_x                   (head1_fb_x),
    .fb_y                   (head1_fb_y),
    .start                  (head1_start),
    .abort                  (head1_abort),
    .now                    (head1_now),
    .host_time              (head1_host_time),
    .pitch                  (pitch[1]),
    .spacing                (spacing[1]),
    .gate_width             (gate_width[1]),
    .gain_p                 (gain_p[1]),
    .gain_v                 (gain_v[1]),
    .gain_a                 (gain_a[1]),
    .log_level              (log_level[1]),
    .arm_set                (arm_set[1]),
    .arm_clear              (arm_clear[1]),
    .record_write           (record_write[1]),
    .record_pointer         (record_pointer),
    .record_restart         (record_restart),
    .record_word0           (record_word0),
    .record_word1           (record_word1),
    .record_word2           (record_word2),
    .record_dropped         (record_dropped[1]),
    .read_pointer           (read_pointer[1]),
    .write_pointer          (write_pointer[1]),
    .busy                   (busy[1]),
    .armed                  (armed[1]),
    .underrun_error         (underrun_error[1]),
    .record_error           (record_error[1]),
    .aborted                (aborted[1]),
    .queue_count            (queue_count[1]),
    .done_event             (done_event[1]),
    .error_event            (error_event[1]),
    .abort_event            (abort_event[1]),
    .log_level_event        (log_level_event[1]),
    .log_overflow_event     (log_overflow_event[1]),
    .bad_frames_x           (bad_frames_x[1]),
    .bad_frames_y           (bad_frames_y[1]),
    .corrected_words        (corrected_words[1]),
    .dropped_headers        (dropped_headers[1]),
    .pulses                 (pulses[1]),
    .late_pulses            (late_pulses[1]),
    .guarded_pulses         (guarded_pulses[1]),
    .log_count              (log_count[1]),
    .log_overflow           (log_overflow[1]),
    .log_lost               (log_lost[1]),
    .log_pop                (log_pop[1]),
    .log_read_word          (log_read_word[1]),
    .log_read_valid         (log_read_valid[1]),
    .log_read_corrected     (log_read_corrected[1]),
    .log_read_uncorrectable (log_read_uncorrectable[1]),
    .log_flip_armed         (log_flip_armed[1]),
    .log_flip_mask          (log_flip_mask),
    .log_flip_used          (log_flip_used[1]),
    .gate                   (gate[1]),
    .fine                   (fine[1])
  );

  // HEAD PINS AND SCAN OUTPUTS
  // The scan chain ends are tied low here. Scan stitching connects scan_out
  // to the chain ends, and test_mode selects them onto the fine code pins.
  assign scan_out = 4'd0;

  assign head0_gate = gate[0] & ~test_mode;
  assign head1_gate = gate[1] & ~test_mode;
  assign head0_busy = busy[0];
  assign head1_busy = busy[1];

  assign head0_fine[0]   = test_mode ? scan_out[0] : fine[0][0];
  assign head0_fine[1]   = test_mode ? scan_out[1] : fine[0][1];
  assign head0_fine[5:2] = fine[0][5:2];
  assign head1_fine[0]   = test_mode ? scan_out[2] : fine[1][0];
  assign head1_fine[1]   = test_mode ? scan_out[3] : fine[1][1];
  assign head1_fine[5:2] = fine[1][5:2];

endmodule
