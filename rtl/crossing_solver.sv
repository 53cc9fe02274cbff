// Crossing time solver: projections, Newton step on the quadratic, pulse time and state.
module crossing_solver #(
  parameter int MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [4:0]  cycle,
  input  logic [4:0]  cycle_next,
  input  logic [25:0] now,

  // estimate
  input  logic        estimate_valid,
  input  logic [31:0] x_p,
  input  logic [23:0] x_v,
  input  logic [23:0] x_a,
  input  logic [25:0] x_t,
  input  logic [31:0] y_p,
  input  logic [23:0] y_v,
  input  logic [23:0] y_a,
  input  logic [25:0] y_t,

  // next target from the stepper
  input  logic        target_valid,
  input  logic [31:0] target_x,
  input  logic [31:0] target_y,
  input  logic [15:0] target_tangent_x,
  input  logic [15:0] target_tangent_y,
  output logic        target_taken,

  // queue
  input  logic        queue_room,
  input  logic [3:0]  queue_count,
  input  logic        oldest_valid,
  input  logic [2:0]  oldest_tag,
  input  logic [31:0] oldest_target_x,
  input  logic [31:0] oldest_target_y,
  input  logic [15:0] oldest_tangent_x,
  input  logic [15:0] oldest_tangent_y,
  input  logic        oldest_stale,
  input  logic        second_valid,
  input  logic [2:0]  second_tag,
  input  logic [31:0] second_target_x,
  input  logic [31:0] second_target_y,
  input  logic [15:0] second_tangent_x,
  input  logic [15:0] second_tangent_y,
  input  logic        second_stale,
  input  logic        estimate_corrected,

  // shared multipliers
  output logic [MULTIPLIERS-1:0][23:0] multiply_a,
  output logic [MULTIPLIERS-1:0][15:0] multiply_b,
  output logic [MULTIPLIERS-1:0]       multiply_unsigned,
  input  logic [MULTIPLIERS-1:0][39:0] product,

  // result
  output logic        result_valid,
  output logic        result_new,
  output logic [2:0]  result_tag,
  output logic [31:0] result_target_x,
  output logic [31:0] result_target_y,
  output logic [15:0] result_tangent_x,
  output logic [15:0] result_tangent_y,
  output logic [1:0]  result_state,
  output logic [25:0] result_time,
  output logic [5:0]  result_fine,
  output logic        result_fresh,
  output logic        busy
);

  // SCHEDULE
  // Two multipliers need one more cycle for the projections, so every later
  // step of the chain moves by one cycle.
  localparam int LATER        = (MULTIPLIERS == 2) ? 1 : 0;
  localparam int CYCLE_DIVIDE = 6 + LATER;
  localparam int CYCLE_NEWTON = 12 + LATER;
  localparam int CYCLE_SECOND = 14 + LATER;
  localparam int CYCLE_F0     = 16 + LATER;
  localparam int CYCLE_DIVIDE_AGAIN = 17 + LATER;
  localparam int CYCLE_CORRECT = 23 + LATER;
  localparam int CYCLE_RESULT = 24 + LATER;
  localparam int LAST_CYCLE   = 25;

  localparam int ACC_NONE = 0;
  localparam int ACC_C0   = 1;
  localparam int ACC_C1   = 2;
  localparam int ACC_C2   = 3;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_UX_VX,
    OP_UY_VY,
    OP_UX_AX,
    OP_UY_AY,
    OP_UY_DELTA,
    OP_UX_EX_HIGH,
    OP_UX_EX_LOW,
    OP_UY_EY_HIGH,
    OP_UY_EY_LOW,
    OP_VY_W,
    OP_AN_W,
    OP_C1_Q,
    OP_C2_Q,
    OP_P2_Q
  } operation_t;

  function automatic operation_t operation_at(input int at, input int m);
    operation_t op;
    op = OP_NONE;
    if (MULTIPLIERS == 2) begin
      case (at)
        0: op = (m == 0) ? OP_UX_VX      : OP_UY_VY;
        1: op = (m == 0) ? OP_UY_DELTA   : OP_UX_EX_HIGH;
        2: op = (m == 0) ? OP_UX_EX_LOW  : OP_UY_EY_HIGH;
        3: op = (m == 0) ? OP_VY_W       : OP_AN_W;
        4: op = (m == 0) ? OP_UY_EY_LOW  : OP_UX_AX;
        5: op = (m == 0) ? OP_UY_AY      : OP_NONE;
        default: op = OP_NONE;
      endcase
    end else begin
      case (at)
        0: op = (m == 0) ? OP_UX_VX : (m == 1) ? OP_UY_VY : (m == 2) ? OP_UX_AX : OP_UY_AY;
        1: op = (m == 0) ? OP_UY_DELTA : (m == 1) ? OP_UX_EX_HIGH : (m == 2) ? OP_UY_EY_HIGH : OP_NONE;
        2: op = (m == 0) ? OP_UX_EX_LOW : (m == 1) ? OP_UY_EY_LOW
              : (m == 2 && MULTIPLIERS == 3) ? OP_UY_AY : OP_NONE;
        3: op = (m == 0) ? OP_VY_W : (m == 1) ? OP_AN_W : OP_NONE;
        default: op = OP_NONE;
      endcase
    end
    if (at == CYCLE_NEWTON) begin
      op = (m == 0) ? OP_C1_Q : (m == 1) ? OP_C2_Q : OP_NONE;
    end
    if (at == CYCLE_SECOND) begin
      op = (m == 0) ? OP_P2_Q : OP_NONE;
    end
    return op;
  endfunction

  function automatic int accumulator_of(input operation_t op);
    case (op)
      OP_UX_EX_HIGH, OP_UX_EX_LOW, OP_UY_EY_HIGH, OP_UY_EY_LOW, OP_VY_W: return ACC_C0;
      OP_UX_VX, OP_UY_VY, OP_AN_W: return ACC_C1;
      OP_UX_AX, OP_UY_AY: return ACC_C2;
      default: return ACC_NONE;
    endcase
  endfunction

  // Multiplier feeding lane 0 or 1 of an accumulator when products arrive
  // in cycle "at", or -1. The table never sends more than two at once.
  function automatic int lane_source(input int accumulator, input int lane, input int at);
    int found;
    int source;
    found  = 0;
    source = -1;
    if (at >= 2) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        if (accumulator_of(operation_at(at - 2, m)) == accumulator) begin
          if (found == lane) begin
            source = m;
          end
          found = found + 1;
        end
      end
    end
    return source;
  endfunction

  function automatic logic [MULTIPLIERS-1:0] lane_mask(input int accumulator, input int lane, input int at);
    logic [MULTIPLIERS-1:0] mask;
    mask = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (lane_source(accumulator, lane, at) == m) begin
        mask[m] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Multipliers whose product arriving in cycle "at" is aligned as a high
  // error half (shift 1) or as An w (shift 2).
  function automatic logic [MULTIPLIERS-1:0] alignment_mask(input int shift, input int at);
    logic [MULTIPLIERS-1:0] mask;
    operation_t             op;
    mask = '0;
    if (at >= 2) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        op = operation_at(at - 2, m);
        if (shift == 1) begin
          mask[m] = (op == OP_UX_EX_HIGH) || (op == OP_UY_EY_HIGH);
        end else begin
          mask[m] = (op == OP_AN_W);
        end
      end
    end
    return mask;
  endfunction

  // Operand sources, one select flop each. The live acceleration sources
  // serve passes in the sample cycle, before the snapshot holds the estimate.
  localparam int A_VX        = 0;
  localparam int A_VY        = 1;
  localparam int A_AX_LIVE   = 2;
  localparam int A_AX        = 3;
  localparam int A_AY_LIVE   = 4;
  localparam int A_AY        = 5;
  localparam int A_DELTA     = 6;
  localparam int A_EX_HIGH   = 7;
  localparam int A_EX_LOW    = 8;
  localparam int A_EY_HIGH   = 9;
  localparam int A_EY_LOW    = 10;
  localparam int A_VY_SNAP   = 11;
  localparam int A_AN        = 12;
  localparam int A_C1M       = 13;
  localparam int A_C2S       = 14;
  localparam int A_P2        = 15;
  localparam int A_SOURCES   = 16;

  localparam int B_UX        = 0;
  localparam int B_UY        = 1;
  localparam int B_W         = 2;
  localparam int B_Q         = 3;
  localparam int B_Q_FIRST   = 4;
  localparam int B_SOURCES   = 5;

  function automatic logic [A_SOURCES-1:0] a_select_of(input operation_t op, input logic live);
    logic [A_SOURCES-1:0] select;
    select = '0;
    case (op)
      OP_UX_VX:      select[A_VX] = 1'b1;
      OP_UY_VY:      select[A_VY] = 1'b1;
      OP_UX_AX:      select[live ? A_AX_LIVE : A_AX] = 1'b1;
      OP_UY_AY:      select[live ? A_AY_LIVE : A_AY] = 1'b1;
      OP_UY_DELTA:   select[A_DELTA] = 1'b1;
      OP_UX_EX_HIGH: select[A_EX_HIGH] = 1'b1;
      OP_UX_EX_LOW:  select[A_EX_LOW] = 1'b1;
      OP_UY_EY_HIGH: select[A_EY_HIGH] = 1'b1;
      OP_UY_EY_LOW:  select[A_EY_LOW] = 1'b1;
      OP_VY_W:       select[A_VY_SNAP] = 1'b1;
      OP_AN_W:       select[A_AN] = 1'b1;
      OP_C1_Q:       select[A_C1M] = 1'b1;
      OP_C2_Q:       select[A_C2S] = 1'b1;
      OP_P2_Q:       select[A_P2] = 1'b1;
      default: begin
      end
    endcase
    return select;
  endfunction

  function automatic logic [B_SOURCES-1:0] b_select_of(input operation_t op);
    logic [B_SOURCES-1:0] select;
    select = '0;
    case (op)
      OP_UX_VX, OP_UX_AX, OP_UX_EX_HIGH, OP_UX_EX_LOW:              select[B_UX] = 1'b1;
      OP_UY_VY, OP_UY_AY, OP_UY_DELTA, OP_UY_EY_HIGH, OP_UY_EY_LOW: select[B_UY] = 1'b1;
      OP_VY_W, OP_AN_W:                                             select[B_W] = 1'b1;
      OP_C1_Q, OP_C2_Q:                                             select[B_Q] = 1'b1;
      OP_P2_Q:                                                      select[B_Q_FIRST] = 1'b1;
      default: begin
      end
    endcase
    return select;
  endfunction

  // SCHEDULE DECODE
  // The operand, alignment and lane selects are decoded from the next cycle
  // number and registered, so the multiplier and accumulator paths start
  // at flops rather than at the cycle counter.
  logic [MULTIPLIERS-1:0][A_SOURCES-1:0] issue_a;
  logic [MULTIPLIERS-1:0][B_SOURCES-1:0] issue_b;
  logic [MULTIPLIERS-1:0]                issue_unsigned;
  logic [1:0][MULTIPLIERS-1:0]  c0_plain;
  logic [1:0][MULTIPLIERS-1:0]  c0_high;
  logic [1:0][MULTIPLIERS-1:0]  c1_plain;
  logic [1:0][MULTIPLIERS-1:0]  c1_scaled;
  logic [1:0][MULTIPLIERS-1:0]  c2_plain;
  logic                         sample_cycle;
  logic                         accumulate;
  logic                         divide_first;
  logic                         divide_second;
  logic                         slope_cycle;
  logic                         offset_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_a        <= '0;
      issue_b        <= '0;
      issue_unsigned <= '0;
      c0_plain      <= '0;
      c0_high       <= '0;
      c1_plain      <= '0;
      c1_scaled     <= '0;
      c2_plain      <= '0;
      sample_cycle  <= 1'b0;
      accumulate    <= 1'b0;
      divide_first  <= 1'b0;
      divide_second <= 1'b0;
      slope_cycle   <= 1'b0;
      offset_cycle  <= 1'b0;
    end else begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        issue_a[m]        <= a_select_of(operation_at(int'(cycle_next), m), cycle_next == 5'd0);
        issue_b[m]        <= b_select_of(operation_at(int'(cycle_next), m));
        issue_unsigned[m] <= (operation_at(int'(cycle_next), m) inside {OP_C1_Q, OP_C2_Q, OP_P2_Q});
      end
      for (int lane = 0; lane < 2; lane++) begin
        c0_plain[lane]  <= lane_mask(ACC_C0, lane, int'(cycle_next)) & ~alignment_mask(1, int'(cycle_next));
        c0_high[lane]   <= lane_mask(ACC_C0, lane, int'(cycle_next)) & alignment_mask(1, int'(cycle_next));
        c1_plain[lane]  <= lane_mask(ACC_C1, lane, int'(cycle_next)) & ~alignment_mask(2, int'(cycle_next));
        c1_scaled[lane] <= lane_mask(ACC_C1, lane, int'(cycle_next)) & alignment_mask(2, int'(cycle_next));
        c2_plain[lane]  <= lane_mask(ACC_C2, lane, int'(cycle_next));
      end
      sample_cycle  <= (cycle_next == 5'd0);
      accumulate    <= (cycle_next != 5'd0) && (cycle_next < 5'd8);
      divide_first  <= (cycle_next == 5'(CYCLE_DIVIDE));
      divide_second <= (cycle_next == 5'(CYCLE_DIVIDE_AGAIN));
      slope_cycle   <= (cycle_next == 5'(CYCLE_SECOND));
      offset_cycle  <= (cycle_next == 5'(CYCLE_F0));
    end
  end

  // TARGET SELECTION
  logic        selected;
  logic        selected_new;
  logic [2:0]  selected_tag;
  logic [31:0] selected_x;
  logic [31:0] selected_y;
  logic [15:0] tangent_x;
  logic [15:0] tangent_y;
  logic        room;
  logic        take_new;
  logic        take_oldest;
  logic        take_stale;
  logic        take_second;
  logic        resolving;                 // the solve in flight re-solves the oldest entry
  logic        resolving_second;
  logic        snapshot_fresh;            // no correction since the estimate sample
  logic        select_cycle;

  assign select_cycle = (cycle == 5'(LAST_CYCLE));
  assign room         = queue_room & ~(selected & selected_new & (queue_count == 4'd7));
  // Stale oldest and second entries go first, so the next pulses to fire
  // are solved from the newest correction before a new target is taken.
  // A re-solve in flight counts only while no correction has come since its
  // sample, since a stale one must not keep the entry from the new estimate.
  assign resolving        = selected & ~selected_new & snapshot_fresh & (selected_tag == oldest_tag);
  assign resolving_second = selected & ~selected_new & snapshot_fresh & (selected_tag == second_tag);
  assign take_stale       = oldest_valid & oldest_stale & ~resolving;
  assign take_second      = ~take_stale & second_valid & second_stale & ~resolving_second;
  assign take_new         = ~take_stale & ~take_second & target_valid & room;
  assign take_oldest      = ~take_new & ~take_second & oldest_valid;
  assign target_taken = select_cycle & take_new & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected     <= 1'b0;
      selected_new <= 1'b0;
      selected_tag <= '0;
      selected_x   <= '0;
      selected_y   <= '0;
      tangent_x    <= '0;
      tangent_y    <= '0;
    end else if (clear) begin
      selected     <= 1'b0;
      selected_new <= 1'b0;
    end else if (select_cycle) begin
      selected     <= take_new | take_oldest | take_second;
      selected_new <= take_new;
      selected_tag <= take_second ? second_tag : oldest_tag;
      selected_x   <= take_new ? target_x : take_second ? second_target_x : oldest_target_x;
      selected_y   <= take_new ? target_y : take_second ? second_target_y : oldest_target_y;
      tangent_x    <= take_new ? target_tangent_x : take_second ? second_tangent_x : oldest_tangent_x;
      tangent_y    <= take_new ? target_tangent_y : take_second ? second_tangent_y : oldest_tangent_y;
    end
  end

  // ESTIMATE SNAPSHOT AND ERRORS
  logic [31:0] error_x;
  logic [31:0] error_y;
  logic [8:0]  delta;
  logic [23:0] velocity_y;
  logic [23:0] acceleration_x;
  logic [23:0] acceleration_y;
  logic [23:0] acceleration_y_negated;
  logic [25:0] stamp_x;
  logic        snapshot_valid;

  function automatic logic [31:0] saturate_difference(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [32:0] difference;
    difference = {minuend[31], minuend} - {subtrahend[31], subtrahend};
    if (difference[32] != difference[31]) begin
      return difference[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return difference[31:0];
  endfunction

  logic [25:0] stamp_difference;
  logic [8:0]  delta_next;

  assign stamp_difference = y_t - x_t;

  always_comb begin
    if (!stamp_difference[25] && (stamp_difference[24:8] != '0)) begin
      delta_next = 9'h0ff;
    end else if (stamp_difference[25] && (stamp_difference[24:8] != '1)) begin
      delta_next = 9'h100;
    end else begin
      delta_next = stamp_difference[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_x                <= '0;
      error_y                <= '0;
      delta                  <= '0;
      velocity_y             <= '0;
      acceleration_x         <= '0;
      acceleration_y         <= '0;
      acceleration_y_negated <= '0;
      stamp_x                <= '0;
      snapshot_valid         <= 1'b0;
    end else if (cycle == 5'd0) begin
      error_x                <= saturate_difference(selected_x, x_p);
      error_y                <= saturate_difference(selected_y, y_p);
      delta                  <= delta_next;
      velocity_y             <= y_v;
      acceleration_x         <= x_a;
      acceleration_y         <= y_a;
      acceleration_y_negated <= (y_a == 24'h80_0000) ? 24'h7f_ffff : 24'(-y_a);
      stamp_x                <= x_t;
      snapshot_valid         <= estimate_valid;
    end
  end

  // FRESHNESS
  // The result is fresh when no correction came after the snapshot.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_fresh <= 1'b0;
    end else if (cycle == 5'd0) begin
      snapshot_fresh <= 1'b1;
    end else if (estimate_corrected) begin
      snapshot_fresh <= 1'b0;
    end
  end

  // DIVIDER
  logic              divide_start;
  logic [49:0]       divide_dividend;
  logic [49:0]       divide_divisor;
  logic signed [7:0] divide_limit;
  logic [39:0]       dividend_normalized;
  logic [22:0]       c1_mantissa;
  logic [5:0]        divisor_length;
  logic              quotient_high;
  logic signed [7:0] quotient_exponent;
  logic [15:0]       quotient;
  logic              quotient_saturated;

  divider u_divider (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (divide_start),
    .dividend            (divide_dividend),
    .divisor             (divide_divisor),
    .exponent_limit      (divide_limit),
    .dividend_normalized (dividend_normalized),
    .divisor_mantissa    (c1_mantissa),
    .divisor_length      (divisor_length),
    .quotient_high       (quotient_high),
    .exponent            (quotient_exponent),
    .quotient            (quotient),
    .saturated           (quotient_saturated)
  );

  // NEWTON STATE
  logic signed [49:0] c0_negated;
  logic signed [41:0] c1;
  logic signed [41:0] c2;
  logic [15:0]        width_w;
  logic signed [23:0] c2_scaled;
  logic signed [7:0]  c2_shift;
  logic signed [7:0]  exponent_first;
  logic [15:0]        quotient_first;
  logic [39:0]        c0_frame;
  logic signed [40:0] partial;
  logic signed [40:0] partial_negated;
  logic               f0_negative;
  logic [31:0]        tau0_fixed;
  logic signed [7:0]  correction_shift;
  logic [31:0]        correction;
  logic [31:0]        time_base;
  logic [31:0]        late_base;
  logic               late_first;
  logic               no_forward;
  logic               first_saturated;
  logic               no_slope;

  assign width_w     = product[0][23:8];

  // OPERAND SELECTION
  logic [23:0] product_second_high;

  assign product_second_high = 24'(product[1] >> 16);

  function automatic logic [23:0] pick24(input logic select, input logic [23:0] value);
    return {24{select}} & value;
  endfunction

  function automatic logic [15:0] pick16(input logic select, input logic [15:0] value);
    return {16{select}} & value;
  endfunction

  // The selects are one-hot flops, so each operand is an AND-OR of
  // registered sources in front of the Booth recoder.
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      multiply_a[m] = pick24(issue_a[m][A_VX], x_v)
                    | pick24(issue_a[m][A_VY], y_v)
                    | pick24(issue_a[m][A_AX_LIVE], x_a)
                    | pick24(issue_a[m][A_AX], acceleration_x)
                    | pick24(issue_a[m][A_AY_LIVE], y_a)
                    | pick24(issue_a[m][A_AY], acceleration_y)
                    | pick24(issue_a[m][A_DELTA], {{15{delta[8]}}, delta})
                    | pick24(issue_a[m][A_EX_HIGH], error_x[31:8])
                    | pick24(issue_a[m][A_EX_LOW], {16'd0, error_x[7:0]})
                    | pick24(issue_a[m][A_EY_HIGH], error_y[31:8])
                    | pick24(issue_a[m][A_EY_LOW], {16'd0, error_y[7:0]})
                    | pick24(issue_a[m][A_VY_SNAP], velocity_y)
                    | pick24(issue_a[m][A_AN], acceleration_y_negated)
                    | pick24(issue_a[m][A_C1M], {1'b0, c1_mantissa})
                    | pick24(issue_a[m][A_C2S], c2_scaled)
                    | pick24(issue_a[m][A_P2], product_second_high);

      multiply_b[m] = pick16(issue_b[m][B_UX], tangent_x)
                    | pick16(issue_b[m][B_UY], tangent_y)
                    | pick16(issue_b[m][B_W], width_w)
                    | pick16(issue_b[m][B_Q], quotient)
                    | pick16(issue_b[m][B_Q_FIRST], quotient_first);

      multiply_unsigned[m] = issue_unsigned[m];
    end
  end

  // PROJECTION ACCUMULATORS
  // Each lane is an AND-OR of the aligned products under registered
  // one-hot selects, so the three-input adds start at flops.
  logic [MULTIPLIERS-1:0][49:0] term_plain;
  logic [MULTIPLIERS-1:0][49:0] term_high;
  logic [MULTIPLIERS-1:0][49:0] term_scaled;

  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      term_plain[m]  = {{10{product[m][39]}}, product[m]};
      term_high[m]   = {{2{product[m][39]}}, product[m], 8'd0};
      term_scaled[m] = {{22{product[m][39]}}, product[m][39:12]};
    end
  end

  function automatic logic [49:0] lane_term(input logic [MULTIPLIERS-1:0][49:0] terms,
                                            input logic [MULTIPLIERS-1:0] mask);
    logic [49:0] value;
    value = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      value = value | (terms[m] & {50{mask[m]}});
    end
    return value;
  endfunction

  logic [49:0] c0_lane0;
  logic [49:0] c0_lane1;
  logic [41:0] c1_lane0;
  logic [41:0] c1_lane1;
  logic [41:0] c2_lane0;
  logic [41:0] c2_lane1;

  assign c0_lane0 = lane_term(term_plain, c0_plain[0]) | lane_term(term_high, c0_high[0]);
  assign c0_lane1 = lane_term(term_plain, c0_plain[1]) | lane_term(term_high, c0_high[1]);
  assign c1_lane0 = 42'(lane_term(term_plain, c1_plain[0]) | lane_term(term_scaled, c1_scaled[0]));
  assign c1_lane1 = 42'(lane_term(term_plain, c1_plain[1]) | lane_term(term_scaled, c1_scaled[1]));
  assign c2_lane0 = 42'(lane_term(term_plain, c2_plain[0]));
  assign c2_lane1 = 42'(lane_term(term_plain, c2_plain[1]));

  // The c0 and c1 accumulators are free after the first division and take
  // the second division's operands, |f0f| and f1f, so the divider reads its
  // operands from the same two registers in both divisions.
  logic [41:0]        f0_magnitude;
  logic signed [25:0] f1_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_negated <= '0;
      c1         <= '0;
      c2         <= '0;
    end else if (sample_cycle) begin
      c0_negated <= '0;
      c1         <= '0;
      c2         <= '0;
    end else if (accumulate) begin
      c0_negated <= c0_negated + signed'(c0_lane0) + signed'(c0_lane1);
      c1         <= c1 + signed'(c1_lane0) + signed'(c1_lane1);
      c2         <= c2 + signed'(c2_lane0) + signed'(c2_lane1);
    end else begin
      if (slope_cycle) begin
        c1 <= 42'(f1_frame);
      end
      if (offset_cycle) begin
        c0_negated <= signed'({8'd0, f0_magnitude});
      end
    end
  end

  // FIRST DIVISION
  // tau0 = c0n / c1 in 2^8 cycles per unit quotient.
  logic signed [7:0] shift_clamped;
  logic signed [65:0] c2_wide;
  logic signed [65:0] c2_shifted;

  always_comb begin
    divide_limit    = 8'sd18;
    divide_start    = (divide_first | divide_second) & selected;
    divide_dividend = c0_negated[49] ? 50'd0 : c0_negated;
    divide_divisor  = c1[41] ? 50'd0 : 50'(c1);
    if (divide_second) begin
      divide_limit = 8'sd34 - exponent_first;
    end
  end

  assign c2_wide = 66'(c2);

  // The shift is clamped before its register, so the wide shifter starts at flops.
  logic signed [7:0] c2_shift_raw;

  assign c2_shift_raw = quotient_exponent - 8'(divisor_length) + 8'sd10;

  always_comb begin
    if (c2_shift_raw > 8'sd24) begin
      shift_clamped = 8'sd24;
    end else if (c2_shift_raw < -8'sd48) begin
      shift_clamped = -8'sd48;
    end else begin
      shift_clamped = c2_shift_raw;
    end
    if (c2_shift >= 0) begin
      c2_shifted = c2_wide <<< c2_shift;
    end else begin
      c2_shifted = c2_wide >>> (-c2_shift);
    end
  end

  function automatic logic [31:0] scale_quotient(input logic [15:0] mantissa, input logic signed [7:0] shift);
    logic [47:0] wide;
    wide = {mantissa, 32'd0};
    if (shift > 8'sd16) begin
      return 32'hffff_ffff;
    end
    if (shift < -8'sd16) begin
      return '0;
    end
    wide = wide >> (8'sd32 - shift);
    return wide[31:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_first      <= 1'b0;
      no_forward      <= 1'b0;
      first_saturated <= 1'b0;
      no_slope        <= 1'b0;
      exponent_first  <= '0;
      c2_shift        <= '0;
      c2_scaled       <= '0;
      c0_frame        <= '0;
      quotient_first  <= '0;
    end else begin
      if (cycle == 5'(CYCLE_DIVIDE)) begin
        late_first <= (c0_negated <= 0);
        no_forward <= (c1 <= 0);
      end
      if (cycle == 5'(CYCLE_DIVIDE + 2)) begin
        exponent_first <= quotient_exponent;
        c2_shift       <= shift_clamped;
        c0_frame       <= dividend_normalized >> (quotient_high ? 2 : 1);
      end
      if (cycle == 5'(CYCLE_DIVIDE + 3)) begin
        if (c2_shifted > 66'sd8388607) begin
          c2_scaled <= 24'sh7f_ffff;
        end else if (c2_shifted < -66'sd8388608) begin
          c2_scaled <= -24'sh80_0000;
        end else begin
          c2_scaled <= c2_shifted[23:0];
        end
      end
      if (cycle == 5'(CYCLE_NEWTON)) begin
        quotient_first  <= quotient;
        first_saturated <= quotient_saturated;
      end
      if (cycle == 5'(CYCLE_F0)) begin
        no_slope <= (c1 <= 0);
      end
    end
  end

  // NEWTON STEP
  logic signed [41:0] f0_sum;
  logic signed [41:0] f0_sum_negated;

  assign f0_sum         = 42'(partial) + 42'(signed'(product[0]));
  assign f0_sum_negated = 42'(partial_negated) - 42'(signed'(product[0]));
  assign f0_magnitude   = f0_sum[41] ? f0_sum_negated : f0_sum;
  assign f1_frame       = 26'({1'b0, c1_mantissa}) + 26'(signed'(product[1]) >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial         <= '0;
      partial_negated <= '0;
      f0_negative     <= 1'b0;
      tau0_fixed      <= '0;
      correction_shift <= '0;
    end else begin
      if (slope_cycle) begin
        partial         <= 41'(product[0]) - 41'(c0_frame);
        partial_negated <= 41'(c0_frame) - 41'(product[0]);
      end
      if (offset_cycle) begin
        f0_negative <= f0_sum[41];
      end
      if (cycle == 5'(CYCLE_DIVIDE_AGAIN)) begin
        tau0_fixed <= scale_quotient(quotient_first, exponent_first - 8'sd2);
      end
      if (cycle == 5'(CYCLE_DIVIDE_AGAIN + 2)) begin
        correction_shift <= exponent_first + quotient_exponent - 8'sd18;
      end
    end
  end

  // PULSE TIME
  // late_base holds (now in the result cycle + 1 - t_x) * 64 + 63 - tau0, so
  // the sign of late_base +/- correction tells whether the pulse's cycle has come.
  logic [25:0] late_cycles;

  assign late_cycles = now + 26'd3 - stamp_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
      time_base  <= '0;
      late_base  <= '0;
    end else if (cycle == 5'(CYCLE_CORRECT)) begin
      correction <= scale_quotient(quotient, correction_shift);
      time_base  <= {stamp_x, 6'd0} + tau0_fixed;
      late_base  <= {late_cycles, 6'd63} - tau0_fixed;
    end
  end

  logic signed [33:0] tau1;
  logic [31:0]        pulse_fixed;
  logic               late_check;
  logic [1:0]         state;

  localparam logic [1:0] UNSCHEDULED = 2'd0;
  localparam logic [1:0] SCHEDULED   = 2'd1;
  localparam logic [1:0] LATE        = 2'd2;

  always_comb begin
    if (f0_negative) begin
      tau1        = 34'(tau0_fixed) + 34'(correction);
      pulse_fixed = time_base + correction;
      late_check  = 1'((late_base - correction) >> 31);
    end else begin
      tau1        = 34'(tau0_fixed) - 34'(correction);
      pulse_fixed = time_base - correction;
      late_check  = 1'((late_base + correction) >> 31);
    end

    if (!snapshot_valid) begin
      state = UNSCHEDULED;
    end else if (late_first) begin
      state = LATE;
    end else if (no_forward || first_saturated || no_slope || quotient_saturated) begin
      state = UNSCHEDULED;
    end else if (tau1 < 0) begin
      state = LATE;
    end else if (tau1 >= 34'sh8000_0000) begin
      state = UNSCHEDULED;
    end else if (!late_check) begin
      state = LATE;
    end else begin
      state = SCHEDULED;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid     <= 1'b0;
      result_new       <= 1'b0;
      result_tag       <= '0;
      result_target_x  <= '0;
      result_target_y  <= '0;
      result_tangent_x <= '0;
      result_tangent_y <= '0;
      result_state     <= '0;
      result_time      <= '0;
      result_fine      <= '0;
      result_fresh     <= 1'b0;
    end else begin
      result_valid <= selected & ~clear & (cycle == 5'(CYCLE_RESULT));
      if (cycle == 5'(CYCLE_RESULT)) begin
        result_new       <= selected_new;
        result_tag       <= selected_tag;
        result_target_x  <= selected_x;
        result_target_y  <= selected_y;
        result_tangent_x <= tangent_x;
        result_tangent_y <= tangent_y;
        result_state     <= state;
        result_time      <= (state == SCHEDULED) ? pulse_fixed[31:6] : 26'd0;
        result_fine      <= (state == SCHEDULED) ? pulse_fixed[5:0] : 6'd0;
        result_fresh     <= snapshot_fresh & ~estimate_corrected;
      end
    end
  end

  assign busy = selected | result_valid;

endmodule
