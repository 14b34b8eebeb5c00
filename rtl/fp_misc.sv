// FP32 rounding to integer, maximum, minimum, sign operations and compare

module fp_misc (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [2:0] in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic out_valid,
  output logic [31:0] out_result,
  output logic out_less,
  output logic out_finite
);

  localparam logic [2:0] OP_ROUND = 3'd0;
  localparam logic [2:0] OP_MAX = 3'd1;
  localparam logic [2:0] OP_MIN = 3'd2;
  localparam logic [2:0] OP_ABS = 3'd3;
  localparam logic [2:0] OP_NEG = 3'd4;

  // Flush subnormals to signed zero

  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;

  assign a_exponent = in_a[30:23];
  assign b_exponent = in_b[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_nan = (a_exponent == 8'hFF) & (in_a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (in_b[22:0] != 23'd0);
  assign a_flushed = a_zero ? {in_a[31], 31'd0} : in_a;
  assign b_flushed = b_zero ? {in_b[31], 31'd0} : in_b;

  // Compare with both zeros equal; a NaN compares false

  logic magnitude_less;
  logic magnitude_greater;
  logic both_zero;
  logic less;
  logic greater;

  assign magnitude_less = (a_flushed[30:0] < b_flushed[30:0]);
  assign magnitude_greater = (a_flushed[30:0] > b_flushed[30:0]);
  assign both_zero = a_zero & b_zero;

  always_comb begin
    if (a_nan | b_nan | both_zero) begin
      less = 1'b0;
      greater = 1'b0;
    end else begin
      case ({in_a[31], in_b[31]})
        2'b00: begin
          less = magnitude_less;
          greater = magnitude_greater;
        end
        2'b01: begin
          less = 1'b0;
          greater = 1'b1;
        end
        2'b10: begin
          less = 1'b1;
          greater = 1'b0;
        end
        default: begin
          less = magnitude_greater;
          greater = magnitude_less;
        end
      endcase
    end
  end

  // Round to the nearest integer, ties to even; exponent 126 and below keep no integer bits

  logic [4:0] dropped;
  logic [23:0] significand;
  logic [23:0] low_mask;
  logic [24:0] raised;
  logic round_bit;
  logic sticky;
  logic lowest_kept;
  logic round_up;
  logic [31:0] rounded;

  assign significand = {1'b1, in_a[22:0]};
  assign dropped = (a_exponent <= 8'd126) ? 5'd24 : 5'(8'd150 - a_exponent);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      low_mask[i] = (i < int'(dropped));
    end
  end

  always_comb begin
    round_bit = 1'b0;
    lowest_kept = 1'b0;
    for (int i = 0; i < 24; i++) begin
      if (i + 1 == int'(dropped)) begin
        round_bit = significand[i];
      end
      if (i == int'(dropped)) begin
        lowest_kept = significand[i];
      end
    end
  end

  assign sticky = ((significand & (low_mask >> 1)) != 24'd0);
  assign round_up = round_bit & (sticky | lowest_kept);

  // Adding one to the significand with the dropped bits set carries into the kept part
  fp_add #(.WIDTH(25)) round_incrementer (
    .in_a({1'b0, significand | low_mask}),
    .in_b(25'd0),
    .sum(),
    .sum_plus_one(raised),
    .carry(),
    .carry_plus_one()
  );

  always_comb begin
    if (a_nan) begin
      rounded = 32'h7FC0_0000;
    end else if (a_zero | (a_exponent >= 8'd150)) begin
      rounded = a_flushed;
    end else if (a_exponent <= 8'd125) begin
      rounded = {in_a[31], 31'd0};
    end else if (~round_up) begin
      rounded = (a_exponent == 8'd126) ? {in_a[31], 31'd0} : {in_a[31], a_exponent, in_a[22:0] & ~low_mask[22:0]};
    end else if (raised[24]) begin
      rounded = {in_a[31], a_exponent + 8'd1, 23'd0};
    end else begin
      rounded = {in_a[31], a_exponent, raised[22:0]};
    end
  end

  // Select the result

  logic [31:0] result;

  always_comb begin
    case (in_op)
      OP_ROUND: result = rounded;
      OP_MAX, OP_MIN: begin
        if (a_nan | b_nan) begin
          result = 32'h7FC0_0000;
        end else if (both_zero) begin
          result = {(in_op == OP_MAX) ? (in_a[31] & in_b[31]) : (in_a[31] | in_b[31]), 31'd0};
        end else if ((in_op == OP_MAX) ? less : greater) begin
          result = b_flushed;
        end else begin
          result = a_flushed;
        end
      end
      OP_ABS: result = a_nan ? 32'h7FC0_0000 : {1'b0, a_flushed[30:0]};
      OP_NEG: result = a_nan ? 32'h7FC0_0000 : {~in_a[31], a_flushed[30:0]};
      default: result = a_nan ? 32'h7FC0_0000 : a_flushed;
    endcase
  end

  logic clock_result;

  cal_clock_gate gate_result (
    .clk(clk),
    .enable(in_valid | rst),
    .test_enable(scan_en),
    .gclk(clock_result)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clock_result) begin
    out_result <= result;
    out_less <= less;
    out_finite <= (a_exponent != 8'hFF);
  end

endmodule
