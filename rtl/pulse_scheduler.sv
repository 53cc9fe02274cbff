// Pulse queue, time compare, spacing guard, gate and pulse log of one head.
module pulse_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        flush,
  input  logic        test_mode,
  input  logic [25:0] now,
  input  logic [15:0] spacing,
  input  logic [7:0]  gate_width,
  output logic        queue_room,
  output logic [3:0]  queue_count,
  output logic        oldest_valid,
  output logic [2:0]  oldest_tag,
  output logic [31:0] oldest_target_x,
  output logic [31:0] oldest_target_y,
  output logic [15:0] oldest_tangent_x,
  output logic [15:0] oldest_tangent_y,
  input  logic        result_valid,
  input  logic        result_new,
  input  logic [2:0]  result_tag,
  input  logic [31:0] result_target_x,
  input  logic [31:0] result_target_y,
  input  logic [15:0] result_tangent_x,
  input  logic [15:0] result_tangent_y,
  input  logic [1:0]  result_state,
  input  logic [25:0] result_time,
  input  logic [5:0]  result_fine,
  output logic        gate,
  output logic [5:0]  fine,
  output logic        fired,
  output logic        late_event,
  output logic        guard_event,
  input  logic [9:0]  log_level,
  input  logic        log_pop,
  output logic [31:0] log_read_word,
  output logic        log_read_valid,
  output logic        log_read_corrected,
  output logic        log_read_uncorrectable,
  output logic [9:0]  log_count,
  output logic        log_overflow,
  output logic [11:0] log_lost,
  output logic        log_level_event,
  output logic        log_overflow_event
);

  localparam logic [1:0] SCHEDULED = 2'd1;
  localparam logic [1:0] LATE      = 2'd2;
  localparam logic [15:0] GUARD_MAX = 16'hffff;
  localparam logic [9:0] LOG_DEPTH = 10'd512;

  // QUEUE STORAGE
  logic [31:0] target_x [8];
  logic [31:0] target_y [8];
  logic [15:0] tangent_x [8];
  logic [15:0] tangent_y [8];
  logic [1:0]  entry_state [8];
  logic [25:0] entry_launch [8];          // pulse time less one
  logic [5:0]  entry_fine [8];

  logic [2:0]  head;
  logic [3:0]  count;
  logic [2:0]  tail;
  logic        same_entry;                 // oldest slot holds the target and tangent of the result
  logic [2:0]  next_slot;
  logic        push;
  logic        update;
  logic        pop;

  // FIRING
  logic [1:0]  oldest_state;
  logic [25:0] oldest_launch;
  logic [5:0]  oldest_fine;
  logic [25:0] result_launch;
  logic        due;
  logic        guard_open;
  logic        fire;
  logic        held;                       // oldest was due and blocked
  logic        on_time;
  logic [15:0] guard;                      // cycles from the last rise to a rise in the next cycle
  logic [7:0]  gate_left;

  // LOG
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        log_full;
  logic        log_write;
  logic        pop_serve;
  logic        fetch;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;
  logic [31:0] encoded_time;
  logic        fetch_issued;
  logic        fetch_arrived;
  logic [31:0] read_word;
  logic [25:0] read_data;

  // QUEUE CONTROL
  assign tail = head + count[2:0];
  assign next_slot = head + 3'd1;
  assign push = result_valid && result_new && !flush && (count != 4'd8);
  assign same_entry = (result_target_x == target_x[head]) && (result_target_y == target_y[head]) &&
                      (result_tangent_x == tangent_x[head]) && (result_tangent_y == tangent_y[head]);
  assign update = result_valid && !result_new && !flush && oldest_valid && (result_tag == head) && same_entry;
  assign pop = fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      count <= 4'd0;
    end else if (clear || flush) begin
      head <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // The gate flop is set in the cycle before the pulse time, so entries keep
  // that launch cycle instead of the time.
  assign result_launch = result_time - 26'd1;

  // Entries are plain registers without reset, since an entry is read only
  // after a push has written it.
  always_ff @(posedge clk) begin
    if (push) begin
      target_x[tail] <= result_target_x;
      target_y[tail] <= result_target_y;
      tangent_x[tail] <= result_tangent_x;
      tangent_y[tail] <= result_tangent_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        entry_state[slot] <= 2'd0;
        entry_launch[slot] <= 26'd0;
        entry_fine[slot] <= 6'd0;
      end
    end else if (push) begin
      entry_state[tail] <= result_state;
      entry_launch[tail] <= result_launch;
      entry_fine[tail] <= result_fine;
    end else if (update) begin
      // An update of the entry that fires in this cycle writes a slot that is
      // no longer in the queue, which is harmless and keeps fire off this path.
      entry_state[head] <= result_state;
      entry_launch[head] <= result_launch;
      entry_fine[head] <= result_fine;
    end
  end

  assign queue_room = count != 4'd8;
  assign queue_count = count;
  assign oldest_valid = count != 4'd0;
  assign oldest_tag = head;
  assign oldest_target_x = target_x[head];
  assign oldest_target_y = target_y[head];
  assign oldest_tangent_x = tangent_x[head];
  assign oldest_tangent_y = tangent_y[head];

  // OLDEST ENTRY COPY
  // The compare reads a registered copy of the oldest entry's state, launch
  // cycle and fine code, which keeps the slot multiplexer out of the
  // one-cycle fire path.
  // The copy follows a pop, a push into an empty queue and an update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_state <= 2'd0;
      oldest_launch <= 26'd0;
      oldest_fine <= 6'd0;
    end else if (pop) begin
      if (push && tail == next_slot) begin
        oldest_state <= result_state;
        oldest_launch <= result_launch;
        oldest_fine <= result_fine;
      end else begin
        oldest_state <= entry_state[next_slot];
        oldest_launch <= entry_launch[next_slot];
        oldest_fine <= entry_fine[next_slot];
      end
    end else if ((push && tail == head) || update) begin
      oldest_state <= result_state;
      oldest_launch <= result_launch;
      oldest_fine <= result_fine;
    end
  end

  // TIME COMPARE AND GUARD
  assign due = (oldest_state == LATE) || (oldest_state == SCHEDULED && 26'(now - oldest_launch) < 26'h200_0000);
  assign guard_open = (guard >= spacing) && !gate;
  assign fire = oldest_valid && due && guard_open && !flush && !test_mode;
  assign on_time = (oldest_state == SCHEDULED) && (now == oldest_launch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (clear || flush || pop || update) begin
      held <= 1'b0;
    end else if (oldest_valid && due && !guard_open) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= GUARD_MAX;
    end else if (clear) begin
      guard <= GUARD_MAX;
    end else if (fire) begin
      guard <= 16'd1;
    end else if (guard != GUARD_MAX) begin
      guard <= guard + 16'd1;
    end
  end

  // GATE AND FINE CODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= 1'b0;
      gate_left <= 8'd0;
      fine <= 6'd0;
      fired <= 1'b0;
      late_event <= 1'b0;
      guard_event <= 1'b0;
    end else if (clear) begin
      gate <= 1'b0;
      gate_left <= 8'd0;
      fine <= 6'd0;
      fired <= 1'b0;
      late_event <= 1'b0;
      guard_event <= 1'b0;
    end else begin
      fired <= fire;
      late_event <= fire && !on_time && !(oldest_state == SCHEDULED && held);
      guard_event <= fire && oldest_state == SCHEDULED && held;

      if (fire) begin
        gate <= 1'b1;
        gate_left <= (gate_width == 8'd0) ? 8'd0 : gate_width - 8'd1;
        fine <= on_time ? oldest_fine : 6'd0;
      end else if (flush || test_mode || gate_left == 8'd0) begin
        gate <= 1'b0;
        gate_left <= 8'd0;
      end else begin
        gate_left <= gate_left - 8'd1;
      end
    end
  end

  // LOG WRITE
  // The log is written in the gate's first high cycle, from the registered
  // fired pulse, which keeps the log off the fire path. The time base then
  // reads the pulse's rise time.
  assign log_full = log_count == LOG_DEPTH;
  assign log_write = fired && !log_full;
  assign pop_serve = log_pop && log_count != 10'd0;

  secded32_encode u_encode (
    .data (now),
    .word (encoded_time)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      log_count <= 10'd0;
      log_overflow <= 1'b0;
      log_lost <= 12'd0;
      log_level_event <= 1'b0;
      log_overflow_event <= 1'b0;
    end else if (clear) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      log_count <= 10'd0;
      log_overflow <= 1'b0;
      log_lost <= 12'd0;
      log_level_event <= 1'b0;
      log_overflow_event <= 1'b0;
    end else begin
      log_level_event <= log_write && (log_count + 10'd1 >= log_level);
      log_overflow_event <= fired && log_full;

      if (log_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (pop_serve) begin
        read_pointer <= read_pointer + 9'd1;
      end
      log_count <= log_count + {9'd0, log_write} - {9'd0, pop_serve};

      if (fired && log_full) begin
        log_overflow <= 1'b1;
        if (log_lost != 12'hfff) begin
          log_lost <= log_lost + 12'd1;
        end
      end
    end
  end

  // LOG PREFETCH
  // The oldest entry is read ahead and shown until it is popped. A pop kills
  // any read in flight, because it was for the entry just removed, and the
  // next read starts in the cycle after. A write takes the port first.
  assign fetch = (log_count != 10'd0) && !log_read_valid && !fetch_issued && !fetch_arrived &&
                 !log_write && !log_pop;

  // SRAM PORT
  // Every macro input comes straight from a register beside the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 9'd0;
      sram_write_data <= 32'd0;
    end else begin
      sram_enable <= log_write || fetch;
      sram_write <= log_write;
      if (log_write) begin
        sram_address <= write_pointer;
        sram_write_data <= encoded_time;
      end else if (fetch) begin
        sram_address <= read_pointer;
      end
    end
  end

  sram_512x32 u_log_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // LOG READ
  // The macro's output settles late in the cycle after its read edge, so it
  // is registered without logic and decoded in the cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      fetch_arrived <= 1'b0;
      log_read_valid <= 1'b0;
      read_word <= 32'd0;
    end else if (clear || log_pop) begin
      fetch_issued <= 1'b0;
      fetch_arrived <= 1'b0;
      log_read_valid <= 1'b0;
    end else begin
      fetch_issued <= fetch;
      fetch_arrived <= fetch_issued;
      if (fetch_arrived) begin
        log_read_valid <= 1'b1;
        read_word <= sram_read_data;
      end
    end
  end

  secded32_decode u_decode (
    .word          (read_word),
    .data          (read_data),
    .corrected     (log_read_corrected),
    .uncorrectable (log_read_uncorrectable)
  );

  assign log_read_word = {read_word[31:26], read_data};

endmodule
