// Pulse queue, time compare, spacing guard, gate and pulse log of one head.
module pulse_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        flush,
  input  logic        test_mode,
  input  logic [25:0] now,
  input  logic [25:0] host_time,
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
  output logic        oldest_stale,                 // oldest entry wants a re-solve from the newest correction
  input  logic        estimate_corrected,
  output logic        second_valid,
  output logic [2:0]  second_tag,
  output logic [31:0] second_target_x,
  output logic [31:0] second_target_y,
  output logic [15:0] second_tangent_x,
  output logic [15:0] second_tangent_y,
  output logic        second_stale,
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
  input  logic        result_fresh,                 // no correction since the solve sampled the estimate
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
  output logic        log_overflow_event,
  input  logic        log_flip_armed,
  input  logic [31:0] log_flip_mask,
  output logic        log_flip_used
);

  localparam logic [1:0] SCHEDULED = 2'd1;
  localparam logic [1:0] LATE      = 2'd2;
  localparam logic [15:0] GUARD_MAX = 16'hffff;
  localparam logic [9:0] LOG_DEPTH = 10'd512;
  // A re-solve takes up to two solve intervals of 26 cycles to land, so an
  // entry due sooner keeps its solve and fires on it.
  localparam logic [25:0] REFRESH_HORIZON = 26'd54;
  localparam logic [7:0] SLOT_0 = 8'b0000_0001;
  localparam logic [7:0] SLOT_1 = 8'b0000_0010;
  localparam logic [7:0] SLOT_2 = 8'b0000_0100;

  // QUEUE STORAGE
  logic [31:0] target_x [8];
  logic [31:0] target_y [8];
  logic [15:0] tangent_x [8];
  logic [15:0] tangent_y [8];
  logic [1:0]  entry_state [8];
  logic [25:0] entry_launch [8];          // pulse time less one
  logic [5:0]  entry_fine [8];
  logic [7:0]  entry_fresh;
  logic        oldest_fresh;               // copies of the two oldest entries' flags
  logic        second_fresh;

  // QUEUE POINTERS
  logic [2:0]  head;
  logic [2:0]  second_slot;
  logic [3:0]  count;
  // The slot multiplexers and slot writes take one-hot pointers straight
  // from flops. Each field group has its own copy of a select, which keeps
  // the fanout of every select flop small. The copies are kept, since
  // synthesis would otherwise merge the equal flops.
  (* keep *) logic [7:0] next_target_select;
  (* keep *) logic [7:0] next_entry_select;
  (* keep *) logic [7:0] third_target_select;
  (* keep *) logic [7:0] third_entry_select;
  (* keep *) logic [7:0] tail_target_select;
  (* keep *) logic [7:0] tail_entry_select;
  logic [7:0]  tag_select;
  logic [7:0]  target_write;
  logic [7:0]  entry_write;
  logic [3:0]  count_next;
  logic        count_zero;
  logic        count_one;
  logic        count_two;
  logic        count_full;

  // SLOT READS
  logic [31:0] next_target_x;
  logic [31:0] next_target_y;
  logic [15:0] next_tangent_x;
  logic [15:0] next_tangent_y;
  logic [1:0]  next_state;
  logic [25:0] next_launch;
  logic [5:0]  next_fine;
  logic        next_fresh;
  logic [31:0] third_target_x;
  logic [31:0] third_target_y;
  logic [15:0] third_tangent_x;
  logic [15:0] third_tangent_y;
  logic [1:0]  third_state;
  logic [25:0] third_launch;
  logic        third_fresh;

  logic        same_entry;                 // oldest slot holds the target and tangent of the result
  logic        same_second;
  logic        update_oldest;
  logic        update_second;
  logic [1:0]  second_state;
  logic [25:0] second_launch;
  logic [25:0] second_ahead;
  logic        push;
  logic        push_first;                 // push into an empty queue
  logic        push_second;
  logic        push_third;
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
  logic        fire_ready;
  logic        blocked;
  logic        held;                       // oldest was due and blocked
  logic        arrived;                    // oldest entry changed in the last cycle
  logic        stale_hold;                 // oldest came in due on a stale solve
  logic        stale_due;
  logic [25:0] ahead;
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
  logic [31:0] log_flip;
  logic        fetch_issued;
  logic        fetch_arrived;
  logic [31:0] read_word;
  logic [25:0] read_data;

  // QUEUE CONTROL
  // The tail is the head plus the count, so a push lands next to the oldest
  // entry exactly when the count says so.
  assign push = result_valid && result_new && !flush && !count_full;
  assign push_first = push && count_zero;
  assign push_second = push && count_one;
  assign push_third = push && count_two;
  assign same_entry = (result_target_x == oldest_target_x) && (result_target_y == oldest_target_y) &&
                      (result_tangent_x == oldest_tangent_x) && (result_tangent_y == oldest_tangent_y);
  assign same_second = (result_target_x == second_target_x) && (result_target_y == second_target_y) &&
                       (result_tangent_x == second_tangent_x) && (result_tangent_y == second_tangent_y);
  assign update_oldest = result_valid && !result_new && !flush && oldest_valid && (result_tag == head) && same_entry;
  assign update_second = result_valid && !result_new && !flush && second_valid && (result_tag == second_slot) &&
                         same_second;
  assign update = update_oldest || update_second;
  assign pop = fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      second_slot <= 3'd1;
    end else if (clear || flush) begin
      head <= 3'd0;
      second_slot <= 3'd1;
    end else if (pop) begin
      head <= head + 3'd1;
      second_slot <= second_slot + 3'd1;
    end
  end

  // COUNT
  // The count decodes select the copy loads and gate fire, so they are kept
  // as flops beside the count.
  assign count_next = (clear || flush) ? 4'd0 : count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      count_zero <= 1'b1;
      count_one <= 1'b0;
      count_two <= 1'b0;
      count_full <= 1'b0;
    end else begin
      count <= count_next;
      count_zero <= count_next == 4'd0;
      count_one <= count_next == 4'd1;
      count_two <= count_next == 4'd2;
      count_full <= count_next == 4'd8;
    end
  end

  // ONE-HOT POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_target_select <= SLOT_1;
      next_entry_select <= SLOT_1;
      third_target_select <= SLOT_2;
      third_entry_select <= SLOT_2;
      tail_target_select <= SLOT_0;
      tail_entry_select <= SLOT_0;
    end else if (clear || flush) begin
      next_target_select <= SLOT_1;
      next_entry_select <= SLOT_1;
      third_target_select <= SLOT_2;
      third_entry_select <= SLOT_2;
      tail_target_select <= SLOT_0;
      tail_entry_select <= SLOT_0;
    end else begin
      if (pop) begin
        next_target_select <= {next_target_select[6:0], next_target_select[7]};
        next_entry_select <= {next_entry_select[6:0], next_entry_select[7]};
        third_target_select <= {third_target_select[6:0], third_target_select[7]};
        third_entry_select <= {third_entry_select[6:0], third_entry_select[7]};
      end
      if (push) begin
        tail_target_select <= {tail_target_select[6:0], tail_target_select[7]};
        tail_entry_select <= {tail_entry_select[6:0], tail_entry_select[7]};
      end
    end
  end

  // SLOT WRITES
  // A push and an update never meet, since one needs a new result and the
  // other an old one, and both write the result's fields.
  assign tag_select = 8'b1 << result_tag;
  assign target_write = tail_target_select & {8{push}};
  assign entry_write = (tail_entry_select & {8{push}}) | (tag_select & {8{update}});

  // The gate flop is set in the cycle before the pulse time, so entries keep
  // that launch cycle instead of the time.
  assign result_launch = result_time - 26'd1;

  // Entries are plain registers without reset, since an entry is read only
  // after a push has written it.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (target_write[slot]) begin
        target_x[slot] <= result_target_x;
        target_y[slot] <= result_target_y;
        tangent_x[slot] <= result_tangent_x;
        tangent_y[slot] <= result_tangent_y;
      end
    end
  end

  // An update of the entry that fires in this cycle writes a slot that is
  // no longer in the queue, which is harmless and keeps fire off this path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        entry_state[slot] <= 2'd0;
        entry_launch[slot] <= 26'd0;
        entry_fine[slot] <= 6'd0;
      end
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (entry_write[slot]) begin
          entry_state[slot] <= result_state;
          entry_launch[slot] <= result_launch;
          entry_fine[slot] <= result_fine;
        end
      end
    end
  end

  // FRESHNESS
  // A correction makes every queued solve stale. A clear in the same cycle
  // as a write wins, since the result was solved from the older estimate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_fresh <= 8'd0;
    end else if (estimate_corrected) begin
      entry_fresh <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (entry_write[slot]) begin
          entry_fresh[slot] <= result_fresh;
        end
      end
    end
  end

  // SLOT MULTIPLEXERS
  always_comb begin
    next_target_x = '0;
    next_target_y = '0;
    next_tangent_x = '0;
    next_tangent_y = '0;
    next_state = '0;
    next_launch = '0;
    next_fine = '0;
    next_fresh = 1'b0;
    third_target_x = '0;
    third_target_y = '0;
    third_tangent_x = '0;
    third_tangent_y = '0;
    third_state = '0;
    third_launch = '0;
    third_fresh = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      next_target_x |= target_x[slot] & {32{next_target_select[slot]}};
      next_target_y |= target_y[slot] & {32{next_target_select[slot]}};
      next_tangent_x |= tangent_x[slot] & {16{next_target_select[slot]}};
      next_tangent_y |= tangent_y[slot] & {16{next_target_select[slot]}};
      next_state |= entry_state[slot] & {2{next_entry_select[slot]}};
      next_launch |= entry_launch[slot] & {26{next_entry_select[slot]}};
      next_fine |= entry_fine[slot] & {6{next_entry_select[slot]}};
      next_fresh |= entry_fresh[slot] & next_entry_select[slot];
      third_target_x |= target_x[slot] & {32{third_target_select[slot]}};
      third_target_y |= target_y[slot] & {32{third_target_select[slot]}};
      third_tangent_x |= tangent_x[slot] & {16{third_target_select[slot]}};
      third_tangent_y |= tangent_y[slot] & {16{third_target_select[slot]}};
      third_state |= entry_state[slot] & {2{third_entry_select[slot]}};
      third_launch |= entry_launch[slot] & {26{third_entry_select[slot]}};
      third_fresh |= entry_fresh[slot] & third_entry_select[slot];
    end
  end

  // The flags of the two oldest entries are also kept as copies, which keeps
  // the slot multiplexer out of the fire and choice paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_fresh <= 1'b0;
      second_fresh <= 1'b0;
    end else if (estimate_corrected) begin
      oldest_fresh <= 1'b0;
      second_fresh <= 1'b0;
    end else if (pop) begin
      if (push_second || update_second) begin
        oldest_fresh <= result_fresh;
      end else begin
        oldest_fresh <= next_fresh;
      end
      if (push_third) begin
        second_fresh <= result_fresh;
      end else begin
        second_fresh <= third_fresh;
      end
    end else begin
      if (push_first || update_oldest) begin
        oldest_fresh <= result_fresh;
      end
      if (push_second || update_second) begin
        second_fresh <= result_fresh;
      end
    end
  end

  // A stale entry is solved again when it has no time yet, when its time is
  // beyond the horizon, or when its time has passed.
  assign ahead = 26'(oldest_launch - now);
  assign oldest_stale = oldest_valid && !oldest_fresh &&
                        (oldest_state == 2'd0 || (oldest_state == SCHEDULED && ahead >= REFRESH_HORIZON));

  assign second_ahead = 26'(second_launch - now);
  assign second_stale = second_valid && !second_fresh &&
                        (second_state == 2'd0 || (second_state == SCHEDULED && second_ahead >= REFRESH_HORIZON));

  assign queue_room = !count_full;
  assign queue_count = count;
  assign oldest_valid = !count_zero;
  assign oldest_tag = head;
  assign second_valid = !count_zero && !count_one;
  assign second_tag = second_slot;

  // SECOND ENTRY COPY
  // The second oldest entry is solved again before it comes near its time,
  // so the solver and the update check read a registered copy of it too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_target_x <= '0;
      second_target_y <= '0;
      second_tangent_x <= '0;
      second_tangent_y <= '0;
      second_state <= 2'd0;
      second_launch <= 26'd0;
    end else if (pop) begin
      if (push_third) begin
        second_target_x <= result_target_x;
        second_target_y <= result_target_y;
        second_tangent_x <= result_tangent_x;
        second_tangent_y <= result_tangent_y;
        second_state <= result_state;
        second_launch <= result_launch;
      end else begin
        second_target_x <= third_target_x;
        second_target_y <= third_target_y;
        second_tangent_x <= third_tangent_x;
        second_tangent_y <= third_tangent_y;
        second_state <= third_state;
        second_launch <= third_launch;
      end
    end else if (push_second) begin
      second_target_x <= result_target_x;
      second_target_y <= result_target_y;
      second_tangent_x <= result_tangent_x;
      second_tangent_y <= result_tangent_y;
      second_state <= result_state;
      second_launch <= result_launch;
    end else if (update_second) begin
      second_state <= result_state;
      second_launch <= result_launch;
    end
  end

  // OLDEST ENTRY COPY
  // The compare reads a registered copy of the oldest entry's state, launch
  // cycle and fine code, which keeps the slot multiplexer out of the
  // one-cycle fire path.
  // The copy follows a pop, a push into an empty queue and an update. The
  // target and tangent copy also keeps the slot multiplexer out of the
  // update check and the solver's operand path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_target_x <= '0;
      oldest_target_y <= '0;
      oldest_tangent_x <= '0;
      oldest_tangent_y <= '0;
    end else if (pop) begin
      if (push_second) begin
        oldest_target_x <= result_target_x;
        oldest_target_y <= result_target_y;
        oldest_tangent_x <= result_tangent_x;
        oldest_tangent_y <= result_tangent_y;
      end else begin
        oldest_target_x <= next_target_x;
        oldest_target_y <= next_target_y;
        oldest_tangent_x <= next_tangent_x;
        oldest_tangent_y <= next_tangent_y;
      end
    end else if (push_first) begin
      oldest_target_x <= result_target_x;
      oldest_target_y <= result_target_y;
      oldest_tangent_x <= result_tangent_x;
      oldest_tangent_y <= result_tangent_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_state <= 2'd0;
      oldest_launch <= 26'd0;
      oldest_fine <= 6'd0;
    end else if (pop) begin
      if (push_second || update_second) begin
        oldest_state <= result_state;
        oldest_launch <= result_launch;
        oldest_fine <= result_fine;
      end else begin
        oldest_state <= next_state;
        oldest_launch <= next_launch;
        oldest_fine <= next_fine;
      end
    end else if (push_first || update_oldest) begin
      oldest_state <= result_state;
      oldest_launch <= result_launch;
      oldest_fine <= result_fine;
    end
  end

  // TIME COMPARE AND GUARD
  assign due = (oldest_state == LATE) || (oldest_state == SCHEDULED && 26'(now - oldest_launch) < 26'h200_0000);
  assign guard_open = (guard >= spacing) && !gate;
  // An entry that becomes the oldest already due on a stale solve waits for
  // its re-solve, since an old estimate can place the crossing far too early.
  assign stale_due = (oldest_state == SCHEDULED) && due && !oldest_fresh;
  assign blocked = stale_hold || (arrived && oldest_state == SCHEDULED && !oldest_fresh);

  // Fire selects the copy loads of some 250 flops, so everything but the
  // time compare and the guard is gathered ahead of the last gate.
  assign fire_ready = oldest_valid && !blocked && !flush && !test_mode;
  assign fire = due && guard_open && fire_ready;
  assign on_time = (oldest_state == SCHEDULED) && (now == oldest_launch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      stale_hold <= 1'b0;
    end else if (clear || flush) begin
      arrived <= 1'b0;
      stale_hold <= 1'b0;
    end else begin
      arrived <= pop || push_first;
      if (pop || update_oldest) begin
        stale_hold <= 1'b0;
      end else if (arrived && stale_due && oldest_valid) begin
        stale_hold <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (clear || flush || pop || update_oldest) begin
      held <= 1'b0;
    end else if (oldest_valid && due && !guard_open && !blocked) begin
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
  // fired pulse, which keeps the log off the fire path. host_time then
  // reads the pulse's rise time.
  assign log_full = log_count == LOG_DEPTH;
  assign log_write = fired && !log_full;
  assign pop_serve = log_pop && log_count != 10'd0;

  secded32_encode u_encode (
    .data (host_time),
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

  // ERROR INJECTION
  // A word written as the log is cleared is lost, so it does not use up the
  // request.
  assign log_flip = log_flip_mask & {32{log_flip_armed}};
  assign log_flip_used = log_write && log_flip_armed && !clear;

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
        sram_write_data <= encoded_time ^ log_flip;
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
