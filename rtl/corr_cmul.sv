// Complex product terms

module corr_cmul #(
  parameter int X_BITS = 16,
  parameter int Y_BITS = 17
) (
  input  logic                             clk,
  input  logic signed [X_BITS-1:0]         x_i,
  input  logic signed [X_BITS-1:0]         x_q,
  input  logic signed [Y_BITS-1:0]         y_i,
  input  logic signed [Y_BITS-1:0]         y_q,
  output logic signed [X_BITS+Y_BITS-1:0]  product_ii,
  output logic signed [X_BITS+Y_BITS-1:0]  product_qq,
  output logic signed [X_BITS+Y_BITS-1:0]  product_qi,
  output logic signed [X_BITS+Y_BITS-1:0]  product_iq
);

  localparam int P_BITS = X_BITS + Y_BITS;

  always_ff @(posedge clk) begin
    product_ii <= P_BITS'(x_i) * P_BITS'(y_i);
    product_qq <= P_BITS'(x_q) * P_BITS'(y_q);
    product_qi <= P_BITS'(x_q) * P_BITS'(y_i);
    product_iq <= P_BITS'(x_i) * P_BITS'(y_q);
  end

endmodule
