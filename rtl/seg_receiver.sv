// Segment port capture and framing on seg_clk, feeding the FIFO write side.
module seg_receiver (
  input  logic        seg_clock,
  input  logic        rst_n,
  input  logic        seg_valid,
  input  logic [15:0] seg_data,
  input  logic        reset_request,  // port reset from the core domain
  output logic        reset_ack,
  output logic        drop_toggle,    // a whole transfer was dropped in reset
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [16:0] fifo_word       // first-word flag and data
);

  logic        in_reset;
  logic        valid_in;
  logic        valid_last;
  logic [15:0] data_in;
  logic        first_word;
  logic        in_transfer;
  logic [3:0]  word_index;
  logic        accept;
  logic        last_word;
  logic        tainted;
  logic        broken;
  logic        reset_seen;
  logic        clean;

  // PORT RESET
  sync_2ff u_reset_request_sync (
    .clk   (seg_clock),
    .rst_n (rst_n),
    .d     (reset_request),
    .q     (in_reset)
  );

  assign reset_ack = in_reset;

  // INPUT REGISTERS
  always_ff @(posedge seg_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_in   <= 1'b0;
      valid_last <= 1'b0;
      data_in    <= 16'd0;
    end else begin
      valid_in   <= seg_valid;
      valid_last <= valid_in;
      data_in    <= seg_data;
    end
  end

  // FRAMING
  // Framing restarts on every rising edge of seg_valid and stops after 12
  // words. The framing runs during a port reset too, so that transfers
  // arriving then are counted as drops.
  assign first_word = valid_in & ~valid_last;
  assign accept     = first_word | (valid_in & in_transfer);
  assign last_word  = valid_in & in_transfer & ~first_word & (word_index == 4'd11);

  always_ff @(posedge seg_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_transfer <= 1'b0;
      word_index  <= 4'd0;
    end else if (first_word) begin
      in_transfer <= 1'b1;
      word_index  <= 4'd1;
    end else if (~valid_in | last_word) begin
      in_transfer <= 1'b0;
    end else if (in_transfer) begin
      word_index <= word_index + 4'd1;
    end
  end

  // A transfer that meets the port reset at any word is not written, and it
  // is counted as a drop if it reaches its 12th word. A transfer that finds
  // the FIFO full is cut off here, and the writer discards its first part.
  assign reset_seen = in_reset | (tainted & ~first_word);
  assign clean      = ~reset_seen & ~(broken & ~first_word);
  assign fifo_write = accept & clean & ~fifo_full;
  assign fifo_word  = {first_word, data_in};

  always_ff @(posedge seg_clock or negedge rst_n) begin
    if (!rst_n) begin
      tainted     <= 1'b0;
      broken      <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      if (accept) begin
        tainted <= reset_seen;
        broken  <= ~reset_seen & ((broken & ~first_word) | fifo_full);
      end
      if (last_word & reset_seen) begin
        drop_toggle <= ~drop_toggle;
      end
    end
  end

endmodule
