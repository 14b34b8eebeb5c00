// FP32 fused multiply-add

module fp_fma #(
  parameter int TAG_WIDTH = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [1:0] in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic [31:0] out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  // Track the stage valids and gate the stage clocks

  logic [4:1] valid;
  logic clock_stage1;
  logic clock_stage2;
  logic clock_stage3;
  logic clock_stage4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], in_valid};
    end
  end

  // Keep the gates open in reset, so that every stage sees clock edges
  cal_clock_gate gate_stage1 (
    .clk(clk),
    .enable(in_valid | rst),
    .test_enable(scan_en),
    .gclk(clock_stage1)
  );

  cal_clock_gate gate_stage2 (
    .clk(clk),
    .enable(valid[1] | rst),
    .test_enable(scan_en),
    .gclk(clock_stage2)
  );

  cal_clock_gate gate_stage3 (
    .clk(clk),
    .enable(valid[2] | rst),
    .test_enable(scan_en),
    .gclk(clock_stage3)
  );

  cal_clock_gate gate_stage4 (
    .clk(clk),
    .enable(valid[3] | rst),
    .test_enable(scan_en),
    .gclk(clock_stage4)
  );

  // Stage 1: unpack, classify, multiply to carry-save form, align the addend

  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [7:0] c_exponent;
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_nan;
  logic b_nan;
  logic c_nan;

  assign a_exponent = in_a[30:23];
  assign b_exponent = in_b[30:23];
  assign c_exponent = in_c[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign c_zero = (c_exponent == 8'd0);
  assign a_inf = (a_exponent == 8'hFF) & (in_a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) & (in_b[22:0] == 23'd0);
  assign c_inf = (c_exponent == 8'hFF) & (in_c[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) & (in_a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (in_b[22:0] != 23'd0);
  assign c_nan = (c_exponent == 8'hFF) & (in_c[22:0] != 23'd0);

  logic product_sign;
  logic addend_sign;
  logic product_zero;
  logic product_inf;
  logic any_nan;
  logic [1:0] special_1;
  logic special_sign_1;

  assign product_sign = in_a[31] ^ in_b[31] ^ in_op[0];
  assign addend_sign = in_c[31] ^ in_op[1];
  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;
  assign any_nan = a_nan | b_nan | c_nan | (product_inf & product_zero) | (product_inf & c_inf & (product_sign ^ addend_sign));

  // Classify the results that bypass the datapath
  always_comb begin
    if (any_nan) begin
      special_1 = SPECIAL_NAN;
      special_sign_1 = 1'b0;
    end else if (product_inf) begin
      special_1 = SPECIAL_INF;
      special_sign_1 = product_sign;
    end else if (c_inf) begin
      special_1 = SPECIAL_INF;
      special_sign_1 = addend_sign;
    end else if (product_zero & c_zero) begin
      special_1 = SPECIAL_ZERO;
      special_sign_1 = product_sign & addend_sign;
    end else begin
      special_1 = SPECIAL_NONE;
      special_sign_1 = 1'b0;
    end
  end

  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;
  logic [47:0] product_sum_1;
  logic [47:0] product_carry_1;

  // A zero factor still multiplies as a normal one: the addend is then clamped to the top
  // of the window with no subtraction, so the product lands below its round bit and drops out.
  assign a_significand = {1'b1, in_a[22:0]};
  assign b_significand = {1'b1, in_b[22:0]};
  assign c_significand = {1'b1, in_c[22:0]} & {24{~c_zero}};

  fp_booth_mul booth (
    .multiplicand(a_significand),
    .multiplier(b_significand),
    .product_sum(product_sum_1),
    .product_carry(product_carry_1)
  );

  // The product's least significant bit is window bit 0 and the addend starts at bits 73:50
  logic signed [10:0] product_exponent;
  logic signed [10:0] align_distance;
  logic clamp;
  logic far;
  logic [6:0] align_shift;
  logic [73:0] aligned_1;
  logic [23:0] lost_bits;
  logic sticky_1;
  logic signed [10:0] exponent_base_1;
  logic subtract_1;
  logic sign_1;

  // Form a + b - 100 and a + b - c - 100 with carry-save rows and prefix adders
  logic [10:0] exponent_sum;
  logic [10:0] exponent_carry;
  logic [10:0] distance_sum;
  logic [10:0] distance_carry;

  fp_csa #(.WIDTH(11)) product_exponent_csa (
    .in_a({3'b000, a_exponent}),
    .in_b({3'b000, b_exponent}),
    .in_c(11'h79C),
    .sum(exponent_sum),
    .carry(exponent_carry)
  );

  fp_add #(.WIDTH(11)) product_exponent_adder (
    .in_a(exponent_sum),
    .in_b(exponent_carry),
    .sum(product_exponent),
    .sum_plus_one(),
    .carry(),
    .carry_plus_one()
  );

  fp_csa #(.WIDTH(11)) distance_csa (
    .in_a(exponent_sum),
    .in_b(exponent_carry),
    .in_c(~{3'b000, c_exponent}),
    .sum(distance_sum),
    .carry(distance_carry)
  );

  fp_add #(.WIDTH(11)) distance_adder (
    .in_a(distance_sum),
    .in_b(distance_carry),
    .sum(),
    .sum_plus_one(align_distance),
    .carry(),
    .carry_plus_one()
  );
  assign clamp = product_zero | (~c_zero & align_distance[10]);
  assign far = ~align_distance[10] & (align_distance > 11'sd73);
  assign align_shift = clamp ? 7'd0 : (far ? 7'd74 : align_distance[6:0]);
  assign aligned_1 = {c_significand, 50'd0} >> align_shift;

  // Collect the addend bits that fall below the window
  for (genvar j = 0; j < 24; j++) begin : g_lost
    assign lost_bits[j] = c_significand[j] & (align_shift > 7'(j + 50));
  end

  assign sticky_1 = |lost_bits;
  assign exponent_base_1 = clamp ? 11'(c_exponent) : product_exponent;
  assign subtract_1 = (product_sign ^ addend_sign) & ~product_zero & ~c_zero;
  assign sign_1 = product_zero ? addend_sign : product_sign;

  logic [47:0] product_sum_r1;
  logic [47:0] product_carry_r1;
  logic [73:0] aligned_r1;
  logic sticky_r1;
  logic subtract_r1;
  logic sign_r1;
  logic signed [10:0] exponent_base_r1;
  logic [1:0] special_r1;
  logic special_sign_r1;
  logic [TAG_WIDTH-1:0] tag_r1;

  always_ff @(posedge clock_stage1) begin
    product_sum_r1 <= product_sum_1;
    product_carry_r1 <= product_carry_1;
    aligned_r1 <= aligned_1;
    sticky_r1 <= sticky_1;
    subtract_r1 <= subtract_1;
    sign_r1 <= sign_1;
    exponent_base_r1 <= exponent_base_1;
    special_r1 <= special_1;
    special_sign_r1 <= special_sign_1;
    tag_r1 <= in_tag;
  end

  // Stage 2: add product and addend, take the magnitude

  logic [74:0] addend;
  logic [47:0] partial_sum;
  logic [47:0] partial_majority;
  logic product_wrapped;
  logic [47:0] low_plain;
  logic [47:0] low_plus_one;
  logic low_carry_plain;
  logic low_carry_plus_one;
  logic carry_plain;
  logic carry_plus_one;
  logic [26:0] high;
  logic [26:0] high_plus_one;
  logic [74:0] total_plain;
  logic [74:0] total_plus_one;
  logic negative;
  logic [73:0] magnitude_2;

  // Invert the addend for subtraction; the +1 goes in below unless addend bits were lost
  assign addend = {subtract_r1, aligned_r1 ^ {74{subtract_r1}}};
  assign partial_sum = product_sum_r1 ^ product_carry_r1 ^ addend[47:0];
  assign partial_majority = (product_sum_r1 & product_carry_r1) | (product_sum_r1 & addend[47:0]) | (product_carry_r1 & addend[47:0]);

  // The carry-save product may wrap past bit 47; its wrap is taken back out of the carry to bit 48
  fp_add #(.WIDTH(48)) product_wrap (
    .in_a(product_sum_r1),
    .in_b(product_carry_r1),
    .sum(),
    .sum_plus_one(),
    .carry(product_wrapped),
    .carry_plus_one()
  );

  fp_add #(.WIDTH(48)) low_adder (
    .in_a(partial_sum),
    .in_b({partial_majority[46:0], 1'b0}),
    .sum(low_plain),
    .sum_plus_one(low_plus_one),
    .carry(low_carry_plain),
    .carry_plus_one(low_carry_plus_one)
  );

  assign carry_plain = low_carry_plain ^ partial_majority[47] ^ product_wrapped;
  assign carry_plus_one = low_carry_plus_one ^ partial_majority[47] ^ product_wrapped;
  assign high = addend[74:48];

  fp_add #(.WIDTH(27)) high_incrementer (
    .in_a(high),
    .in_b(27'd0),
    .sum(),
    .sum_plus_one(high_plus_one),
    .carry(),
    .carry_plus_one()
  );
  assign total_plain = {carry_plain ? high_plus_one : high, low_plain[47:0]};
  assign total_plus_one = {carry_plus_one ? high_plus_one : high, low_plus_one[47:0]};

  // Select P + C, P - C or C - P
  assign negative = subtract_r1 & ~sticky_r1 & total_plus_one[74];

  always_comb begin
    if (~subtract_r1 | sticky_r1) begin
      magnitude_2 = total_plain[73:0];
    end else if (negative) begin
      magnitude_2 = ~total_plain[73:0];
    end else begin
      magnitude_2 = total_plus_one[73:0];
    end
  end

  logic [73:0] magnitude_r2;
  logic sticky_r2;
  logic sign_r2;
  logic signed [10:0] exponent_base_r2;
  logic [1:0] special_r2;
  logic special_sign_r2;
  logic [TAG_WIDTH-1:0] tag_r2;

  always_ff @(posedge clock_stage2) begin
    magnitude_r2 <= magnitude_2;
    sticky_r2 <= sticky_r1;
    sign_r2 <= sign_r1 ^ negative;
    exponent_base_r2 <= exponent_base_r1;
    special_r2 <= special_r1;
    special_sign_r2 <= special_sign_r1;
    tag_r2 <= tag_r1;
  end

  // Stage 3: normalize and decide the rounding

  logic [6:0] leading_zeros;
  logic [6:0] trailing_zeros;
  logic [73:0] magnitude_reversed;
  logic cancelled;
  logic [73:0] normalized;
  logic [6:0] zeros_sum;
  logic sticky_3;
  logic signed [10:0] exponent_3;

  fp_lzc #(.WIDTH(74), .COUNT_WIDTH(7)) leading_zero_counter (
    .value(magnitude_r2),
    .count(leading_zeros),
    .all_zero(cancelled)
  );

  assign normalized = magnitude_r2 << leading_zeros;

  // Find the sticky bit from the zero counts instead of after the shift: bits below the round bit
  // are nonzero when the trailing and leading zeros together are fewer than 49.
  always_comb begin
    for (int i = 0; i < 74; i++) begin
      magnitude_reversed[i] = magnitude_r2[73 - i];
    end
  end

  fp_lzc #(.WIDTH(74), .COUNT_WIDTH(7)) trailing_zero_counter (
    .value(magnitude_reversed),
    .count(trailing_zeros),
    .all_zero()
  );

  fp_add #(.WIDTH(7)) zeros_adder (
    .in_a(leading_zeros),
    .in_b(trailing_zeros),
    .sum(zeros_sum),
    .sum_plus_one(),
    .carry(),
    .carry_plus_one()
  );

  assign sticky_3 = (zeros_sum < 7'd49) | sticky_r2;

  fp_add #(.WIDTH(11)) exponent_adjust (
    .in_a(exponent_base_r2),
    .in_b(~{4'b0000, leading_zeros}),
    .sum(),
    .sum_plus_one(exponent_3),
    .carry(),
    .carry_plus_one()
  );

  logic [22:0] fraction_r3;
  logic round_bit_r3;
  logic sticky_r3;
  logic signed [10:0] exponent_r3;
  logic cancelled_r3;
  logic sign_r3;
  logic [1:0] special_r3;
  logic special_sign_r3;
  logic [TAG_WIDTH-1:0] tag_r3;

  always_ff @(posedge clock_stage3) begin
    fraction_r3 <= normalized[72:50];
    round_bit_r3 <= normalized[49];
    sticky_r3 <= sticky_3;
    exponent_r3 <= exponent_3;
    cancelled_r3 <= cancelled;
    sign_r3 <= sign_r2;
    special_r3 <= special_r2;
    special_sign_r3 <= special_sign_r2;
    tag_r3 <= tag_r2;
  end

  // Stage 4: round, then flush or saturate to infinity

  logic round_up;
  logic round_carry;
  logic [23:0] fraction_plus_one;
  logic signed [10:0] exponent_plus_one;
  logic [22:0] fraction_4;
  logic signed [10:0] exponent_4;
  logic overflow_plain;
  logic overflow_plus_one;
  logic underflow_plain;
  logic underflow_plus_one;
  logic overflow;
  logic underflow;
  logic [31:0] result_4;

  fp_add #(.WIDTH(24)) fraction_incrementer (
    .in_a({1'b0, fraction_r3}),
    .in_b(24'd0),
    .sum(),
    .sum_plus_one(fraction_plus_one),
    .carry(),
    .carry_plus_one()
  );

  fp_add #(.WIDTH(11)) exponent_incrementer (
    .in_a(exponent_r3),
    .in_b(11'd0),
    .sum(),
    .sum_plus_one(exponent_plus_one),
    .carry(),
    .carry_plus_one()
  );

  // Decide the range for both exponents ahead of the late round decision
  assign overflow_plain = ~exponent_r3[10] & ((exponent_r3[9:8] != 2'b00) | (exponent_r3[7:0] == 8'hFF));
  assign overflow_plus_one = ~exponent_plus_one[10] & ((exponent_plus_one[9:8] != 2'b00) | (exponent_plus_one[7:0] == 8'hFF));
  assign underflow_plain = exponent_r3[10] | (exponent_r3 == 11'sd0);
  assign underflow_plus_one = exponent_plus_one[10] | (exponent_plus_one == 11'sd0);

  assign round_up = round_bit_r3 & (sticky_r3 | fraction_r3[0]);
  assign round_carry = round_up & (&fraction_r3);
  assign fraction_4 = round_up ? fraction_plus_one[22:0] : fraction_r3;
  assign exponent_4 = round_carry ? exponent_plus_one : exponent_r3;
  assign overflow = round_carry ? overflow_plus_one : overflow_plain;
  assign underflow = round_carry ? underflow_plus_one : underflow_plain;

  always_comb begin
    case (special_r3)
      SPECIAL_NAN: result_4 = 32'h7FC0_0000;
      SPECIAL_INF: result_4 = {special_sign_r3, 31'h7F80_0000};
      SPECIAL_ZERO: result_4 = {special_sign_r3, 31'd0};
      default: begin
        if (cancelled_r3) begin
          result_4 = 32'd0;
        end else if (overflow) begin
          result_4 = {sign_r3, 31'h7F80_0000};
        end else if (underflow) begin
          result_4 = {sign_r3, 31'd0};
        end else begin
          result_4 = {sign_r3, exponent_4[7:0], fraction_4};
        end
      end
    endcase
  end

  always_ff @(posedge clock_stage4) begin
    out_result <= result_4;
    out_tag <= tag_r3;
  end

  assign out_valid = valid[4];

endmodule
