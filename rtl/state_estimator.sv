// Fixed-gain position, velocity and acceleration estimator for the X and Y axes.
module state_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] gain_p,
  input  logic [15:0] gain_v,
  input  logic [15:0] gain_a,
  input  logic        x_start_seen,
  input  logic [25:0] x_start_stamp,
  input  logic        x_frame_valid,
  input  logic [23:0] x_position,
  input  logic        y_start_seen,
  input  logic [25:0] y_start_stamp,
  input  logic        y_frame_valid,
  input  logic [23:0] y_position,
  output logic        estimate_valid,
  output logic        estimate_corrected,             // a frame changed the trajectory
  output logic [31:0] x_p,
  output logic [23:0] x_v,
  output logic [23:0] x_a,
  output logic [25:0] x_t,
  output logic [31:0] y_p,
  output logic [23:0] y_v,
  output logic [23:0] y_a,
  output logic [25:0] y_t
);

  typedef enum logic [3:0] {
    IDLE,
    CORRECT_LOAD,
    CORRECT,
    CORRECT_FINISH,
    PREDICT_LOAD,
    PREDICT_FIRST,
    PREDICT_MIDDLE,
    PREDICT_SECOND,
    PREDICT_FINISH
  } phase_t;

  logic        start_seen [2];
  logic [25:0] start_stamp [2];
  logic        frame_valid [2];
  logic [23:0] position [2];
  logic        axis_valid [2];
  logic        corrected [2];
  logic [39:0] state_p [2];
  logic [31:0] state_v [2];
  logic [31:0] state_a [2];
  logic [25:0] state_t [2];

  assign start_seen[0] = x_start_seen;
  assign start_seen[1] = y_start_seen;
  assign start_stamp[0] = x_start_stamp;
  assign start_stamp[1] = y_start_stamp;
  assign frame_valid[0] = x_frame_valid;
  assign frame_valid[1] = y_frame_valid;
  assign position[0] = x_position;
  assign position[1] = y_position;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis

    phase_t             phase;
    logic [3:0]         count;
    logic               pending;         // start seen while busy
    logic               valid;
    logic signed [39:0] p;               // s24.16
    logic signed [31:0] v;               // s8.24
    logic signed [31:0] a;               // LSB 2^-44
    logic [25:0]        t;
    logic [25:0]        t_next;          // stamp of the prediction in progress

    logic               idle;
    logic               take_start;
    logic               first_frame;
    logic               correct_load;
    logic               correcting;
    logic               predict_load;
    logic               predict_early;
    logic               predict_middle;
    logic               predict_finish;
    logic               correct_finish;
    logic [25:0]        interval;
    logic [11:0]        d;
    logic [11:0]        d_next;
    logic signed [32:0] difference;
    logic signed [23:0] r;               // s16.8
    logic signed [23:0] r_next;

    logic               step_first;
    logic               step_a;
    logic               load_a;
    logic signed [31:0] multiplicand_p;
    logic signed [31:0] multiplicand_v;
    logic signed [31:0] multiplicand_a;
    logic [17:0]        operand_p;
    logic [17:0]        operand_v;
    logic [25:0]        operand_a;
    logic signed [41:0] addend_p;
    logic signed [41:0] addend_p_state;
    logic signed [33:0] addend_v;
    logic signed [33:0] seed_a;
    logic signed [41:0] accumulator_p;
    logic signed [33:0] accumulator_v;
    logic signed [33:0] accumulator_a;
    logic [17:8]        low_p;
    logic [17:8]        low_v;
    logic [25:8]        low_a;
    logic [7:0]         low_p_unused;    // product bits below the shift, and
    logic [7:0]         low_v_unused;    // zero operand bits in the third
    logic [7:0]         low_a_unused;
    logic signed [41:0] sum_p;
    logic signed [33:0] sum_v;
    logic signed [33:0] sum_a_unused;
    logic [23:0]        d_squared;

    logic signed [39:0] p_next;
    logic signed [31:0] v_next;
    logic signed [31:0] a_next;

    // EVENTS
    assign idle = phase == IDLE;
    assign take_start = idle && !frame_valid[axis] && (start_seen[axis] || pending);
    assign first_frame = idle && frame_valid[axis] && !valid;

    // PREDICTION INTERVAL
    assign interval = start_stamp[axis] - t;
    assign d_next = (interval[25:12] != 14'd0) ? 12'hfff : interval[11:0];

    // RESIDUAL
    assign difference = 33'(signed'({position[axis], 8'h00})) - 33'(signed'(p[39:8]));
    assign r_next = (difference[32:23] == 10'h000 || difference[32:23] == 10'h3ff) ? difference[23:0] :
                    (difference[32] ? 24'sh80_0000 : 24'sh7f_ffff);

    // MULTIPLIERS
    // Correction forms r * GAIN_P, r * GAIN_V and a + r * GAIN_A. Prediction
    // forms v * d and a * d, while the third multiplier forms d * d and then
    // a * d * d, which equals hh. Every pass takes nine digits, two bits
    // each, so a pass leaves the product shifted right by 18.
    assign multiplicand_p = correcting ? 32'(r) : v;
    assign multiplicand_v = correcting ? 32'(r) : a;
    assign multiplicand_a = correcting ? 32'(r) : (predict_early ? {20'd0, d} : a);

    assign operand_p = correct_load ? {2'b00, gain_p} : {6'd0, d};
    assign operand_v = correct_load ? {2'b00, gain_v} : {6'd0, d};
    assign d_squared = {accumulator_a[5:0], low_a[25:8]};
    assign operand_a = correct_load ? {10'd0, gain_a} : (predict_middle ? {2'b00, d_squared} : {14'd0, d});
    assign seed_a = correct_load ? 34'(a) : 34'sd0;

    // Final additions: p + (product >> 8) in both steps, then in prediction
    // the sum plus hh >> 29, where hh >> 29 is the third accumulator >> 3
    // after its 13-digit pass. v gains (product >> 8) in correction and
    // ha >> 20, the accumulator >> 2, in prediction.
    assign addend_p = predict_finish ? accumulator_p : signed'({accumulator_p[31:0], low_p[17:8]});
    assign addend_p_state = predict_finish ? 42'(accumulator_a >>> 3) : 42'(p);
    assign addend_v = correct_finish ? signed'({accumulator_v[23:0], low_v[17:8]}) : (accumulator_v >>> 2);

    serial_multiplier #(.WIDTH(42), .MULTIPLICAND_WIDTH(32), .OPERAND_WIDTH(18)) u_multiplier_p (
      .clk          (clk),
      .rst_n        (rst_n),
      .load         (correct_load || predict_load),
      .step         (step_first),
      .finish       (correct_finish || predict_middle || predict_finish),
      .seed         (42'sd0),
      .multiplicand (multiplicand_p),
      .operand      (operand_p),
      .addend_a     (addend_p),
      .addend_b     (addend_p_state),
      .accumulator  (accumulator_p),
      .low          ({low_p, low_p_unused}),
      .sum          (sum_p)
    );

    serial_multiplier #(.WIDTH(34), .MULTIPLICAND_WIDTH(32), .OPERAND_WIDTH(18)) u_multiplier_v (
      .clk          (clk),
      .rst_n        (rst_n),
      .load         (correct_load || predict_load),
      .step         (step_first),
      .finish       (correct_finish || predict_middle),
      .seed         (34'sd0),
      .multiplicand (multiplicand_v),
      .operand      (operand_v),
      .addend_a     (addend_v),
      .addend_b     (34'(v)),
      .accumulator  (accumulator_v),
      .low          ({low_v, low_v_unused}),
      .sum          (sum_v)
    );

    serial_multiplier #(.WIDTH(34), .MULTIPLICAND_WIDTH(32), .OPERAND_WIDTH(26)) u_multiplier_a (
      .clk          (clk),
      .rst_n        (rst_n),
      .load         (load_a),
      .step         (step_a),
      .finish       (1'b0),
      .seed         (seed_a),
      .multiplicand (multiplicand_a),
      .operand      (operand_a),
      .addend_a     (34'sd0),
      .addend_b     (34'sd0),
      .accumulator  (accumulator_a),
      .low          ({low_a, low_a_unused}),
      .sum          (sum_a_unused)
    );

    // SATURATION
    // In prediction the second multiplier's accumulator already holds
    // v + (ha >> 20), and the third holds a + r * GAIN_A shifted right by 18
    // after a correction, with the low 18 bits in its operand register.
    assign p_next = (sum_p[41:39] == 3'b000 || sum_p[41:39] == 3'b111) ? sum_p[39:0] :
                    (sum_p[41] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}});
    assign v_next = (correct_finish ? (sum_v[33:31] == 3'b000 || sum_v[33:31] == 3'b111) :
                                      (accumulator_v[33:31] == 3'b000 || accumulator_v[33:31] == 3'b111)) ?
                    (correct_finish ? sum_v[31:0] : accumulator_v[31:0]) :
                    ((correct_finish ? sum_v[33] : accumulator_v[33]) ? {1'b1, 31'd0} : {1'b0, {31{1'b1}}});
    assign a_next = (accumulator_a[33:13] == 21'h000000 || accumulator_a[33:13] == 21'h1fffff) ?
                    {accumulator_a[13:0], low_a[25:8]} :
                    (accumulator_a[33] ? {1'b1, 31'd0} : {1'b0, {31{1'b1}}});

    // SEQUENCE
    phase_t phase_next;

    always_comb begin
      phase_next = phase;
      if (clear) begin
        phase_next = IDLE;
      end else begin
        case (phase)
          IDLE: begin
            if (frame_valid[axis]) begin
              if (valid) begin
                phase_next = CORRECT_LOAD;
              end
            end else if (take_start && valid) begin
              phase_next = PREDICT_LOAD;
            end
          end
          CORRECT_LOAD: phase_next = CORRECT;
          CORRECT: begin
            if (count == 4'd7) begin
              phase_next = CORRECT_FINISH;
            end
          end
          PREDICT_LOAD: phase_next = PREDICT_FIRST;
          PREDICT_FIRST: begin
            if (count == 4'd7) begin
              phase_next = PREDICT_MIDDLE;
            end
          end
          PREDICT_MIDDLE: phase_next = PREDICT_SECOND;
          PREDICT_SECOND: begin
            if (count == 4'd11) begin
              phase_next = PREDICT_FINISH;
            end
          end
          default: phase_next = IDLE;
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= IDLE;
        count <= 4'd0;
        pending <= 1'b0;
        valid <= 1'b0;
      end else if (clear) begin
        phase <= phase_next;
        count <= 4'd0;
        pending <= 1'b0;
        valid <= 1'b0;
      end else begin
        phase <= phase_next;
        count <= count + 4'd1;

        if (start_seen[axis] && !take_start) begin
          pending <= 1'b1;
        end else if (take_start) begin
          pending <= 1'b0;
        end

        if (phase == IDLE && frame_valid[axis]) begin
          valid <= 1'b1;
        end
        if (phase inside {IDLE, CORRECT_LOAD, PREDICT_LOAD, PREDICT_MIDDLE}) begin
          count <= 4'd0;
        end
      end
    end

    // PHASE SELECTS
    // The multiplexers of the state and multiplier operands take their selects from flops decoded
    // from the next phase, since a decode of the phase register drives about a hundred loads.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        correct_load   <= 1'b0;
        correcting     <= 1'b0;
        correct_finish <= 1'b0;
        predict_load   <= 1'b0;
        predict_early  <= 1'b0;
        predict_middle <= 1'b0;
        predict_finish <= 1'b0;
        step_first     <= 1'b0;
        step_a         <= 1'b0;
        load_a         <= 1'b0;
      end else begin
        correct_load   <= phase_next == CORRECT_LOAD;
        correcting     <= phase_next inside {CORRECT_LOAD, CORRECT};
        correct_finish <= phase_next == CORRECT_FINISH;
        predict_load   <= phase_next == PREDICT_LOAD;
        predict_early  <= phase_next inside {PREDICT_LOAD, PREDICT_FIRST};
        predict_middle <= phase_next == PREDICT_MIDDLE;
        predict_finish <= phase_next == PREDICT_FINISH;
        step_first     <= phase_next inside {CORRECT, PREDICT_FIRST};
        step_a         <= phase_next inside {CORRECT, PREDICT_FIRST, PREDICT_SECOND};
        load_a         <= phase_next inside {CORRECT_LOAD, PREDICT_LOAD, PREDICT_MIDDLE};
      end
    end

    // STATE REGISTERS
    // The state is not cleared with the sequence, because a cleared axis is
    // invalid and the first good frame sets every state register. Each
    // update writes all it changes in one cycle, so the state is the
    // published estimate.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p <= '0;
        v <= '0;
        a <= '0;
        t <= 26'd0;
        t_next <= 26'd0;
        d <= 12'd0;
        r <= '0;
      end else begin
        if (first_frame) begin
          p <= 40'(signed'(position[axis])) <<< 16;
          v <= '0;
          a <= '0;
        end else if (correct_finish) begin
          p <= p_next;
          v <= v_next;
          a <= a_next;
        end else if (predict_finish) begin
          p <= p_next;
          v <= v_next;
          t <= t_next;
        end

        if (idle && frame_valid[axis]) begin
          r <= r_next;
        end

        if (take_start) begin
          t_next <= start_stamp[axis];
          d <= d_next;
          if (!valid) begin
            t <= start_stamp[axis];
          end
        end
      end
    end

    // A frame ends at least 190 cycles after its start, and an axis is busy
    // for at most two predictions after a start, so a frame end finds it idle.
    always @(posedge clk) begin
      if (!clear && frame_valid[axis]) begin
        frame_end_idle: assert (idle);
      end
    end

    // PUBLISHED ESTIMATE
    assign corrected[axis] = first_frame || correct_finish;
    assign axis_valid[axis] = valid;
    assign state_p[axis] = p;
    assign state_v[axis] = v;
    assign state_a[axis] = a;
    assign state_t[axis] = t;

  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_corrected <= 1'b0;
    end else if (clear) begin
      estimate_corrected <= 1'b0;
    end else begin
      estimate_corrected <= corrected[0] || corrected[1];
    end
  end

  assign estimate_valid = axis_valid[0] && axis_valid[1];

  assign x_p = state_p[0][39:8];
  assign x_v = state_v[0][31:8];
  assign x_a = state_a[0][31:8];
  assign x_t = state_t[0];
  assign y_p = state_p[1][39:8];
  assign y_v = state_v[1][31:8];
  assign y_a = state_a[1][31:8];
  assign y_t = state_t[1];

endmodule
