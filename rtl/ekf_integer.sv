// Integer unit

module ekf_integer
  import ekf_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [7:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        chain_valid,
  output logic [31:0] result,
  output logic        flag
);

  logic [31:0] difference;
  logic less;

  assign difference = a - b;

  ekf_less compare (
    .a   (a),
    .b   (b),
    .less(less)
  );

  // Restart when the chain is invalid or its record is 2^31 sample periods old
  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (op)
        INT_SUB: result <= difference;
        INT_ADD: result <= a + b;
        default: result <= a;
      endcase
      flag <= (op == INT_AGE) ? (!chain_valid || difference[31:15] != 17'd0) : less;
    end
  end

endmodule
