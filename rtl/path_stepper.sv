// Path stepper: record prefetch and correction, line and arc targets, entry rotation.
module path_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [4:0]  cycle,
  input  logic [4:0]  cycle_next,
  input  logic        start,
  input  logic        stop,
  input  logic [19:0] pitch,

  // record fetch
  output logic        fetch_request,
  input  logic        fetch_issued,
  input  logic        ring_empty,
  input  logic [63:0] read_word0,
  input  logic [63:0] read_word1,
  input  logic [63:0] read_word2,
  output logic        record_error,
  output logic [1:0]  corrected_words,
  output logic        underrun,
  output logic        path_end,

  // next target
  output logic        target_valid,
  output logic [31:0] target_x,
  output logic [31:0] target_y,
  output logic [15:0] target_tangent_x,
  output logic [15:0] target_tangent_y,
  input  logic        target_taken,

  // multipliers 0 and 1
  output logic [1:0]       multiply_request,
  output logic [1:0][23:0] multiply_a,
  output logic [1:0][15:0] multiply_b,
  output logic [1:0]       multiply_unsigned,
  input  logic [1:0][39:0] product
);

  localparam int CYCLE_PLAN     = 5;
  localparam int CYCLE_PHI      = 6;
  localparam int CYCLE_SQUARE   = 10;
  localparam int CYCLE_SIXTH    = 14;
  localparam int CYCLE_TARGET   = 16;
  localparam int CYCLE_RADIUS   = 21;
  localparam int CYCLE_DONE     = 23;

  typedef enum logic [2:0] {
    PLAN_NONE,
    PLAN_LINE,
    PLAN_ARC_START,
    PLAN_ENTRY,
    PLAN_ROTATE
  } plan_t;

  // FETCH PIPELINE
  // Read data is registered beside the macros one cycle after the read and
  // checked in the next. The register stays as the prefetch slot, and its
  // corrected record is taken when the record becomes current.
  logic         active;
  logic         more;
  logic         read_stage;
  logic         decode_stage;
  logic [191:0] read_data;
  logic [170:0] decoded;
  logic [2:0]   word_corrected;
  logic [2:0]   word_uncorrectable;

  secded64_decode u_decode0 (
    .word          (read_data[63:0]),
    .data          (decoded[56:0]),
    .corrected     (word_corrected[0]),
    .uncorrectable (word_uncorrectable[0])
  );

  secded64_decode u_decode1 (
    .word          (read_data[127:64]),
    .data          (decoded[113:57]),
    .corrected     (word_corrected[1]),
    .uncorrectable (word_uncorrectable[1])
  );

  secded64_decode u_decode2 (
    .word          (read_data[191:128]),
    .data          (decoded[170:114]),
    .corrected     (word_corrected[2]),
    .uncorrectable (word_uncorrectable[2])
  );

  // RECORDS
  logic [170:0] current;
  logic         current_valid;
  logic         following_valid;
  logic [21:0]  position;          // s, counts into the current record
  logic         plan_busy;
  plan_t        plan;

  logic         record_arc;
  logic         record_last;
  logic         record_ccw;
  logic [23:0]  start_x;
  logic [23:0]  start_y;
  logic [19:0]  record_length;
  logic [23:0]  field_x;
  logic [23:0]  field_y;
  logic [15:0]  record_sine;
  logic [15:0]  record_versine;
  logic [3:0]   record_shift;
  logic [11:0]  curvature;
  logic [3:0]   curvature_shift;

  assign record_arc      = current[0];
  assign record_last     = current[1];
  assign record_ccw      = current[2];
  assign start_x         = current[26:3];
  assign start_y         = current[50:27];
  assign record_length   = current[70:51];
  assign field_x         = current[94:71];
  assign field_y         = current[118:95];
  assign record_sine     = current[134:119];
  assign record_versine  = current[150:135];
  assign record_shift    = current[154:151];
  assign curvature       = current[166:155];
  assign curvature_shift = current[170:167];

  logic exhausted;
  logic load_current;
  logic needs_record;

  assign load_current  = active & ~plan_busy & following_valid & (~current_valid | (exhausted & ~record_last));
  assign needs_record  = active & (~current_valid | (exhausted & ~record_last)) & ~following_valid;
  assign fetch_request = active & more & ~following_valid & ~read_stage & ~decode_stage;
  assign underrun      = needs_record & more & ~read_stage & ~decode_stage & ring_empty;
  assign path_end      = active & exhausted & record_last & ~plan_busy & ~target_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage   <= 1'b0;
      decode_stage <= 1'b0;
      read_data    <= '0;
    end else begin
      read_stage   <= fetch_issued & active & ~stop & ~clear & ~start;
      decode_stage <= read_stage & ~stop & ~clear & ~start;
      if (read_stage) begin
        read_data <= {read_word2, read_word1, read_word0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_error    <= 1'b0;
      corrected_words <= '0;
    end else begin
      record_error    <= decode_stage & (|word_uncorrectable);
      corrected_words <= decode_stage ? 2'(word_corrected[0]) + 2'(word_corrected[1]) + 2'(word_corrected[2])
                                      : 2'd0;
    end
  end

  // EXHAUSTED FLAG
  // The margin L - s is kept in its own register and moved by one add at
  // each change of s or of the record, so the record load and its wide
  // multiplexer start at flops. s stays below 2^21, so the margin is exact.
  // The prefetched record's length is registered from the decoder every
  // cycle. The slot holds still from the decode until the record is taken,
  // so the register is current whenever a load can happen.
  logic               step_position;
  logic [21:0]        position_stepped;
  logic [21:0]        position_left;
  logic signed [22:0] margin;          // L - s
  logic [19:0]        following_length;

  assign step_position    = (cycle == 5'(CYCLE_DONE)) & (plan != PLAN_ENTRY) & (plan != PLAN_NONE);
  assign position_stepped = position + 22'(pitch);
  assign position_left    = position - 22'(record_length);
  assign exhausted        = current_valid & margin[22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following_length <= '0;
      margin           <= '0;
    end else begin
      following_length <= decoded[70:51];
      if (!clear && !stop && !start) begin
        if (step_position) begin
          margin <= margin - 23'(pitch);
        end else if (load_current) begin
          margin <= current_valid ? 23'(following_length) + margin : 23'(following_length) - 23'(position);
        end
      end
    end
  end

  // PLAN
  logic        radius_ready;      // radius vector holds the previous target
  logic        entry_pending;     // entry sine and versine wait for the rotation
  logic [15:0] entry_sine;
  logic [15:0] entry_versine;
  logic [3:0]  entry_shift;
  plan_t       plan_next;

  always_comb begin
    plan_next = PLAN_NONE;
    if (active && current_valid && !exhausted && !target_valid) begin
      if (!record_arc) begin
        plan_next = PLAN_LINE;
      end else if (radius_ready) begin
        plan_next = PLAN_ROTATE;
      end else if (position == '0) begin
        plan_next = PLAN_ARC_START;
      end else begin
        plan_next = PLAN_ENTRY;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      more            <= 1'b0;
      current         <= '0;
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
      position        <= '0;
      plan            <= PLAN_NONE;
      plan_busy       <= 1'b0;
    end else if (clear || stop) begin
      active          <= 1'b0;
      more            <= 1'b0;
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
      plan            <= PLAN_NONE;
      plan_busy       <= 1'b0;
    end else if (start) begin
      active          <= 1'b1;
      more            <= 1'b1;
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
      position        <= '0;
      plan            <= PLAN_NONE;
      plan_busy       <= 1'b0;
    end else begin
      if (decode_stage) begin
        following_valid <= ~|word_uncorrectable;
        more            <= ~decoded[1];
      end
      if (load_current) begin
        current         <= decoded;
        current_valid   <= 1'b1;
        following_valid <= 1'b0;
        if (current_valid) begin
          position <= position_left;
        end
      end
      if (cycle == 5'(CYCLE_PLAN)) begin
        plan      <= plan_next;
        plan_busy <= (plan_next != PLAN_NONE);
      end
      if (cycle == 5'(CYCLE_DONE)) begin
        plan_busy <= 1'b0;
        if (step_position) begin
          position <= position_stepped;
        end
      end
    end
  end

  // MULTIPLIER OPERANDS
  logic [31:0] radius_x;
  logic [31:0] radius_y;
  logic [15:0] rotate_sine;
  logic [15:0] rotate_versine;
  logic [3:0]  rotate_shift;
  logic [26:0] phi_normalized;
  logic [15:0] phi_square;
  logic [15:0] sine_start;
  logic [15:0] versine_start;
  logic [23:0] step_length;

  assign sine_start     = 16'(phi_normalized >> 11);
  assign step_length    = {2'b00, position};

  // Operands are registered in the cycle before the pass from the next
  // cycle number and the plan that cycle will hold, so the multiplier inputs
  // start at flops. Their sources hold still over that edge, except the
  // normalized phi, whose next value is used, and the entry's h6 product,
  // which arrives in the pass cycle and is selected behind the register.
  plan_t       plan_following;
  logic [26:0] phi_shifted;
  logic [15:0] sine_shifted;
  logic        feedback_next;
  logic        multiply_feedback;
  logic [1:0]       request_next;
  logic [1:0][23:0] a_next;
  logic [1:0][15:0] b_next;
  logic [1:0]       unsigned_next;
  logic [1:0][15:0] b_registered;

  assign sine_shifted = 16'(phi_shifted >> 11);

  always_comb begin
    plan_following = plan;
    if (clear || stop || start) begin
      plan_following = PLAN_NONE;
    end else if (cycle == 5'(CYCLE_PLAN)) begin
      plan_following = plan_next;
    end
  end

  always_comb begin
    request_next  = '0;
    a_next        = '0;
    b_next        = '0;
    unsigned_next = '0;
    feedback_next = 1'b0;
    case (plan_following)
      PLAN_LINE: begin
        if (cycle_next == 5'(CYCLE_TARGET) || cycle_next == 5'(CYCLE_TARGET + 1)) begin
          request_next = 2'b11;
          a_next[0]    = step_length;
          a_next[1]    = step_length;
          b_next[0]    = (cycle_next == 5'(CYCLE_TARGET)) ? field_x[23:8] : field_y[23:8];
          b_next[1]    = (cycle_next == 5'(CYCLE_TARGET)) ? {8'd0, field_x[7:0]} : {8'd0, field_y[7:0]};
        end
      end
      PLAN_ROTATE: begin
        if (cycle_next == 5'(CYCLE_TARGET) || cycle_next == 5'(CYCLE_TARGET + 1)) begin
          request_next     = 2'b11;
          a_next[0]        = (cycle_next == 5'(CYCLE_TARGET)) ? radius_x[31:8] : radius_y[31:8];
          b_next[0]        = rotate_sine;
          unsigned_next[0] = 1'b1;
          a_next[1]        = {8'd0, rotate_sine};
          b_next[1]        = (cycle_next == 5'(CYCLE_TARGET)) ? {8'd0, radius_x[7:0]} : {8'd0, radius_y[7:0]};
        end
        if (cycle_next == 5'(CYCLE_TARGET + 2)) begin
          request_next  = 2'b11;
          a_next[0]     = radius_x[31:8];
          a_next[1]     = radius_y[31:8];
          b_next[0]     = rotate_versine;
          b_next[1]     = rotate_versine;
          unsigned_next = 2'b11;
        end
      end
      PLAN_ENTRY: begin
        if (cycle_next == 5'(CYCLE_PHI)) begin
          request_next[0] = 1'b1;
          a_next[0]       = step_length;
          b_next[0]       = {4'd0, curvature};
        end
        if (cycle_next == 5'(CYCLE_SQUARE)) begin
          request_next[0]  = 1'b1;
          a_next[0]        = 24'(phi_shifted >> 4);
          b_next[0]        = sine_shifted;
          unsigned_next[0] = 1'b1;
        end
        if (cycle_next == 5'(CYCLE_SIXTH)) begin
          request_next[1]  = 1'b1;
          a_next[1]        = 24'd10923;
          b_next[1]        = phi_square;
          unsigned_next[1] = 1'b1;
        end
        if (cycle_next == 5'(CYCLE_TARGET)) begin
          request_next  = 2'b11;
          a_next[0]     = {8'd0, sine_start};
          a_next[1]     = {8'd0, versine_start};
          feedback_next = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_request  <= '0;
      multiply_a        <= '0;
      b_registered      <= '0;
      multiply_unsigned <= '0;
      multiply_feedback <= 1'b0;
    end else begin
      multiply_request  <= request_next;
      multiply_a        <= a_next;
      b_registered      <= b_next;
      multiply_unsigned <= unsigned_next;
      multiply_feedback <= feedback_next;
    end
  end

  assign multiply_b[0] = multiply_feedback ? {2'd0, product[1][29:16]} : b_registered[0];
  assign multiply_b[1] = multiply_feedback ? {2'd0, product[1][29:16]} : b_registered[1];

  // ROTATION CONSTANTS
  // The step in use is registered every cycle. Its sources hold still from
  // the plan cycle to the radius update, so the one-cycle lag is harmless
  // and the rotation adds start at a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_sine    <= '0;
      rotate_versine <= '0;
      rotate_shift   <= '0;
    end else begin
      rotate_sine    <= entry_pending ? entry_sine : record_sine;
      rotate_versine <= entry_pending ? entry_versine : record_versine;
      rotate_shift   <= entry_pending ? entry_shift : record_shift;
    end
  end

  // ENTRY ROTATION SERIES
  // phi in 2^-30 rad is normalized so that the entry sine and versine take
  // the same mantissa and shift format as a record's step rotation.
  logic [33:0] phi_product;
  logic [44:0] phi_wide;
  logic [4:0]  phi_zeros;
  logic [39:0] square_product;

  assign phi_product    = product[0][33:0];
  assign square_product = product[0];

  always_comb begin
    if (curvature_shift <= 4'd10) begin
      phi_wide = 45'(phi_product) << (4'd10 - curvature_shift);
    end else begin
      phi_wide = 45'(phi_product >> (curvature_shift - 4'd10));
    end
  end

  always_comb begin
    phi_zeros = 5'd12;
    for (int i = 14; i <= 26; i++) begin
      if (phi_normalized[i]) begin
        phi_zeros = 5'(26 - i);
      end
    end
  end

  assign phi_shifted = phi_normalized << phi_zeros;

  // phi_normalized first holds phi and is normalized in place a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_normalized <= '0;
      phi_square     <= '0;
      versine_start  <= '0;
      entry_sine     <= '0;
      entry_versine  <= '0;
      entry_shift    <= '0;
    end else if (plan == PLAN_ENTRY) begin
      if (cycle == 5'(CYCLE_PHI + 2)) begin
        phi_normalized <= (phi_wide >= 45'h800_0000) ? 27'h7ff_ffff : phi_wide[26:0];
      end
      if (cycle == 5'(CYCLE_PHI + 3)) begin
        phi_normalized <= phi_shifted;
        entry_shift    <= 4'(phi_zeros) + 4'd3;
      end
      if (cycle == 5'(CYCLE_SQUARE + 2)) begin
        versine_start <= square_product[38:23];
        phi_square    <= 16'(square_product >> (6'd23 + {entry_shift - 4'd3, 1'b0}));
      end
      if (cycle == 5'(CYCLE_TARGET + 2)) begin
        entry_sine    <= sine_start - 16'(product[0] >> 22);
        entry_versine <= versine_start - 16'(product[1] >> 23);
      end
    end
  end

  // ROTATION
  // The rotation terms are added into the radius vector as their products
  // arrive, each after the multipliers have taken their last operand from it.
  // term_latched holds the x sine sum, then the y sine sum, then the x versine.
  logic [31:0] sine_sum;
  logic [31:0] term_latched;
  logic [31:0] sine_term;
  logic [31:0] versine_x;
  logic [31:0] versine_y;

  assign sine_sum  = 32'(({product[0], 8'd0} + {{8{product[1][39]}}, product[1]}) >> 16);
  assign sine_term = 32'(signed'(term_latched) >>> rotate_shift);
  assign versine_x = 32'(signed'(product[0][39:9]) >>> {rotate_shift, 1'b0});
  assign versine_y = 32'(signed'(product[1][39:9]) >>> {rotate_shift, 1'b0});

  // The shifts by rotate_shift reach only radius_x, radius_y and term_latched, and rotate_shift
  // holds the value it had a cycle earlier in every cycle in which one of them loads. The
  // constraints give those paths two cycles on that ground, and this assertion holds the bench to it.
  logic rotation_load;
  assign rotation_load = !(clear || stop || start) &&
                         ((plan == PLAN_ROTATE && (cycle == 5'(CYCLE_TARGET + 2) ||
                                                   cycle == 5'(CYCLE_TARGET + 3) ||
                                                   cycle == 5'(CYCLE_TARGET + 4))) ||
                          ((plan == PLAN_ARC_START || plan == PLAN_ENTRY || plan == PLAN_ROTATE) &&
                           cycle == 5'(CYCLE_RADIUS)));

  always @(posedge clk) begin
    if (rst_n && rotation_load) begin
      rotate_shift_held: assert (rotate_shift == $past(rotate_shift));
    end
  end

  // LINE TARGET
  // The two products of an axis are summed in the cycle they arrive and the
  // start point is added in the next.
  logic [23:0] line_start;
  logic [45:0] line_step;
  logic [31:0] line_target;

  assign line_start  = (cycle == 5'(CYCLE_TARGET + 3)) ? start_x : start_y;
  assign line_target = 32'((46'(signed'({line_start, 22'd0})) + line_step) >> 14);

  // TANGENT
  // The tangent is normalized so that the larger component has 14 significant
  // bits and no component reaches -2^15. Only the negated radius component is
  // registered, since the radius holds still until the next rotation.
  logic [31:0] radius_negated;
  logic [31:0] radius_negated_next;
  logic [31:0] tangent_next_x;
  logic [31:0] tangent_next_y;
  logic [31:0] tangent_raw_x;
  logic [31:0] tangent_raw_y;
  logic [31:0] magnitude_bits;
  logic [4:0]  tangent_shift_next;
  logic [4:0]  tangent_shift;
  logic [15:0] tangent_short_x;
  logic [15:0] tangent_short_y;

  // The shift is found from the final radius in the target cycle and
  // applied in the next.
  assign radius_negated_next = -(record_ccw ? radius_y : radius_x);
  assign tangent_next_x      = record_ccw ? radius_negated_next : radius_y;
  assign tangent_next_y      = record_ccw ? radius_x : radius_negated_next;
  assign magnitude_bits      = (tangent_next_x ^ {32{tangent_next_x[31]}}) | (tangent_next_y ^ {32{tangent_next_y[31]}});

  always_comb begin
    tangent_shift_next = 5'd30;
    for (int i = 0; i <= 30; i++) begin
      if (magnitude_bits[i]) begin
        tangent_shift_next = 5'(30 - i);
      end
    end
  end

  assign tangent_raw_x = record_ccw ? radius_negated : radius_y;
  assign tangent_raw_y = record_ccw ? radius_x : radius_negated;

  assign tangent_short_x = 16'(signed'(tangent_raw_x << tangent_shift) >>> 17);
  assign tangent_short_y = 16'(signed'(tangent_raw_y << tangent_shift) >>> 17);

  // RADIUS AND TARGET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_x         <= '0;
      radius_y         <= '0;
      radius_ready     <= 1'b0;
      entry_pending    <= 1'b0;
      term_latched     <= '0;
      line_step        <= '0;
      radius_negated   <= '0;
      tangent_shift    <= '0;
      target_valid     <= 1'b0;
      target_x         <= '0;
      target_y         <= '0;
      target_tangent_x <= '0;
      target_tangent_y <= '0;
    end else if (clear || stop || start) begin
      radius_ready  <= 1'b0;
      entry_pending <= 1'b0;
      target_valid  <= 1'b0;
    end else begin
      if (target_taken) begin
        target_valid <= 1'b0;
      end
      if (load_current) begin
        radius_ready  <= 1'b0;
        entry_pending <= 1'b0;
      end

      // line
      if (plan == PLAN_LINE) begin
        if (cycle == 5'(CYCLE_TARGET + 2) || cycle == 5'(CYCLE_TARGET + 3)) begin
          line_step <= 46'({product[0], 8'd0}) + 46'(signed'(product[1]));
        end
        if (cycle == 5'(CYCLE_TARGET + 3)) begin
          target_x <= line_target;
        end
        if (cycle == 5'(CYCLE_TARGET + 4)) begin
          target_y <= line_target;
        end
        if (cycle == 5'(CYCLE_DONE)) begin
          target_tangent_x <= field_x[23:8];
          target_tangent_y <= field_y[23:8];
          target_valid     <= 1'b1;
        end
      end

      // arc step rotation
      if (plan == PLAN_ROTATE) begin
        if (cycle == 5'(CYCLE_TARGET + 2)) begin
          term_latched <= sine_sum;
        end
        if (cycle == 5'(CYCLE_TARGET + 3)) begin
          term_latched <= sine_sum;
          radius_y     <= record_ccw ? radius_y + sine_term : radius_y - sine_term;
        end
        if (cycle == 5'(CYCLE_TARGET + 4)) begin
          term_latched <= versine_x;
          radius_x     <= record_ccw ? radius_x - sine_term : radius_x + sine_term;
          radius_y     <= radius_y - versine_y;
        end
      end

      // arc
      if (plan == PLAN_ARC_START || plan == PLAN_ENTRY || plan == PLAN_ROTATE) begin
        if (cycle == 5'(CYCLE_RADIUS)) begin
          if (plan == PLAN_ROTATE) begin
            radius_x      <= radius_x - term_latched;
            entry_pending <= 1'b0;
          end else begin
            radius_x <= {start_x - field_x, 8'd0};
            radius_y <= {start_y - field_y, 8'd0};
          end
          radius_ready <= 1'b1;
          if (plan == PLAN_ENTRY) begin
            entry_pending <= 1'b1;
          end
        end
        if (cycle == 5'(CYCLE_RADIUS + 1) && plan != PLAN_ENTRY) begin
          target_x         <= {field_x, 8'd0} + radius_x;
          target_y         <= {field_y, 8'd0} + radius_y;
          radius_negated   <= radius_negated_next;
          tangent_shift    <= tangent_shift_next;
        end
        if (cycle == 5'(CYCLE_DONE) && plan != PLAN_ENTRY) begin
          target_tangent_x <= tangent_short_x;
          target_tangent_y <= tangent_short_y;
          target_valid     <= 1'b1;
        end
      end
    end
  end

endmodule
