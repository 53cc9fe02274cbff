// Mode 0 SPI shift logic with toggle requests to the core clock domain.
module spi_slave (
  input  logic        spi_clock,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_ready,       // core has seen spi_cs_n high since its reset
  input  logic        spi_release,     // one core cycle as spi_ready rises
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        write_toggle,
  output logic        read_toggle,
  output logic        confirm_toggle,  // read frame reached its 16th clock
  output logic [6:0]  address,
  output logic [25:0] write_data,     // bits 30 to 26 are unused by every register
  output logic        write_msb,      // data bit 31
  input  logic        read_ack,
  input  logic [31:0] read_data
);

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic        read_frame;
  logic [24:0] receive_shift;
  logic        first_data_bit;
  logic [31:0] transmit_shift;
  logic        ack_synced;
  logic        command_edge;
  logic        confirm_edge;
  logic        write_edge;
  logic        read_answered;
  logic        miso_falling;

  // FRAME RESET
  // The frame logic is reset while spi_cs_n is high, and after a core reset
  // until the core has seen spi_cs_n high, so the rest of a cut frame is
  // ignored. Test mode leaves only the core reset.
  // With spi_cs_n high from power-up this reset would never change, and
  // event-driven simulation would leave the frame flops in their start
  // state. spi_release lifts it for one core cycle after the core reset so
  // that it is applied by an edge. One sclk edge in that cycle reaches no
  // request, since the first needs eight.
  assign frame_rst_n = test_mode ? core_rst_n : ((~spi_cs_n & spi_ready) | spi_release);

  // FRAME COUNTER AND RECEIVE SHIFT
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count      <= 6'd0;
      read_frame     <= 1'b0;
      receive_shift  <= 25'd0;
      first_data_bit <= 1'b0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd0) begin
        read_frame <= spi_mosi;
      end
      if (bit_count == 6'd8) begin
        first_data_bit <= spi_mosi;
      end
      receive_shift <= {receive_shift[23:0], spi_mosi};
    end
  end

  assign command_edge = (bit_count == 6'd7);
  assign confirm_edge = read_frame & (bit_count == 6'd15);
  assign write_edge   = ~read_frame & (bit_count == 6'd39);

  // REQUESTS
  // These flops see only the core reset, so a write whose 40th edge has been
  // seen completes after spi_cs_n rises, and a toggle never moves on a frame
  // reset.
  always_ff @(posedge spi_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address        <= 7'd0;
      write_data     <= 26'd0;
      write_msb      <= 1'b0;
      write_toggle   <= 1'b0;
      read_toggle    <= 1'b0;
      confirm_toggle <= 1'b0;
    end else begin
      if (command_edge) begin
        address <= {receive_shift[5:0], spi_mosi};
      end
      if (command_edge & read_frame) begin
        read_toggle <= ~read_toggle;
      end
      if (confirm_edge) begin
        confirm_toggle <= ~confirm_toggle;
      end
      if (write_edge) begin
        write_data   <= {receive_shift, spi_mosi};
        write_msb    <= first_data_bit;
        write_toggle <= ~write_toggle;
      end
    end
  end

  // READ ANSWER
  sync_2ff u_ack_sync (
    .clk   (spi_clock),
    .rst_n (frame_rst_n),
    .d     (read_ack),
    .q     (ack_synced)
  );

  assign read_answered = (ack_synced == read_toggle);

  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      transmit_shift <= 32'd0;
    end else if (confirm_edge) begin
      transmit_shift <= read_answered ? read_data : 32'd0;
    end else begin
      transmit_shift <= {transmit_shift[30:0], 1'b0};
    end
  end

  // MISO LAUNCH
  // In mission mode a falling-edge flop launches each bit half an sclk
  // period after the shift. In test mode the pin takes the shift register's
  // top bit straight from its rising edge: launched at the falling edge of
  // the 40 ns test clock, the bit would reach the pad after the tester's
  // strobe (12 ns before the next rising edge).
  always_ff @(negedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_falling <= 1'b0;
    end else begin
      miso_falling <= transmit_shift[31];
    end
  end

  assign spi_miso = test_mode ? transmit_shift[31] : miso_falling;

endmodule
