// CORDIC sine, cosine, magnitude and angle

module fp_sincos (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_vector,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic busy,
  output logic out_valid,
  output logic [31:0] out_a,
  output logic [31:0] out_b
);

  localparam logic [31:0] GAIN_INVERSE = 32'h09B7_4EDB;
  localparam logic [31:0] PI = 32'h3243_F6A9;
  localparam logic [31:0] HALF_PI = 32'h1921_FB54;
  localparam logic [31:0] TWO_PI = 32'h6487_ED52;
  localparam logic [10:0] EXPONENT_ANGLE = 11'd130;

  // One-hot sequence of steps
  localparam int IDLE = 0;
  localparam int PREPARE = 1;
  localparam int LOAD = 2;
  localparam int REDUCE_TURN = 3;
  localparam int REDUCE_HALF = 4;
  localparam int ROTATE = 5;
  localparam int SCALE = 6;
  localparam int CONVERT_FIRST = 7;
  localparam int CONVERT_SECOND = 8;
  localparam int CONVERT_LAST = 9;

  logic [9:0] state;
  logic [4:0] step;
  logic last_step;
  logic vector_mode;

  assign busy = ~state[IDLE];
  assign last_step = state[ROTATE] ? (step == 5'd23) : (step == 5'd8);

  // Sequence the steps

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 10'b1 << IDLE;
      step <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= state[CONVERT_LAST];
      state <= '0;
      step <= '0;
      if (state[IDLE]) begin
        state[IDLE] <= ~in_valid;
        state[PREPARE] <= in_valid & in_vector;
        state[LOAD] <= in_valid & ~in_vector;
      end
      if (state[PREPARE]) begin
        state[LOAD] <= 1'b1;
      end
      if (state[LOAD]) begin
        state[ROTATE] <= vector_mode;
        state[REDUCE_TURN] <= ~vector_mode;
      end
      if (state[REDUCE_TURN]) begin
        state[REDUCE_HALF] <= 1'b1;
      end
      if (state[REDUCE_HALF]) begin
        state[ROTATE] <= 1'b1;
      end
      if (state[ROTATE] | state[SCALE]) begin
        step <= last_step ? 5'd0 : step + 5'd1;
        state[ROTATE] <= state[ROTATE] & ~last_step;
        state[SCALE] <= (state[ROTATE] & last_step & vector_mode) | (state[SCALE] & ~last_step);
        state[CONVERT_FIRST] <= last_step & (state[SCALE] | ~vector_mode);
      end
      if (state[CONVERT_FIRST]) begin
        state[CONVERT_SECOND] <= 1'b1;
      end
      if (state[CONVERT_SECOND]) begin
        state[CONVERT_LAST] <= 1'b1;
      end
      if (state[CONVERT_LAST]) begin
        state[IDLE] <= 1'b1;
      end
    end
  end

  // Clock gates for the datapath and the results

  logic accept;
  logic clock_datapath;
  logic clock_result;

  assign accept = in_valid & ~busy;

  cal_clock_gate gate_datapath (
    .clk(clk),
    .enable(accept | busy | rst),
    .test_enable(scan_en),
    .gclk(clock_datapath)
  );

  cal_clock_gate gate_result (
    .clk(clk),
    .enable(state[CONVERT_SECOND] | state[CONVERT_LAST] | rst),
    .test_enable(scan_en),
    .gclk(clock_result)
  );

  // Datapath registers

  logic signed [31:0] x;
  logic signed [31:0] y;
  logic signed [31:0] z;
  logic a_sign;
  logic b_sign;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [7:0] top_exponent;
  logic negate;
  logic invalid;
  logic zero_vector;

  // Prepare the vector alignment: both take the larger exponent, and the significands
  // sit at bits 30:7, so a shift of 4 more places them at 2^-2 and 31 clears them

  logic [7:0] top_1;
  logic [7:0] a_distance;
  logic [7:0] b_distance;
  logic [4:0] a_shift_1;
  logic [4:0] b_shift_1;

  assign top_1 = (a_exponent > b_exponent) ? a_exponent : b_exponent;
  assign a_distance = top_1 - a_exponent;
  assign b_distance = top_1 - b_exponent;
  assign a_shift_1 = (a_distance > 8'd27) ? 5'd31 : 5'(a_distance) + 5'd4;
  assign b_shift_1 = (b_distance > 8'd27) ? 5'd31 : 5'(b_distance) + 5'd4;

  // Look up atan(2^-step)

  logic [31:0] atan_value;

  always_comb begin
    case (step)
      5'd0: atan_value = 32'h0C90FDAA;
      5'd1: atan_value = 32'h076B19C1;
      5'd2: atan_value = 32'h03EB6EBF;
      5'd3: atan_value = 32'h01FD5BAA;
      5'd4: atan_value = 32'h00FFAADE;
      5'd5: atan_value = 32'h007FF557;
      5'd6: atan_value = 32'h003FFEAB;
      5'd7: atan_value = 32'h001FFFD5;
      5'd8: atan_value = 32'h000FFFFB;
      5'd9: atan_value = 32'h0007FFFF;
      default: atan_value = 32'h0010_0000 >> (step - 5'd8);
    endcase
  end

  // Multiply by 1/K as 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14 + 2^-16 - 2^-20 - 2^-23
  function automatic logic [5:0] scale_term(input logic [4:0] index);
    case (index)
      5'd0: scale_term = {5'd1, 1'b0};
      5'd1: scale_term = {5'd3, 1'b0};
      5'd2: scale_term = {5'd6, 1'b1};
      5'd3: scale_term = {5'd9, 1'b1};
      5'd4: scale_term = {5'd12, 1'b1};
      5'd5: scale_term = {5'd14, 1'b0};
      5'd6: scale_term = {5'd16, 1'b0};
      5'd7: scale_term = {5'd20, 1'b1};
      default: scale_term = {5'd23, 1'b1};
    endcase
  endfunction

  // Shift amounts are registered a cycle ahead, so that the shifters start from flops

  logic [4:0] step_next;
  logic [7:0] angle_distance_next;
  logic [5:0] scale_next;
  logic [4:0] x_shift;
  logic [4:0] y_shift;
  logic scale_subtract;

  assign step_next = ((state[ROTATE] | state[SCALE]) & ~last_step) ? step + 5'd1 : 5'd0;
  assign angle_distance_next = 8'd129 - in_a[30:23];
  assign scale_next = scale_term(step_next);

  always_ff @(posedge clock_datapath) begin
    if (state[IDLE]) begin
      x_shift <= angle_distance_next[4:0];
    end else if (state[PREPARE]) begin
      x_shift <= a_shift_1;
    end else if ((state[ROTATE] & last_step) | state[SCALE]) begin
      x_shift <= scale_next[5:1];
    end else begin
      x_shift <= step_next;
    end
    y_shift <= state[PREPARE] ? b_shift_1 : step_next;
    scale_subtract <= scale_next[0];
  end

  // Shift x and y arithmetically

  logic [7:0] angle_distance;
  logic [4:0] angle_shift;
  logic angle_zero;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;

  // The angle a * 2^28 is x >> (129 - exponent) with x = significand * 2^7
  assign angle_distance = 8'd129 - a_exponent;
  assign angle_zero = (a_exponent <= 8'd97);
  assign angle_shift = angle_distance[4:0];
  assign x_shifted = x >>> x_shift;
  assign y_shifted = y >>> y_shift;

  // Round the angle to nearest even from the bits below the shift
  logic [31:0] below_mask;
  logic [31:0] round_mask;
  logic angle_round_up;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      below_mask[i] = (i + 1 < int'(angle_shift));
      round_mask[i] = (i + 1 == int'(angle_shift));
    end
  end

  assign angle_round_up = ~angle_zero & ((x & round_mask) != 32'd0) & (((x & below_mask) != 32'd0) | x_shifted[0]);

  // Turn the vector into the right half-plane
  logic fold;
  logic y_negative;
  logic [31:0] z_loaded;

  assign fold = a_sign & (x_shifted != 32'd0);
  assign y_negative = b_sign ^ fold;

  always_comb begin
    if (~fold) begin
      z_loaded = 32'd0;
    end else if (~y_negative & (y_shifted != 32'd0)) begin
      z_loaded = -PI;
    end else begin
      z_loaded = PI;
    end
  end

  // Adders; the z adder also loads the angle with -(q + r) = ~q + (1 - r), the y adder the vector

  logic direction;
  logic y_subtract;
  logic [31:0] z_constant;
  logic z_subtract;
  logic [31:0] y_in_a;
  logic [31:0] y_in_b;
  logic y_carry;
  logic [31:0] z_in_a;
  logic [31:0] z_in_b;
  logic z_carry;
  logic [31:0] x_sum;
  logic [31:0] x_sum_plus_one;
  logic [31:0] y_sum;
  logic [31:0] y_sum_plus_one;
  logic [31:0] z_sum;
  logic [31:0] z_sum_plus_one;
  logic [31:0] x_next;
  logic [31:0] y_next;
  logic [31:0] z_next;

  // Turn counterclockwise when the angle left is positive, or when the vector is below the axis
  assign direction = vector_mode ? y[31] : ~z[31];
  assign y_subtract = state[SCALE] ? scale_subtract : ~direction;

  always_comb begin
    if (state[REDUCE_TURN]) begin
      z_constant = TWO_PI;
      z_subtract = ~z[31];
    end else if (state[REDUCE_HALF]) begin
      z_constant = PI;
      z_subtract = ~z[31];
    end else begin
      z_constant = atan_value;
      z_subtract = direction;
    end
  end

  always_comb begin
    y_in_a = y;
    y_in_b = x_shifted ^ {32{y_subtract}};
    y_carry = y_subtract;
    if (state[LOAD]) begin
      y_in_a = 32'd0;
      y_in_b = y_shifted ^ {32{y_negative}};
      y_carry = y_negative;
    end else if (state[SCALE] & (step == 5'd0)) begin
      y_in_a = 32'd0;
    end
  end

  always_comb begin
    if (state[LOAD]) begin
      z_in_a = (x_shifted & {32{~angle_zero}}) ^ {32{a_sign}};
      z_in_b = 32'd0;
      z_carry = angle_round_up ^ a_sign;
    end else begin
      z_in_a = z;
      z_in_b = z_constant ^ {32{z_subtract}};
      z_carry = z_subtract;
    end
  end

  fp_add #(.WIDTH(32)) x_adder (
    .in_a(x),
    .in_b(y_shifted ^ {32{direction}}),
    .sum(x_sum),
    .sum_plus_one(x_sum_plus_one),
    .carry(),
    .carry_plus_one()
  );

  fp_add #(.WIDTH(32)) y_adder (
    .in_a(y_in_a),
    .in_b(y_in_b),
    .sum(y_sum),
    .sum_plus_one(y_sum_plus_one),
    .carry(),
    .carry_plus_one()
  );

  fp_add #(.WIDTH(32)) z_adder (
    .in_a(z_in_a),
    .in_b(z_in_b),
    .sum(z_sum),
    .sum_plus_one(z_sum_plus_one),
    .carry(),
    .carry_plus_one()
  );

  assign x_next = direction ? x_sum_plus_one : x_sum;
  assign y_next = y_carry ? y_sum_plus_one : y_sum;
  assign z_next = z_carry ? z_sum_plus_one : z_sum;

  // Reduce into [-pi, pi), then into [-pi/2, pi/2] with the results negated
  logic reduce_turn;
  logic reduce_half;

  assign reduce_turn = (~z[31] & (z >= $signed(PI))) | (z < -$signed(PI));
  assign reduce_half = (z > $signed(HALF_PI)) | (z < -$signed(HALF_PI));

  always_ff @(posedge clock_datapath) begin
    if (state[IDLE]) begin
      x <= (in_a[30:23] == 8'd0) ? 32'd0 : {2'b01, in_a[22:0], 7'd0};
      y <= (in_b[30:23] == 8'd0) ? 32'd0 : {2'b01, in_b[22:0], 7'd0};
      a_sign <= in_a[31];
      b_sign <= in_b[31];
      a_exponent <= in_a[30:23];
      b_exponent <= in_b[30:23];
      vector_mode <= in_vector;
    end
    if (state[PREPARE]) begin
      top_exponent <= top_1;
    end
    if (state[LOAD]) begin
      negate <= 1'b0;
      if (vector_mode) begin
        x <= x_shifted;
        y <= y_next;
        z <= z_loaded;
        invalid <= (a_exponent == 8'hFF) | (b_exponent == 8'hFF);
        zero_vector <= (a_exponent == 8'd0) & (b_exponent == 8'd0);
      end else begin
        x <= GAIN_INVERSE;
        y <= 32'd0;
        z <= z_next;
        invalid <= (a_exponent >= 8'd130);
        zero_vector <= 1'b0;
      end
    end
    if (state[REDUCE_TURN] & reduce_turn) begin
      z <= z_next;
    end
    if (state[REDUCE_HALF] & reduce_half) begin
      z <= z_next;
      negate <= 1'b1;
    end
    if (state[ROTATE]) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
    if (state[SCALE]) begin
      y <= y_next;
    end
  end

  // Convert to FP32 in two steps: magnitude and leading zeros, then round

  logic [31:0] convert_value;
  logic [10:0] convert_exponent_1;
  logic [31:0] convert_negated;
  logic [31:0] convert_magnitude_1;
  logic [5:0] convert_zeros_1;

  always_comb begin
    if (state[CONVERT_FIRST]) begin
      convert_value = y;
      convert_exponent_1 = vector_mode ? 11'(top_exponent) + 11'd5 : EXPONENT_ANGLE;
    end else begin
      convert_value = vector_mode ? z : x;
      convert_exponent_1 = EXPONENT_ANGLE;
    end
  end

  fp_add #(.WIDTH(32)) convert_absolute (
    .in_a(~convert_value),
    .in_b(32'd0),
    .sum(),
    .sum_plus_one(convert_negated),
    .carry(),
    .carry_plus_one()
  );

  assign convert_magnitude_1 = convert_value[31] ? convert_negated : convert_value;

  fp_lzc #(.WIDTH(32), .COUNT_WIDTH(6)) convert_zero_counter (
    .value(convert_magnitude_1),
    .count(convert_zeros_1),
    .all_zero()
  );

  logic [31:0] convert_magnitude;
  logic [5:0] convert_zeros;
  logic convert_sign;
  logic [10:0] convert_exponent;
  logic [31:0] converted;

  always_ff @(posedge clock_datapath) begin
    convert_magnitude <= convert_magnitude_1;
    convert_zeros <= convert_zeros_1;
    convert_sign <= convert_value[31] ^ negate;
    convert_exponent <= convert_exponent_1;
  end

  fp_pack #(.WIDTH(32), .COUNT_WIDTH(6)) convert_pack (
    .magnitude(convert_magnitude),
    .leading_zeros(convert_zeros),
    .sign(convert_sign),
    .exponent(convert_exponent),
    .result(converted)
  );

  // Results, with QNAN for an invalid input and zeros for a zero vector

  logic [31:0] result;

  always_comb begin
    if (invalid) begin
      result = 32'h7FC0_0000;
    end else if (zero_vector) begin
      result = 32'd0;
    end else begin
      result = converted;
    end
  end

  always_ff @(posedge clock_result) begin
    if (state[CONVERT_SECOND]) begin
      out_a <= result;
    end
    if (state[CONVERT_LAST]) begin
      out_b <= result;
    end
  end

endmodule
