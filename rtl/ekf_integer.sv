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
  output logic        flag,
  output logic        close,
  output logic        below
);

  logic [31:0] difference;
  logic less;
  logic [31:0] scaled;
  logic scaled_less;
  logic below_zero;

  assign difference = a - b;

  ekf_less compare (
    .a   (a),
    .b   (b),
    .less(less)
  );

  // b times 32, by its exponent: zeros, subnormals, infinities and NaNs unchanged, overflow to infinity
  always_comb begin
    if (b[30:23] == 8'd0 || b[30:23] == 8'hFF) begin
      scaled = b;
    end else if (b[30:23] > 8'd249) begin
      scaled = {b[31], 8'hFF, 23'd0};
    end else begin
      scaled = {b[31], b[30:23] + 8'd5, b[22:0]};
    end
  end

  // The second flag of a compare: b times 32 is still less than a
  ekf_less scaled_compare (
    .a   (scaled),
    .b   (a),
    .less(scaled_less)
  );

  // The third flag of a compare: b is less than zero
  ekf_less below_compare (
    .a   (b),
    .b   (32'd0),
    .less(below_zero)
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
      close <= scaled_less;
      below <= below_zero;
    end
  end

endmodule
