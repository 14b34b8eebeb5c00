// Correlation accumulator

module corr_accum #(
  parameter int P_BITS = 33,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                     clk,
  input  logic                     load,
  input  logic signed [P_BITS-1:0] product_a,
  input  logic signed [P_BITS-1:0] product_b,
  output logic signed [47:0]       sum
);

  logic signed [47:0] base;
  logic signed [47:0] term_a;
  logic signed [47:0] term_b;

  // restart on the first sample
  assign base = load ? 48'sd0 : sum;
  assign term_a = 48'(product_a);
  assign term_b = 48'(product_b);

  if (SUBTRACT) begin : g_difference
    always_ff @(posedge clk) begin
      sum <= base + term_a - term_b;
    end
  end else begin : g_sum
    always_ff @(posedge clk) begin
      sum <= base + term_a + term_b;
    end
  end

endmodule
