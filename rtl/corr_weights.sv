// Interpolator weights

module corr_weights (
  input  logic        clk,
  input  logic        start,
  input  logic [15:0] delay_frac,
  output logic [15:0] weight_a,
  output logic [16:0] weight_b,
  output logic [15:0] weight_c,
  output logic [17:0] weight_d
);

  localparam logic [17:0] THIRD_SCALE = 18'd174763;

  logic [15:0] frac;

  // hold the fraction for the visit
  always_ff @(posedge clk) begin
    if (start) begin
      frac <= delay_frac;
    end
  end

  assign weight_d = {frac, 2'b00};

  // mu/6 and mu^2/2
  always_ff @(posedge clk) begin
    weight_a <= 16'((34'(frac) * 34'(THIRD_SCALE) + 34'd131072) >> 18);
    weight_b <= 17'((32'(frac) * 32'(frac) + 32'd16384) >> 15);
  end

  // mu^3/6
  always_ff @(posedge clk) begin
    weight_c <= 16'((33'(weight_b) * 33'(weight_a) + 33'd65536) >> 17);
  end

endmodule
