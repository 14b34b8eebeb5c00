// Parallel prefix adder with sum and sum plus one

module fp_add #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic carry,
  output logic carry_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH:0] carry_plain;
  logic [WIDTH:0] carry_one;

  assign propagate = in_a ^ in_b;
  assign group_generate[0] = in_a & in_b;
  assign group_propagate[0] = propagate;

  // Combine groups of doubling span (Kogge-Stone)
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level][i] = group_generate[level - 1][i] | (group_propagate[level - 1][i] & group_generate[level - 1][i - SPAN]);
        assign group_propagate[level][i] = group_propagate[level - 1][i] & group_propagate[level - 1][i - SPAN];
      end else begin : g_pass
        assign group_generate[level][i] = group_generate[level - 1][i];
        assign group_propagate[level][i] = group_propagate[level - 1][i];
      end
    end
  end

  // Carry into each bit with a carry in of zero and of one
  assign carry_plain = {group_generate[LEVELS], 1'b0};
  assign carry_one = {group_generate[LEVELS] | group_propagate[LEVELS], 1'b1};

  assign sum = propagate ^ carry_plain[WIDTH-1:0];
  assign sum_plus_one = propagate ^ carry_one[WIDTH-1:0];
  assign carry = carry_plain[WIDTH];
  assign carry_plus_one = carry_one[WIDTH];

endmodule
