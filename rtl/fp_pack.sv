// Round a normalized magnitude to FP32

module fp_pack #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] magnitude,
  input  logic [COUNT_WIDTH-1:0] leading_zeros,
  input  logic sign,
  input  logic [10:0] exponent,
  output logic [31:0] result
);

  logic [WIDTH-1:0] normalized;
  logic [22:0] fraction;
  logic round_bit;
  logic sticky;
  logic round_up;
  logic round_carry;
  logic [23:0] fraction_plus_one;
  logic [10:0] leading_zeros_wide;
  logic [10:0] exponent_shifted;
  logic [10:0] exponent_plus_one;
  logic overflow_plain;
  logic overflow_plus_one;
  logic underflow_plain;
  logic underflow_plus_one;
  logic [31:0] result_plain;
  logic [31:0] result_plus_one;

  // The exponent input belongs to a leading one at bit WIDTH - 1
  assign leading_zeros_wide = 11'(leading_zeros);

  fp_add #(.WIDTH(11)) exponent_adjust (
    .in_a(exponent),
    .in_b(~leading_zeros_wide),
    .sum(),
    .sum_plus_one(exponent_shifted),
    .carry(),
    .carry_plus_one()
  );

  fp_add #(.WIDTH(11)) exponent_incrementer (
    .in_a(exponent_shifted),
    .in_b(11'd0),
    .sum(),
    .sum_plus_one(exponent_plus_one),
    .carry(),
    .carry_plus_one()
  );

  // Decide the range for both exponents ahead of the rounding
  assign overflow_plain = ~exponent_shifted[10] & ((exponent_shifted[9:8] != 2'b00) | (exponent_shifted[7:0] == 8'hFF));
  assign overflow_plus_one = ~exponent_plus_one[10] & ((exponent_plus_one[9:8] != 2'b00) | (exponent_plus_one[7:0] == 8'hFF));
  assign underflow_plain = exponent_shifted[10] | (exponent_shifted == 11'd0);
  assign underflow_plus_one = exponent_plus_one[10] | (exponent_plus_one == 11'd0);

  // Normalize and round to nearest even
  assign normalized = magnitude << leading_zeros;
  assign fraction = normalized[WIDTH-2 -: 23];
  assign round_bit = normalized[WIDTH-25];
  assign sticky = (normalized[WIDTH-26:0] != '0);
  assign round_up = round_bit & (sticky | fraction[0]);
  assign round_carry = round_up & (&fraction);

  fp_add #(.WIDTH(24)) fraction_incrementer (
    .in_a({1'b0, fraction}),
    .in_b(24'd0),
    .sum(),
    .sum_plus_one(fraction_plus_one),
    .carry(),
    .carry_plus_one()
  );

  always_comb begin
    if (overflow_plain) begin
      result_plain = {sign, 31'h7F80_0000};
    end else if (underflow_plain) begin
      result_plain = {sign, 31'd0};
    end else begin
      result_plain = {sign, exponent_shifted[7:0], round_up ? fraction_plus_one[22:0] : fraction};
    end
  end

  always_comb begin
    if (overflow_plus_one) begin
      result_plus_one = {sign, 31'h7F80_0000};
    end else if (underflow_plus_one) begin
      result_plus_one = {sign, 31'd0};
    end else begin
      result_plus_one = {sign, exponent_plus_one[7:0], 23'd0};
    end
  end

  always_comb begin
    if (magnitude == '0) begin
      result = 32'd0;
    end else if (round_carry) begin
      result = result_plus_one;
    end else begin
      result = result_plain;
    end
  end

endmodule
