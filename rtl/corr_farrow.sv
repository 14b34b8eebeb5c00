// Farrow interpolator for one component

module corr_farrow (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic        [15:0] weight_a,
  input  logic        [16:0] weight_b,
  input  logic        [15:0] weight_c,
  input  logic        [17:0] weight_d,
  output logic signed [16:0] value,
  output logic signed [17:0] slope
);

  localparam logic signed [16:0] SIXTH = 17'sd43691;
  localparam logic signed [37:0] HALF = 38'sd131072;

  logic signed [15:0] tap_b;
  logic signed [15:0] tap_c;
  logic signed [15:0] tap_e;

  // shift the tap line
  always_ff @(posedge clk) begin
    tap_b <= sample;
    tap_c <= tap_b;
    tap_e <= tap_c;
  end

  // form the coefficients
  logic signed [19:0] wide_a;
  logic signed [19:0] wide_b;
  logic signed [19:0] wide_c;
  logic signed [19:0] wide_e;
  logic signed [19:0] coef_1;
  logic signed [17:0] coef_2;
  logic signed [18:0] coef_3;

  assign wide_a = 20'(sample);
  assign wide_b = 20'(tap_b);
  assign wide_c = 20'(tap_c);
  assign wide_e = 20'(tap_e);
  assign coef_1 = 20'sd6 * wide_c - 20'sd2 * wide_a - 20'sd3 * wide_b - wide_e;
  assign coef_2 = 18'(sample) - 18'sd2 * 18'(tap_b) + 18'(tap_c);
  assign coef_3 = 19'sd3 * 19'(tap_b) - 19'sd3 * 19'(tap_c) + 19'(tap_e) - 19'(sample);

  logic signed [19:0] k1;
  logic signed [17:0] k2;
  logic signed [18:0] k3;
  logic signed [15:0] base_k;

  always_ff @(posedge clk) begin
    k1 <= coef_1;
    k2 <= coef_2;
    k3 <= coef_3;
    base_k <= tap_b;
  end

  // multiply by the weights
  logic signed [16:0] signed_a;
  logic signed [17:0] signed_b;
  logic signed [16:0] signed_c;
  logic signed [18:0] signed_d;

  assign signed_a = $signed({1'b0, weight_a});
  assign signed_b = $signed({1'b0, weight_b});
  assign signed_c = $signed({1'b0, weight_c});
  assign signed_d = $signed({1'b0, weight_d});

  logic signed [36:0] value_1;
  logic signed [35:0] value_2;
  logic signed [35:0] value_3;
  logic signed [36:0] slope_1;
  logic signed [36:0] slope_2;
  logic signed [36:0] slope_3;
  logic signed [15:0] base_p;

  always_ff @(posedge clk) begin
    value_1 <= k1 * signed_a;
    value_2 <= k2 * signed_b;
    value_3 <= k3 * signed_c;
    slope_1 <= k1 * SIXTH;
    slope_2 <= k2 * signed_d;
    slope_3 <= k3 * signed_b;
    base_p <= base_k;
  end

  // add and round to whole steps
  logic signed [37:0] value_sum;
  logic signed [37:0] slope_sum;

  assign value_sum = {{4{base_p[15]}}, base_p, 18'd0} + 38'(value_1) + 38'(value_2) + 38'(value_3) + HALF;
  assign slope_sum = 38'(slope_1) + 38'(slope_2) + 38'(slope_3) + HALF;

  always_ff @(posedge clk) begin
    value <= 17'(value_sum >>> 18);
    slope <= 18'(slope_sum >>> 18);
  end

endmodule
