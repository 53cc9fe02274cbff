// Asynchronous FIFO with Gray-coded pointers and clock-gated word registers.
module async_fifo #(
  parameter int WIDTH      = 17,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             test_enable,

  // Write side
  input  logic             write_clock,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // Read side
  input  logic             read_clock,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0]   write_binary;
  logic [DEPTH_LOG2:0]   write_binary_next;
  logic [DEPTH_LOG2:0]   write_gray;
  logic [DEPTH_LOG2:0]   read_gray_synced;
  logic [DEPTH_LOG2:0]   full_pattern;
  logic                  push;
  logic [DEPTH_LOG2:0]   read_binary;
  logic [DEPTH_LOG2:0]   read_binary_next;
  logic [DEPTH_LOG2:0]   read_gray;
  logic [DEPTH_LOG2:0]   write_gray_synced;
  logic                  pop;
  logic [DEPTH-1:0][WIDTH-1:0] words;

  // WRITE POINTER
  assign push              = write_enable & ~write_full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_read_pointer_sync (
    .clk   (write_clock),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Full when the pointers differ in their two top Gray bits only
  assign full_pattern = {~read_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_synced[DEPTH_LOG2-2:0]};
  assign write_full   = (write_gray == full_pattern);

  // WORD REGISTERS
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word

    logic             word_load;
    logic             word_clock;
    logic [WIDTH-1:0] word;

    assign word_load = push & (write_binary[DEPTH_LOG2-1:0] == entry);

    clock_gate u_word_gate (
      .clk         (write_clock),
      .enable      (word_load),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock or negedge write_rst_n) begin
      if (!write_rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign words[entry] = word;

  end

  // READ POINTER
  assign pop              = read_enable & ~read_empty;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_write_pointer_sync (
    .clk   (read_clock),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);
  assign read_data  = words[read_binary[DEPTH_LOG2-1:0]];

endmodule
