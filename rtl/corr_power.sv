// Power terms

module corr_power #(
  parameter int BITS = 17
) (
  input  logic                       clk,
  input  logic signed [BITS-1:0]     x_i,
  input  logic signed [BITS-1:0]     x_q,
  output logic signed [2*BITS-1:0]   square_i,
  output logic signed [2*BITS-1:0]   square_q
);

  always_ff @(posedge clk) begin
    square_i <= (2*BITS)'(x_i) * (2*BITS)'(x_i);
    square_q <= (2*BITS)'(x_q) * (2*BITS)'(x_q);
  end

endmodule
