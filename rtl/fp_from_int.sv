// 48-bit signed integer to FP32

module fp_from_int (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [47:0] in_value,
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

  // Stage 1: magnitude and leading zeros

  logic [47:0] negated;
  logic [47:0] magnitude_1;
  logic [5:0] leading_zeros_1;

  fp_add #(.WIDTH(48)) negate (
    .in_a(~in_value),
    .in_b(48'd0),
    .sum(),
    .sum_plus_one(negated),
    .carry(),
    .carry_plus_one()
  );

  assign magnitude_1 = in_value[47] ? negated : in_value;

  fp_lzc #(.WIDTH(48), .COUNT_WIDTH(6)) leading_zero_counter (
    .value(magnitude_1),
    .count(leading_zeros_1),
    .all_zero()
  );

  logic [47:0] magnitude_r1;
  logic [5:0] leading_zeros_r1;
  logic sign_r1;

  always_ff @(posedge clock_stage1) begin
    magnitude_r1 <= magnitude_1;
    leading_zeros_r1 <= leading_zeros_1;
    sign_r1 <= in_value[47];
  end

  // Stage 2: round; a leading one at bit 47 has the biased exponent 174

  logic [31:0] result;

  fp_pack #(.WIDTH(48), .COUNT_WIDTH(6)) pack (
    .magnitude(magnitude_r1),
    .leading_zeros(leading_zeros_r1),
    .sign(sign_r1),
    .exponent(11'd174),
    .result(result)
  );

  always_ff @(posedge clock_stage2) begin
    out_result <= result;
  end

  assign out_valid = valid[2];

endmodule
