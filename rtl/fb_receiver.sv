// Receiver for one axis of position feedback frames.
module fb_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        line,
  input  logic [25:0] now,
  output logic        start_seen,
  output logic [25:0] start_stamp,
  output logic        frame_valid,
  output logic        frame_error,
  output logic [23:0] position
);

  localparam logic [6:0] BIT_LENGTH = 7'd94;  // sixteenths of a cycle
  localparam logic [6:0] HALF_BIT   = 7'd47;
  localparam logic [6:0] STEP       = 7'd16;
  localparam logic [5:0] STOP_BIT   = 6'd33;
  localparam logic [7:0] CRC_POLY   = 8'h07;
  localparam logic [4:0] IDLE_CYCLES = 5'd26;
  localparam logic [5:0] REPEAT_WAIT = 6'd55;

  logic       line_sync;
  logic       line_last;
  logic       edge_seen;
  logic       falling;
  logic [4:0] idle_count;      // cycles of high line, saturating
  logic       line_idle;
  logic       start;
  logic       stop_sample;
  logic       frame_good;
  logic       last_bad;        // the last frame reported was bad
  logic [5:0] wait_count;
  logic       in_frame;
  logic [6:0] phase;           // sixteenths since the last bit centre
  logic [6:0] phase_base;
  logic [6:0] phase_sum;
  logic       sample;
  logic [5:0] bit_index;       // 0 start, 1 to 24 position, 25 to 32 CRC, 33 stop
  logic [23:0] shift;
  logic [7:0] crc;
  logic [7:0] crc_next;

  // LINE SYNCHRONIZER
  // A line held low through reset gives no start edge, since the synchronizer
  // and the edge flop come out of reset low.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line),
    .q     (line_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last <= 1'b0;
    end else begin
      line_last <= line_sync;
    end
  end

  assign edge_seen = line_sync != line_last;
  assign falling = line_last && !line_sync;

  // IDLE LINE AND WAIT
  // The idle count keeps running through a soft reset, since the synchronizer does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 5'd0;
    end else if (!line_sync) begin
      idle_count <= 5'd0;
    end else if (idle_count != IDLE_CYCLES) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  assign line_idle = idle_count == IDLE_CYCLES;
  assign start = !in_frame && falling && line_idle && wait_count == 6'd0;
  assign stop_sample = sample && bit_index == STOP_BIT;
  assign frame_good = line_sync && crc == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bad <= 1'b0;
      wait_count <= 6'd0;
    end else if (clear) begin
      last_bad <= 1'b0;
      wait_count <= 6'd0;
    end else begin
      if (stop_sample) begin
        last_bad <= !frame_good;
      end

      if (stop_sample && !frame_good && last_bad) begin
        wait_count <= REPEAT_WAIT;
      end else if (wait_count != 6'd0) begin
        wait_count <= wait_count - 6'd1;
      end
    end
  end

  // BIT TIMER
  assign phase_base = (edge_seen || !in_frame) ? HALF_BIT : phase;
  assign phase_sum = phase_base + STEP;
  assign sample = in_frame && (phase_sum >= BIT_LENGTH);

  // CRC OVER POSITION AND RECEIVED CRC
  assign crc_next = {crc[6:0], 1'b0} ^ ((crc[7] ^ line_sync) ? CRC_POLY : 8'h00);

  // FRAMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      phase <= 7'd0;
      bit_index <= 6'd0;
      shift <= 24'd0;
      crc <= 8'd0;
    end else if (clear) begin
      in_frame <= 1'b0;
      phase <= 7'd0;
      bit_index <= 6'd0;
      shift <= 24'd0;
      crc <= 8'd0;
    end else begin
      phase <= sample ? phase_sum - BIT_LENGTH : phase_sum;

      if (!in_frame) begin
        in_frame <= start;
        bit_index <= 6'd0;
        crc <= 8'd0;
      end else if (sample) begin
        bit_index <= bit_index + 6'd1;

        if (bit_index == 6'd0 && line_sync) begin
          in_frame <= 1'b0;
        end

        if (bit_index >= 6'd1 && bit_index <= 6'd24) begin
          shift <= {shift[22:0], line_sync};
        end

        if (bit_index >= 6'd1 && bit_index <= 6'd32) begin
          crc <= crc_next;
        end

        if (bit_index == STOP_BIT) begin
          in_frame <= 1'b0;
        end
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_stamp <= 26'd0;
      frame_valid <= 1'b0;
      frame_error <= 1'b0;
      position <= 24'd0;
    end else if (clear) begin
      start_seen <= 1'b0;
      start_stamp <= 26'd0;
      frame_valid <= 1'b0;
      frame_error <= 1'b0;
      position <= 24'd0;
    end else begin
      start_seen <= start;
      frame_valid <= 1'b0;
      frame_error <= 1'b0;

      // The pin fell two cycles before the synchronized edge is seen.
      if (start) begin
        start_stamp <= now - 26'd2;
      end

      if (stop_sample) begin
        if (frame_good) begin
          frame_valid <= 1'b1;
          position <= shift;
        end else begin
          frame_error <= 1'b1;
        end
      end
    end
  end

endmodule
