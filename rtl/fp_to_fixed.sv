// FP32 to signed fixed point

module fp_to_fixed (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [31:0] in_a,
  input  logic [4:0] in_frac,
  input  logic [4:0] in_msb,
  output logic out_valid,
  output logic [31:0] out_result
);

  logic [2:1] valid;
  logic clock_stage1;
  logic clock_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[1], in_valid};
    end
  end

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

  // Stage 1: scale by 2^frac and split at the binary point

  logic [7:0] exponent;
  logic [23:0] significand;
  logic is_nan;
  logic is_inf;
  logic [9:0] scale;
  logic left;
  logic too_large;
  logic [3:0] left_shift;
  logic [4:0] right_shift;
  logic [32:0] left_shifted;
  logic [56:0] right_shifted;
  logic [32:0] truncated_1;
  logic round_up_1;

  assign exponent = in_a[30:23];
  assign significand = (exponent == 8'd0) ? 24'd0 : {1'b1, in_a[22:0]};
  assign is_nan = (exponent == 8'hFF) & (in_a[22:0] != 23'd0);
  assign is_inf = (exponent == 8'hFF) & (in_a[22:0] == 23'd0);

  // The value is significand * 2^scale, scale = exponent + frac - 150
  assign scale = 10'(exponent) + 10'(in_frac) - 10'd150;
  assign left = ~scale[9];
  assign too_large = left & (scale > 10'd9);
  assign left_shift = scale[3:0];
  assign right_shift = (scale[9] & (scale < 10'h3E6)) ? 5'd26 : 5'(-scale);
  assign left_shifted = 33'(significand) << left_shift;
  assign right_shifted = {9'd0, significand, 24'd0} >> right_shift;

  always_comb begin
    if (left) begin
      truncated_1 = left_shifted;
      round_up_1 = 1'b0;
    end else begin
      truncated_1 = right_shifted[56:24];
      round_up_1 = right_shifted[23] & ((right_shifted[22:0] != 23'd0) | right_shifted[24]);
    end
  end

  logic [32:0] truncated_r1;
  logic round_up_r1;
  logic sign_r1;
  logic saturate_r1;
  logic clear_r1;
  logic [4:0] msb_r1;

  always_ff @(posedge clock_stage1) begin
    truncated_r1 <= truncated_1;
    round_up_r1 <= round_up_1;
    sign_r1 <= in_a[31];
    saturate_r1 <= too_large | is_inf;
    clear_r1 <= is_nan;
    msb_r1 <= in_msb;
  end

  // Stage 2: round, negate and saturate to [-2^msb, 2^msb - 1]

  logic [32:0] high_mask;
  logic overflow;
  logic [31:0] limit;
  logic [31:0] sum;
  logic [31:0] sum_plus_one;
  logic [31:0] value;
  logic [31:0] result;

  always_comb begin
    for (int i = 0; i < 33; i++) begin
      high_mask[i] = (i >= int'(msb_r1));
    end
  end

  // Rounding overflows when every bit below the msb is already one
  assign overflow = saturate_r1 | ((truncated_r1 & high_mask) != 33'd0) | (round_up_r1 & (&(truncated_r1 | high_mask)));
  assign limit = sign_r1 ? high_mask[31:0] : ~high_mask[31:0];

  // Negate with the same adder: -(q + r) = ~q + (1 - r)
  fp_add #(.WIDTH(32)) round_adder (
    .in_a(truncated_r1[31:0] ^ {32{sign_r1}}),
    .in_b(32'd0),
    .sum(sum),
    .sum_plus_one(sum_plus_one),
    .carry(),
    .carry_plus_one()
  );

  assign value = (round_up_r1 ^ sign_r1) ? sum_plus_one : sum;

  always_comb begin
    if (clear_r1) begin
      result = 32'd0;
    end else if (overflow) begin
      result = limit;
    end else begin
      result = value;
    end
  end

  always_ff @(posedge clock_stage2) begin
    out_result <= result;
  end

  assign out_valid = valid[2];

endmodule
