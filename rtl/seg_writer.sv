// Segment record assembly in the core domain, with encoding and port reset control.
module seg_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        seg_reset,       // CONTROL.seg_reset
  input  logic [1:0]  head_reset,

  // Port reset handshake with the seg_clk side
  output logic        reset_request,
  input  logic        reset_ack,
  output logic        reset_active,
  input  logic        drop_toggle,

  // FIFO read side
  input  logic        fifo_empty,
  input  logic [16:0] fifo_word,
  output logic        fifo_read,

  // Records to the heads
  output logic [1:0]  record_write,
  output logic [9:0]  record_pointer,
  output logic        record_restart,
  output logic [63:0] record_word0,
  output logic [63:0] record_word1,
  output logic [63:0] record_word2,
  output logic [15:0] reset_drops,

  // Error injection
  input  logic        flip_armed,
  input  logic [1:0]  flip_memory,
  input  logic [63:0] flip_mask,
  output logic        flip_used
);

  logic              ack_synced;
  logic              drop_synced;
  logic              drop_seen;
  logic              port_drop;
  logic              word_valid;
  logic [16:0]       word;
  logic              word_first;
  logic              assembling;
  logic [3:0]        word_count;
  logic              header_head;
  logic              header_restart;
  logic [9:0]        header_pointer;
  logic              record_done;
  logic              record_head;
  logic              record_drop;
  logic [10:0]       slot_load;
  logic [10:0][15:0] slots;
  logic              record_presented;       // a record reached the heads or was dropped in reset
  logic [170:0]      record;
  logic [63:0]       encoded_word0;
  logic [63:0]       encoded_word1;
  logic [63:0]       encoded_word2;
  logic [16:0]       drops_sum;

  // PORT RESET HANDSHAKE
  // The request stays up until the seg_clk side has acknowledged it, so even
  // a short reset reaches that side. The port is out of reset only when the
  // acknowledge has dropped again.
  sync_2ff u_reset_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_ack),
    .q     (ack_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_request <= 1'b0;
    end else if (seg_reset) begin
      reset_request <= 1'b1;
    end else if (ack_synced) begin
      reset_request <= 1'b0;
    end
  end

  assign reset_active = seg_reset | reset_request | ack_synced;

  // FIFO CAPTURE
  // The FIFO is drained during a port reset rather than cleared, so its
  // pointers never jump. Records completed then are counted as drops, and a
  // transfer that met the reset on the seg_clk side never completes here.
  assign fifo_read = ~fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word       <= 17'd0;
    end else begin
      word_valid <= fifo_read;
      if (fifo_read) begin
        word <= fifo_word;
      end
    end
  end

  // RECORD ASSEMBLY
  assign word_first  = word[16];
  assign record_done = word_valid & ~word_first & assembling & (word_count == 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembling     <= 1'b0;
      word_count     <= 4'd0;
      header_head    <= 1'b0;
      header_restart <= 1'b0;
      header_pointer <= 10'd0;
    end else if (word_valid) begin
      if (word_first) begin
        assembling     <= 1'b1;
        word_count     <= 4'd0;
        header_head    <= word[15];
        header_restart <= word[14];
        header_pointer <= word[9:0];
      end else if (assembling) begin
        word_count <= word_count + 4'd1;
        if (word_count == 4'd10) begin
          assembling <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < 11; k++) begin : g_slot

    logic        slot_clock;
    logic [15:0] slot;

    assign slot_load[k] = word_valid & ~word_first & assembling & (word_count == k);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[k]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 16'd0;
      end else begin
        slot <= word[15:0];
      end
    end

    assign slots[k] = slot;

  end

  // HEAD SELECT
  // A record completed while its head or the port is in reset is dropped
  // whole and counted.
  assign record_head = header_head;
  assign record_drop = record_done & (reset_active | head_reset[record_head]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write     <= 2'b00;
      record_presented <= 1'b0;
      record_pointer   <= 10'd0;
      record_restart   <= 1'b0;
    end else begin
      record_presented <= record_done;
      record_write[0] <= record_done & ~record_drop & ~record_head;
      record_write[1] <= record_done & ~record_drop & record_head;
      if (record_done) begin
        record_pointer <= header_pointer;
        record_restart <= header_restart;
      end
    end
  end

  // ENCODERS
  // The slots hold for at least one cycle after record_write, because the
  // next record's first data word comes two reads later.
  assign record = {slots[10][10:0], slots[9], slots[8], slots[7], slots[6], slots[5], slots[4], slots[3], slots[2], slots[1], slots[0]};

  secded64_encode u_encode0 (
    .data (record[56:0]),
    .word (encoded_word0)
  );

  secded64_encode u_encode1 (
    .data (record[113:57]),
    .word (encoded_word1)
  );

  secded64_encode u_encode2 (
    .data (record[170:114]),
    .word (encoded_word2)
  );

  // ERROR INJECTION
  // The flips go in after the encoders, as the last gate before the macro
  // inputs. A record dropped on the seg_clk side during a port reset uses up
  // the request like one dropped here.
  assign record_word0 = encoded_word0 ^ (flip_mask & {64{flip_armed & (flip_memory == 2'd0)}});
  assign record_word1 = encoded_word1 ^ (flip_mask & {64{flip_armed & (flip_memory == 2'd1)}});
  assign record_word2 = encoded_word2 ^ (flip_mask & {64{flip_armed & (flip_memory == 2'd2)}});

  assign flip_used = flip_armed & (record_presented | port_drop);

  // RESET DROP COUNTER
  sync_2ff u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_toggle),
    .q     (drop_synced)
  );

  assign port_drop = drop_synced ^ drop_seen;
  assign drops_sum = {1'b0, reset_drops} + {16'd0, port_drop} + {16'd0, record_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen   <= 1'b0;
      reset_drops <= 16'd0;
    end else begin
      drop_seen <= drop_synced;
      if (drops_sum[16]) begin
        reset_drops <= 16'hffff;
      end else begin
        reset_drops <= drops_sum[15:0];
      end
    end
  end

endmodule
