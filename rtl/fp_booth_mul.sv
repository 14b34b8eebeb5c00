// Booth radix-4 carry-save multiplier

module fp_booth_mul (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] product_sum,
  output logic [47:0] product_carry
);

  localparam int DIGITS = 13;

  // Sign extension of every row is replaced by an inverted sign bit at 26 + 2j and this constant.
  localparam logic [47:0] SIGN_CONSTANT = 48'hAAAA_AC00_0000;

  logic [25:0] recoded;
  logic [25:0] row_bits [DIGITS];
  logic [DIGITS-1:0] row_negative;
  logic [47:0] rows [DIGITS + 1];
  logic [47:0] correction;

  assign recoded = {1'b0, multiplier, 1'b0};

  // Select each row from the digit -2 to 2
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [2:0] triplet;
    logic one;
    logic two;
    logic [25:0] magnitude;

    if (2 * j + 2 <= 25) begin : g_inside
      assign triplet = recoded[2 * j +: 3];
    end else begin : g_top
      assign triplet = {1'b0, recoded[2 * j +: 2]};
    end
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b100) | (triplet == 3'b011);
    assign row_negative[j] = triplet[2] & ~(triplet[1] & triplet[0]);
    assign magnitude = ({26{one}} & {2'b00, multiplicand}) | ({26{two}} & {1'b0, multiplicand, 1'b0});
    assign row_bits[j] = magnitude ^ {26{row_negative[j]}};
    assign rows[j] = 48'({~row_negative[j], row_bits[j]}) << (2 * j);
  end

  // Collect the negation increments and the sign constant in one row
  always_comb begin
    correction = SIGN_CONSTANT;
    for (int j = 0; j < DIGITS; j++) begin
      correction[2 * j] = row_negative[j];
    end
  end

  assign rows[DIGITS] = correction;

  // Reduce fourteen rows to two with carry-save adders
  logic [47:0] level1 [10];
  logic [47:0] level2 [7];
  logic [47:0] level3 [5];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];

  for (genvar k = 0; k < 4; k++) begin : g_level1
    fp_csa #(.WIDTH(48)) csa (
      .in_a(rows[3 * k]),
      .in_b(rows[3 * k + 1]),
      .in_c(rows[3 * k + 2]),
      .sum(level1[2 * k]),
      .carry(level1[2 * k + 1])
    );
  end
  assign level1[8] = rows[12];
  assign level1[9] = rows[13];

  for (genvar k = 0; k < 3; k++) begin : g_level2
    fp_csa #(.WIDTH(48)) csa (
      .in_a(level1[3 * k]),
      .in_b(level1[3 * k + 1]),
      .in_c(level1[3 * k + 2]),
      .sum(level2[2 * k]),
      .carry(level2[2 * k + 1])
    );
  end
  assign level2[6] = level1[9];

  for (genvar k = 0; k < 2; k++) begin : g_level3
    fp_csa #(.WIDTH(48)) csa (
      .in_a(level2[3 * k]),
      .in_b(level2[3 * k + 1]),
      .in_c(level2[3 * k + 2]),
      .sum(level3[2 * k]),
      .carry(level3[2 * k + 1])
    );
  end
  assign level3[4] = level2[6];

  fp_csa #(.WIDTH(48)) csa_level4 (
    .in_a(level3[0]),
    .in_b(level3[1]),
    .in_c(level3[2]),
    .sum(level4[0]),
    .carry(level4[1])
  );
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  fp_csa #(.WIDTH(48)) csa_level5 (
    .in_a(level4[0]),
    .in_b(level4[1]),
    .in_c(level4[2]),
    .sum(level5[0]),
    .carry(level5[1])
  );
  assign level5[2] = level4[3];

  fp_csa #(.WIDTH(48)) csa_level6 (
    .in_a(level5[0]),
    .in_b(level5[1]),
    .in_c(level5[2]),
    .sum(product_sum),
    .carry(product_carry)
  );

endmodule
