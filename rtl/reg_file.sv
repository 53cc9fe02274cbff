// Core-domain register file behind the SPI port, with interrupts and log read-out.
module reg_file #(
  parameter int MULTIPLIERS = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // SPI handshake
  input  logic             spi_cs_n,
  output logic             spi_ready,
  output logic             spi_release,
  input  logic             write_toggle,
  input  logic             read_toggle,
  input  logic             confirm_toggle,
  input  logic [6:0]       spi_address,
  input  logic [25:0]      spi_write_data,
  input  logic             spi_write_msb,
  output logic             read_ack,
  output logic [31:0]      read_data,

  // Chip control and status
  input  logic [25:0]      host_time,
  output logic             time_load,
  output logic [25:0]      time_value,
  input  logic             seg_reset_active,
  input  logic [15:0]      reset_drops,
  output logic [1:0]       head_reset,
  output logic             seg_reset,
  output logic             irq,

  // Error injection
  output logic             record_flip_armed,
  output logic [1:0]       record_flip_memory,
  output logic [63:0]      record_flip_mask,
  input  logic             record_flip_used,
  output logic [1:0]       log_flip_armed,
  output logic [31:0]      log_flip_mask,
  input  logic [1:0]       log_flip_used,

  // Head settings
  output logic [1:0][19:0] pitch,
  output logic [1:0][15:0] spacing,
  output logic [1:0][7:0]  gate_width,
  output logic [1:0][15:0] gain_p,
  output logic [1:0][15:0] gain_v,
  output logic [1:0][15:0] gain_a,
  output logic [1:0][9:0]  log_level,
  output logic [1:0]       arm_set,
  output logic [1:0]       arm_clear,
  output logic [1:0]       log_pop,

  // Head status
  input  logic [1:0]       busy,
  input  logic [1:0]       armed,
  input  logic [1:0]       underrun_error,
  input  logic [1:0]       record_error,
  input  logic [1:0]       aborted,
  input  logic [1:0][3:0]  queue_count,
  input  logic [1:0]       done_event,
  input  logic [1:0]       error_event,
  input  logic [1:0]       abort_event,
  input  logic [1:0]       log_level_event,
  input  logic [1:0]       log_overflow_event,
  input  logic [1:0]       record_dropped,
  input  logic [1:0][9:0]  read_pointer,
  input  logic [1:0][9:0]  write_pointer,
  input  logic [1:0][7:0]  bad_frames_x,
  input  logic [1:0][7:0]  bad_frames_y,
  input  logic [1:0][7:0]  corrected_words,
  input  logic [1:0][7:0]  dropped_headers,
  input  logic [1:0][31:0] pulses,
  input  logic [1:0][15:0] late_pulses,
  input  logic [1:0][15:0] guarded_pulses,
  input  logic [1:0][9:0]  log_count,
  input  logic [1:0]       log_overflow,
  input  logic [1:0][11:0] log_lost,
  input  logic [1:0][31:0] log_read_word,
  input  logic [1:0]       log_read_valid,
  input  logic [1:0]       log_read_corrected,
  input  logic [1:0]       log_read_uncorrectable
);

  localparam logic [31:0] CHIP_ID    = 32'h4155_4231;
  localparam logic [7:0]  INTERVAL   = 8'd26;
  localparam logic [7:0]  QUEUE_SIZE = 8'd8;

  logic              cs_n_synced;
  logic              write_synced;
  logic              read_synced;
  logic              confirm_synced;
  logic              write_seen;
  logic              read_seen;
  logic              confirm_seen;
  logic              write_strobe;
  logic              read_strobe;
  logic              confirm_strobe;
  logic [6:0]        host_address;
  logic [25:0]       host_data;
  logic              host_msb;
  logic              write_pending;
  logic              read_pending;
  logic              chip_access;
  logic              ecc_access;
  logic [1:0]        head_access;
  logic [3:0]        offset;
  logic [1:0]        head_write;
  logic              control_write;
  logic              irq_clear_write;
  logic              irq_enable_write;
  logic              ecc_write;
  logic              ecc_used;
  logic              ecc_armed;
  logic [5:0]        ecc_first;
  logic [5:0]        ecc_second;
  logic              ecc_both;
  logic [1:0]        ecc_memory;
  logic              ecc_log;                // damage a log word, not a record word
  logic              ecc_head;
  logic [63:0]       flip_decode;
  logic [63:0]       flip_mask;
  logic [31:0]       ecc_value;
  logic [1:0][5:0]   irq_status;
  logic [1:0][5:0]   irq_enable;
  logic [1:0][5:0]   irq_event;
  logic [1:0][1:0]   log_flags;
  logic [1:0][1:0]   held_flags;
  logic [1:0]        pop_pending;
  logic [1:0]        log_data_read;
  logic [31:0]       chip_value;
  logic [1:0][31:0]  head_value;
  logic [31:0]       read_value;

  // SPI REQUEST SYNCHRONIZERS
  sync_2ff u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_synced)
  );

  sync_2ff u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_synced)
  );

  sync_2ff u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_synced)
  );

  sync_2ff u_confirm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (confirm_toggle),
    .q     (confirm_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ready    <= 1'b0;
      spi_release  <= 1'b0;
      write_seen   <= 1'b0;
      read_seen    <= 1'b0;
      confirm_seen <= 1'b0;
    end else begin
      if (cs_n_synced) begin
        spi_ready <= 1'b1;
      end
      spi_release  <= cs_n_synced & ~spi_ready;
      write_seen   <= write_synced;
      read_seen    <= read_synced;
      confirm_seen <= confirm_synced;
    end
  end

  assign write_strobe   = write_synced ^ write_seen;
  assign read_strobe    = read_synced ^ read_seen;
  assign confirm_strobe = confirm_synced ^ confirm_seen;

  // REQUEST CAPTURE
  // Address and data are held by the SPI side from the request toggle until
  // the next frame, so they are taken here on the synchronized toggle alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_address  <= 7'd0;
      host_data     <= 26'd0;
      host_msb      <= 1'b0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      if (write_strobe | read_strobe) begin
        host_address <= spi_address;
      end
      if (write_strobe) begin
        host_data <= spi_write_data;
        host_msb  <= spi_write_msb;
      end
      write_pending <= write_strobe;
      read_pending  <= read_strobe;
    end
  end

  // ADDRESS DECODE
  assign chip_access    = (host_address[6:3] == 4'd0);
  assign ecc_access     = (host_address == 7'h08);
  assign head_access[0] = (host_address[6:4] == 3'b010);
  assign head_access[1] = (host_address[6:4] == 3'b100);
  assign offset         = host_address[3:0];

  assign control_write    = write_pending & chip_access & (host_address[2:0] == 3'd2);
  assign irq_clear_write  = write_pending & chip_access & (host_address[2:0] == 3'd4);
  assign irq_enable_write = write_pending & chip_access & (host_address[2:0] == 3'd5);
  assign ecc_write        = write_pending & ecc_access;

  // TIME BASE LOAD
  assign time_load  = write_pending & chip_access & (host_address[2:0] == 3'd7);
  assign time_value = host_data;

  // CHIP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_reset <= 2'b00;
      seg_reset  <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (control_write) begin
        head_reset <= host_data[1:0];
        seg_reset  <= host_data[2];
      end
      if (irq_enable_write) begin
        irq_enable[0] <= host_data[5:0];
        irq_enable[1] <= host_data[13:8];
      end
    end
  end

  // ERROR INJECTION
  // The flip mask is decoded as the request is written, so the consumers add
  // only an XOR to their memory write data. A consumer reports the request
  // used in the cycle it stores the damaged word, and a write in that cycle
  // wins, because the word took the request that was held until then.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip_decode[j] = (host_data[5:0] == 6'(j)) | (host_data[14] & (host_data[13:8] == 6'(j)));
    end
  end

  assign ecc_used = record_flip_used | (|log_flip_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_armed        <= 1'b0;
      ecc_first        <= 6'd0;
      ecc_second       <= 6'd0;
      ecc_both         <= 1'b0;
      ecc_memory       <= 2'd0;
      ecc_log          <= 1'b0;
      ecc_head         <= 1'b0;
      flip_mask        <= 64'd0;
    end else if (ecc_write) begin
      ecc_armed        <= host_msb;
      ecc_first        <= host_data[5:0];
      ecc_second       <= host_data[13:8];
      ecc_both         <= host_data[14];
      ecc_memory       <= host_data[17:16];
      ecc_log          <= host_data[20];
      ecc_head         <= host_data[21];
      flip_mask        <= flip_decode;
    end else if (ecc_used) begin
      ecc_armed <= 1'b0;
    end
  end

  // Bit numbers above 31 select no bit of a log word.
  assign record_flip_armed  = ecc_armed & ~ecc_log;
  assign record_flip_memory = ecc_memory;
  assign record_flip_mask   = flip_mask;
  assign log_flip_armed[0]  = ecc_armed & ecc_log & ~ecc_head;
  assign log_flip_armed[1]  = ecc_armed & ecc_log & ecc_head;
  assign log_flip_mask      = flip_mask[31:0];

  assign ecc_value = {ecc_armed, 9'd0, ecc_head, ecc_log, 2'd0, ecc_memory, 1'b0, ecc_both, ecc_second, 2'd0, ecc_first};

  // HEAD SETTINGS
  // Writes to a head's registers are ignored while that head is in reset.
  for (genvar n = 0; n < 2; n++) begin : g_head

    assign head_write[n] = write_pending & head_access[n] & ~head_reset[n];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pitch[n]      <= 20'd1024;
        spacing[n]    <= 16'd16;
        gate_width[n] <= 8'd4;
        gain_p[n]     <= 16'h8000;
        gain_v[n]     <= 16'h37b4;
        gain_a[n]     <= 16'hc15d;
        log_level[n]  <= 10'd256;
        arm_set[n]    <= 1'b0;
        arm_clear[n]  <= 1'b0;
      end else begin
        arm_set[n]   <= head_write[n] & (offset == 4'h0) & host_data[0];
        arm_clear[n] <= head_write[n] & (offset == 4'h0) & ~host_data[0];
        if (head_write[n]) begin
          case (offset)
            4'h2: pitch[n] <= host_data[19:0];
            4'h3: spacing[n] <= host_data[15:0];
            4'h4: gate_width[n] <= host_data[7:0];
            4'h5: gain_p[n] <= host_data[15:0];
            4'h6: gain_v[n] <= host_data[15:0];
            4'h7: gain_a[n] <= host_data[15:0];
            4'hE: log_level[n] <= host_data[9:0];
            default: ;
          endcase
        end
      end
    end

    // Head read values
    always_comb begin
      head_value[n] = 32'd0;
      case (offset)
        4'h0: head_value[n][0] = armed[n];
        4'h1: head_value[n] = {20'd0, queue_count[n], 3'd0, aborted[n], record_error[n], underrun_error[n], armed[n], busy[n]};
        4'h2: head_value[n][19:0] = pitch[n];
        4'h3: head_value[n][15:0] = spacing[n];
        4'h4: head_value[n][7:0] = gate_width[n];
        4'h5: head_value[n][15:0] = gain_p[n];
        4'h6: head_value[n][15:0] = gain_v[n];
        4'h7: head_value[n][15:0] = gain_a[n];
        4'h8: head_value[n] = {6'd0, write_pointer[n], 6'd0, read_pointer[n]};
        4'h9: head_value[n] = {dropped_headers[n], corrected_words[n], bad_frames_y[n], bad_frames_x[n]};
        4'hA: head_value[n] = pulses[n];
        4'hB: head_value[n] = {guarded_pulses[n], late_pulses[n]};
        4'hC: head_value[n] = {log_lost[n], 3'd0, log_overflow[n], 6'd0, log_count[n]};
        4'hD: head_value[n] = log_read_valid[n] ? log_read_word[n] : 32'd0;
        4'hE: head_value[n][9:0] = log_level[n];
        4'hF: head_value[n][1:0] = log_flags[n];
        default: ;
      endcase
    end

    // Log pop
    // A LOG_DATA read takes its word when the command byte ends but pops it
    // only when the frame reaches its 16th clock. A head reset in between
    // cancels the pop, because the log it was taken from is gone.
    assign log_data_read[n] = read_pending & head_access[n] & (offset == 4'hD) & log_read_valid[n];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pop_pending[n] <= 1'b0;
        held_flags[n]  <= 2'b00;
        log_flags[n]   <= 2'b00;
        log_pop[n]     <= 1'b0;
      end else begin
        log_pop[n] <= confirm_strobe & pop_pending[n] & ~head_reset[n];
        if (head_reset[n] | confirm_strobe) begin
          pop_pending[n] <= 1'b0;
        end else if (read_pending) begin
          pop_pending[n] <= log_data_read[n];
        end
        if (log_data_read[n]) begin
          held_flags[n] <= {log_read_uncorrectable[n], log_read_corrected[n]};
        end
        if (confirm_strobe & pop_pending[n] & ~head_reset[n]) begin
          log_flags[n] <= held_flags[n];
        end
      end
    end

    // Interrupt status
    // An event in the same cycle as a write of 1 to its bit leaves it set.
    assign irq_event[n] = {record_dropped[n], log_overflow_event[n], log_level_event[n], abort_event[n], error_event[n], done_event[n]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        irq_status[n] <= 6'd0;
      end else if (irq_clear_write) begin
        irq_status[n] <= (irq_status[n] & ~host_data[8*n +: 6]) | irq_event[n];
      end else begin
        irq_status[n] <= irq_status[n] | irq_event[n];
      end
    end

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ ANSWER
  always_comb begin
    chip_value = 32'd0;
    case (host_address[2:0])
      3'd0: chip_value = CHIP_ID;
      3'd1: chip_value = {8'd0, QUEUE_SIZE, INTERVAL, 4'd0, 4'(MULTIPLIERS)};
      3'd2: chip_value[2:0] = {seg_reset, head_reset};
      3'd3: chip_value[2:0] = {busy, seg_reset_active};
      3'd4: chip_value = {18'd0, irq_status[1], 2'd0, irq_status[0]};
      3'd5: chip_value = {18'd0, irq_enable[1], 2'd0, irq_enable[0]};
      3'd6: chip_value[15:0] = reset_drops;
      3'd7: chip_value[25:0] = host_time;
      default: ;
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    if (chip_access) begin
      read_value = chip_value;
    end else if (ecc_access) begin
      read_value = ecc_value;
    end else if (head_access[0]) begin
      read_value = head_value[0];
    end else if (head_access[1]) begin
      read_value = head_value[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
      read_ack  <= 1'b0;
    end else if (read_pending) begin
      read_data <= read_value;
      read_ack  <= ~read_ack;
    end
  end

endmodule
