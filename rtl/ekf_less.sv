// FP32 less-than compare

module ekf_less (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less
);

  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;
  logic a_negative;
  logic b_negative;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  // Flush subnormals, so that both zeros and every subnormal compare equal
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_negative = a[31] && !a_zero;
  assign b_negative = b[31] && !b_zero;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  always_comb begin
    if (a_nan || b_nan) begin
      less = 1'b0;
    end else if (a_negative != b_negative) begin
      less = a_negative;
    end else if (a_negative) begin
      less = a_magnitude > b_magnitude;
    end else begin
      less = a_magnitude < b_magnitude;
    end
  end

endmodule
