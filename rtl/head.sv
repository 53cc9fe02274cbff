// One scan head: feedback, estimate, record ring, stepper, solver, scheduler and control.
module head #(
  parameter int MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        fb_x,
  input  logic        fb_y,
  input  logic        start,
  input  logic        abort,
  input  logic [25:0] now,
  input  logic [25:0] host_time,
  input  logic [19:0] pitch,
  input  logic [15:0] spacing,
  input  logic [7:0]  gate_width,
  input  logic [15:0] gain_p,
  input  logic [15:0] gain_v,
  input  logic [15:0] gain_a,
  input  logic [9:0]  log_level,
  input  logic        arm_set,
  input  logic        arm_clear,

  // segment records
  input  logic        record_write,
  input  logic [9:0]  record_pointer,
  input  logic        record_restart,
  input  logic [63:0] record_word0,
  input  logic [63:0] record_word1,
  input  logic [63:0] record_word2,
  output logic        record_dropped,
  output logic [9:0]  read_pointer,
  output logic [9:0]  write_pointer,

  // status and events
  output logic        busy,
  output logic        armed,
  output logic        underrun_error,
  output logic        record_error,
  output logic        aborted,
  output logic [3:0]  queue_count,
  output logic        done_event,
  output logic        error_event,
  output logic        abort_event,
  output logic        log_level_event,
  output logic        log_overflow_event,
  output logic [7:0]  bad_frames_x,
  output logic [7:0]  bad_frames_y,
  output logic [7:0]  corrected_words,
  output logic [7:0]  dropped_headers,
  output logic [31:0] pulses,
  output logic [15:0] late_pulses,
  output logic [15:0] guarded_pulses,
  output logic [9:0]  log_count,
  output logic        log_overflow,
  output logic [11:0] log_lost,
  input  logic        log_pop,
  output logic [31:0] log_read_word,
  output logic        log_read_valid,
  output logic        log_read_corrected,
  output logic        log_read_uncorrectable,

  // error injection
  input  logic        log_flip_armed,
  input  logic [31:0] log_flip_mask,
  output logic        log_flip_used,

  // pins
  output logic        gate,
  output logic [5:0]  fine
);

  logic clear;

  assign clear = soft_reset;

  // FEEDBACK AND ESTIMATE
  logic        x_start_seen;
  logic [25:0] x_start_stamp;
  logic        x_frame_valid;
  logic        x_frame_error;
  logic [23:0] x_position;
  logic        y_start_seen;
  logic [25:0] y_start_stamp;
  logic        y_frame_valid;
  logic        y_frame_error;
  logic [23:0] y_position;

  fb_receiver u_fb_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .line        (fb_x),
    .now         (now),
    .start_seen  (x_start_seen),
    .start_stamp (x_start_stamp),
    .frame_valid (x_frame_valid),
    .frame_error (x_frame_error),
    .position    (x_position)
  );

  fb_receiver u_fb_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .line        (fb_y),
    .now         (now),
    .start_seen  (y_start_seen),
    .start_stamp (y_start_stamp),
    .frame_valid (y_frame_valid),
    .frame_error (y_frame_error),
    .position    (y_position)
  );

  logic        estimate_valid;
  logic        estimate_corrected;
  logic [31:0] x_p;
  logic [23:0] x_v;
  logic [23:0] x_a;
  logic [25:0] x_t;
  logic [31:0] y_p;
  logic [23:0] y_v;
  logic [23:0] y_a;
  logic [25:0] y_t;

  state_estimator u_estimator (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .gain_p          (gain_p),
    .gain_v          (gain_v),
    .gain_a          (gain_a),
    .x_start_seen    (x_start_seen),
    .x_start_stamp   (x_start_stamp),
    .x_frame_valid   (x_frame_valid),
    .x_position      (x_position),
    .y_start_seen    (y_start_seen),
    .y_start_stamp   (y_start_stamp),
    .y_frame_valid   (y_frame_valid),
    .y_position      (y_position),
    .estimate_valid  (estimate_valid),
    .estimate_corrected (estimate_corrected),
    .x_p             (x_p),
    .x_v             (x_v),
    .x_a             (x_a),
    .x_t             (x_t),
    .y_p             (y_p),
    .y_v             (y_v),
    .y_a             (y_a),
    .y_t             (y_t)
  );

  // START AND ABORT PINS
  logic start_sync;
  logic abort_sync;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort),
    .q     (abort_sync)
  );

  // HEAD CONTROL
  logic start_low_seen;
  logic abort_previous;
  logic start_path;
  logic stop_path;
  logic error_stop;
  logic path_end;
  logic stepper_underrun;
  logic stepper_record_error;
  logic solver_busy;
  logic path_done;

  assign start_path = armed & start_low_seen & start_sync & ~busy & ~abort_sync & ~clear;
  assign error_stop = busy & (stepper_underrun | stepper_record_error);
  assign stop_path  = abort_sync | error_stop;
  assign path_done  = busy & path_end & ~solver_busy & (queue_count == 4'd0) & ~stop_path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      start_low_seen <= 1'b0;
      abort_previous <= 1'b0;
      busy           <= 1'b0;
      aborted        <= 1'b0;
      underrun_error <= 1'b0;
      record_error   <= 1'b0;
      done_event     <= 1'b0;
      error_event    <= 1'b0;
      abort_event    <= 1'b0;
    end else if (clear) begin
      armed          <= 1'b0;
      start_low_seen <= 1'b0;
      abort_previous <= 1'b0;
      busy           <= 1'b0;
      aborted        <= 1'b0;
      underrun_error <= 1'b0;
      record_error   <= 1'b0;
      done_event     <= 1'b0;
      error_event    <= 1'b0;
      abort_event    <= 1'b0;
    end else begin
      abort_previous <= abort_sync;
      start_low_seen <= armed & ~start_sync;
      done_event     <= path_done;
      error_event    <= error_stop;
      abort_event    <= abort_sync & ~abort_previous;

      if (abort_sync || start_path) begin
        armed <= 1'b0;
      end else if (arm_clear) begin
        armed <= 1'b0;
      end else if (arm_set) begin
        armed <= 1'b1;
      end

      if (start_path) begin
        busy           <= 1'b1;
        aborted        <= 1'b0;
        underrun_error <= 1'b0;
        record_error   <= 1'b0;
      end else if (stop_path || path_done) begin
        busy <= 1'b0;
      end

      if (abort_sync && !abort_previous) begin
        aborted <= 1'b1;
      end
      if (busy && stepper_underrun) begin
        underrun_error <= 1'b1;
      end
      if (busy && stepper_record_error) begin
        record_error <= 1'b1;
      end
    end
  end

  // DATAPATH CLOCK
  // The stepper, solver and multipliers hold still while the head has no
  // path, no queued pulse and no solve in flight.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = busy | start_path | stop_path | clear | solver_busy | (queue_count != 4'd0);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_enable),
    .gated_clk   (datapath_clk)
  );

  logic [4:0] cycle;
  logic [4:0] cycle_next;

  assign cycle_next = (clear || start_path || cycle == 5'd25) ? 5'd0 : cycle + 5'd1;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
    end
  end

  // RECORD RING
  logic        ring_full;
  logic        ring_empty;
  logic        restart_allowed;
  logic        write_accept;
  logic        fetch_request;
  logic        fetch_issued;
  logic [8:0]  sram_address;
  logic        sram_enable;
  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic [63:0] read_word2;

  assign ring_full       = 10'(write_pointer - read_pointer) >= 10'd512;
  assign ring_empty      = (write_pointer == read_pointer);
  assign restart_allowed = record_restart & ~busy;
  assign write_accept    = record_write & ~clear
                           & (restart_allowed | ((record_pointer == write_pointer) & ~ring_full));
  assign fetch_issued    = fetch_request & ~write_accept & ~ring_empty & ~clear;
  assign sram_enable     = write_accept | fetch_issued;
  assign sram_address    = write_accept ? record_pointer[8:0] : read_pointer[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      write_pointer  <= '0;
      record_dropped <= 1'b0;
    end else if (clear) begin
      read_pointer   <= '0;
      write_pointer  <= '0;
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= record_write & ~write_accept;
      if (write_accept) begin
        write_pointer <= record_pointer + 10'd1;
        if (restart_allowed) begin
          read_pointer <= record_pointer;
        end
      end
      if (fetch_issued) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  sram_512x64 u_seg_sram0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_accept),
    .address    (sram_address),
    .write_data (record_word0),
    .read_data  (read_word0)
  );

  sram_512x64 u_seg_sram1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_accept),
    .address    (sram_address),
    .write_data (record_word1),
    .read_data  (read_word1)
  );

  sram_512x64 u_seg_sram2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_accept),
    .address    (sram_address),
    .write_data (record_word2),
    .read_data  (read_word2)
  );

  // STEPPER
  logic        target_valid;
  logic [31:0] target_x;
  logic [31:0] target_y;
  logic [15:0] target_tangent_x;
  logic [15:0] target_tangent_y;
  logic        target_taken;
  logic [1:0]  stepper_corrected;

  logic [1:0]       stepper_request;
  logic [1:0][23:0] stepper_a;
  logic [1:0][15:0] stepper_b;
  logic [1:0]       stepper_unsigned;

  logic [MULTIPLIERS-1:0][23:0] solver_a;
  logic [MULTIPLIERS-1:0][15:0] solver_b;
  logic [MULTIPLIERS-1:0]       solver_unsigned;
  logic [MULTIPLIERS-1:0][39:0] product;

  path_stepper u_stepper (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .cycle             (cycle),
    .cycle_next        (cycle_next),
    .start             (start_path),
    .stop              (stop_path),
    .pitch             (pitch),
    .fetch_request     (fetch_request),
    .fetch_issued      (fetch_issued),
    .ring_empty        (ring_empty),
    .read_word0        (read_word0),
    .read_word1        (read_word1),
    .read_word2        (read_word2),
    .record_error      (stepper_record_error),
    .corrected_words   (stepper_corrected),
    .underrun          (stepper_underrun),
    .path_end          (path_end),
    .target_valid      (target_valid),
    .target_x          (target_x),
    .target_y          (target_y),
    .target_tangent_x  (target_tangent_x),
    .target_tangent_y  (target_tangent_y),
    .target_taken      (target_taken),
    .multiply_request  (stepper_request),
    .multiply_a        (stepper_a),
    .multiply_b        (stepper_b),
    .multiply_unsigned (stepper_unsigned),
    .product           (product[1:0])
  );

  // MULTIPLIERS
  for (genvar i = 0; i < MULTIPLIERS; i++) begin : gen_multiplier
    logic [23:0] operand_a;
    logic [15:0] operand_b;
    logic        operand_unsigned;

    if (i < 2) begin : gen_shared
      assign operand_a        = stepper_request[i] ? stepper_a[i] : solver_a[i];
      assign operand_b        = stepper_request[i] ? stepper_b[i] : solver_b[i];
      assign operand_unsigned = stepper_request[i] ? stepper_unsigned[i] : solver_unsigned[i];
    end else begin : gen_solver
      assign operand_a        = solver_a[i];
      assign operand_b        = solver_b[i];
      assign operand_unsigned = solver_unsigned[i];
    end

    mul_24x16 u_multiplier (
      .clk        (datapath_clk),
      .rst_n      (rst_n),
      .a          (operand_a),
      .b          (operand_b),
      .b_unsigned (operand_unsigned),
      .product    (product[i])
    );
  end

  // SOLVER
  logic        queue_room;
  logic        oldest_valid;
  logic [2:0]  oldest_tag;
  logic [31:0] oldest_target_x;
  logic [31:0] oldest_target_y;
  logic [15:0] oldest_tangent_x;
  logic [15:0] oldest_tangent_y;
  logic        oldest_stale;
  logic        second_valid;
  logic [2:0]  second_tag;
  logic [31:0] second_target_x;
  logic [31:0] second_target_y;
  logic [15:0] second_tangent_x;
  logic [15:0] second_tangent_y;
  logic        second_stale;
  logic        result_fresh;
  logic        result_valid;
  logic        result_new;
  logic [2:0]  result_tag;
  logic [31:0] result_target_x;
  logic [31:0] result_target_y;
  logic [15:0] result_tangent_x;
  logic [15:0] result_tangent_y;
  logic [1:0]  result_state;
  logic [25:0] result_time;
  logic [5:0]  result_fine;

  crossing_solver #(.MULTIPLIERS(MULTIPLIERS)) u_solver (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .clear             (clear | stop_path),
    .cycle             (cycle),
    .cycle_next        (cycle_next),
    .now               (now),
    .estimate_valid    (estimate_valid),
    .x_p               (x_p),
    .x_v               (x_v),
    .x_a               (x_a),
    .x_t               (x_t),
    .y_p               (y_p),
    .y_v               (y_v),
    .y_a               (y_a),
    .y_t               (y_t),
    .target_valid      (target_valid & busy),
    .target_x          (target_x),
    .target_y          (target_y),
    .target_tangent_x  (target_tangent_x),
    .target_tangent_y  (target_tangent_y),
    .target_taken      (target_taken),
    .queue_room        (queue_room),
    .queue_count       (queue_count),
    .oldest_valid      (oldest_valid),
    .oldest_tag        (oldest_tag),
    .oldest_target_x   (oldest_target_x),
    .oldest_target_y   (oldest_target_y),
    .oldest_tangent_x  (oldest_tangent_x),
    .oldest_tangent_y  (oldest_tangent_y),
    .oldest_stale      (oldest_stale),
    .second_valid      (second_valid),
    .second_tag        (second_tag),
    .second_target_x   (second_target_x),
    .second_target_y   (second_target_y),
    .second_tangent_x  (second_tangent_x),
    .second_tangent_y  (second_tangent_y),
    .second_stale      (second_stale),
    .estimate_corrected (estimate_corrected),
    .multiply_a        (solver_a),
    .multiply_b        (solver_b),
    .multiply_unsigned (solver_unsigned),
    .product           (product),
    .result_valid      (result_valid),
    .result_new        (result_new),
    .result_tag        (result_tag),
    .result_target_x   (result_target_x),
    .result_target_y   (result_target_y),
    .result_tangent_x  (result_tangent_x),
    .result_tangent_y  (result_tangent_y),
    .result_state      (result_state),
    .result_time       (result_time),
    .result_fine       (result_fine),
    .result_fresh      (result_fresh),
    .busy              (solver_busy)
  );

  // SCHEDULER
  logic fired;
  logic late_event;
  logic guard_event;

  pulse_scheduler u_scheduler (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .clear                  (clear),
    .flush                  (stop_path),
    .test_mode              (test_mode),
    .now                    (now),
    .host_time              (host_time),
    .spacing                (spacing),
    .gate_width             (gate_width),
    .queue_room             (queue_room),
    .queue_count            (queue_count),
    .oldest_valid           (oldest_valid),
    .oldest_tag             (oldest_tag),
    .oldest_target_x        (oldest_target_x),
    .oldest_target_y        (oldest_target_y),
    .oldest_tangent_x       (oldest_tangent_x),
    .oldest_tangent_y       (oldest_tangent_y),
    .oldest_stale           (oldest_stale),
    .second_valid           (second_valid),
    .second_tag             (second_tag),
    .second_target_x        (second_target_x),
    .second_target_y        (second_target_y),
    .second_tangent_x       (second_tangent_x),
    .second_tangent_y       (second_tangent_y),
    .second_stale           (second_stale),
    .estimate_corrected     (estimate_corrected),
    .result_valid           (result_valid & ~stop_path),
    .result_new             (result_new),
    .result_tag             (result_tag),
    .result_target_x        (result_target_x),
    .result_target_y        (result_target_y),
    .result_tangent_x       (result_tangent_x),
    .result_tangent_y       (result_tangent_y),
    .result_state           (result_state),
    .result_time            (result_time),
    .result_fine            (result_fine),
    .result_fresh           (result_fresh),
    .gate                   (gate),
    .fine                   (fine),
    .fired                  (fired),
    .late_event             (late_event),
    .guard_event            (guard_event),
    .log_level              (log_level),
    .log_pop                (log_pop),
    .log_read_word          (log_read_word),
    .log_read_valid         (log_read_valid),
    .log_read_corrected     (log_read_corrected),
    .log_read_uncorrectable (log_read_uncorrectable),
    .log_count              (log_count),
    .log_overflow           (log_overflow),
    .log_lost               (log_lost),
    .log_level_event        (log_level_event),
    .log_overflow_event     (log_overflow_event),
    .log_flip_armed         (log_flip_armed),
    .log_flip_mask          (log_flip_mask),
    .log_flip_used          (log_flip_used)
  );

  // COUNTERS
  function automatic logic [7:0] add_saturate8(input logic [7:0] count, input logic [1:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + 9'(increment);
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_frames_x    <= '0;
      bad_frames_y    <= '0;
      corrected_words <= '0;
      dropped_headers <= '0;
      pulses          <= '0;
      late_pulses     <= '0;
      guarded_pulses  <= '0;
    end else if (clear) begin
      bad_frames_x    <= '0;
      bad_frames_y    <= '0;
      corrected_words <= '0;
      dropped_headers <= '0;
      pulses          <= '0;
      late_pulses     <= '0;
      guarded_pulses  <= '0;
    end else begin
      bad_frames_x    <= add_saturate8(bad_frames_x, {1'b0, x_frame_error});
      bad_frames_y    <= add_saturate8(bad_frames_y, {1'b0, y_frame_error});
      corrected_words <= add_saturate8(corrected_words, stepper_corrected);
      dropped_headers <= add_saturate8(dropped_headers, {1'b0, record_dropped});
      if (fired) begin
        pulses <= pulses + 32'd1;
      end
      if (late_event && late_pulses != 16'hffff) begin
        late_pulses <= late_pulses + 16'd1;
      end
      if (guard_event && guarded_pulses != 16'hffff) begin
        guarded_pulses <= guarded_pulses + 16'd1;
      end
    end
  end

endmodule
