// Miter of fp_sincos and its mutant

module miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_vector,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b
);

  logic         good_busy, bad_busy;
  logic         good_valid, bad_valid;
  logic [31:0]  good_a, bad_a;
  logic [31:0]  good_b, bad_b;
  logic [9:0]   good_state, bad_state;
  logic [16:0]  good_operand, bad_operand;
  logic         good_invalid, bad_invalid;
  logic [174:0] good_registers, bad_registers;

  fp_sincos good (
    .clk, .rst, .scan_en(1'b0), .in_valid, .in_vector, .in_a, .in_b,
    .busy(good_busy), .out_valid(good_valid), .out_a(good_a), .out_b(good_b),
    .proof_state(good_state), .proof_operand(good_operand), .proof_invalid(good_invalid),
    .proof_registers(good_registers)
  );

  fp_sincos_mutant bad (
    .clk, .rst, .scan_en(1'b0), .in_valid, .in_vector, .in_a, .in_b,
    .busy(bad_busy), .out_valid(bad_valid), .out_a(bad_a), .out_b(bad_b),
    .proof_state(bad_state), .proof_operand(bad_operand), .proof_invalid(bad_invalid),
    .proof_registers(bad_registers)
  );

  // Start from a reset
  always @* begin
    if ($initstate) assume (rst);
  end

`ifdef ONE_INPUT
  // Ask for the sine and cosine of 8.0, whose exponent of 130 is the lowest that is invalid. The input
  // is fixed, because with free inputs the solver stalls at step 31, where the first result is written.
  always @* begin
    if (!$initstate) assume (!rst && in_valid && !in_vector && in_a == 32'h4100_0000 && in_b == 32'd0);
  end
`endif

  // Compare every output
  always @* begin
    assert (good_busy == bad_busy);
    assert (good_valid == bad_valid);
    assert (good_a == bad_a);
    assert (good_b == bad_b);
  end

`ifdef HELPER
  logic       vector_mode;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       past_load;
  logic       loaded_invalid;

  assign {vector_mode, a_exponent, b_exponent} = good_operand;
  assign past_load = |good_state[9:3];
  assign loaded_invalid = vector_mode ? (a_exponent == 8'hFF) | (b_exponent == 8'hFF) : (a_exponent >= 8'd130);

  // Hold both copies equal but for invalid, which both load from the held operand by the end of LOAD.
  // The state is all zeros before the first reset, and one-hot after it.
  always @* begin
    assert ((good_state & (good_state - 10'd1)) == 10'd0);
    assert (good_state == bad_state);
    assert (good_operand == bad_operand);
    assert (good_registers == bad_registers);
    if (past_load) assert (good_invalid == loaded_invalid);
    if (past_load) assert (good_invalid == bad_invalid);
  end
`endif

endmodule
