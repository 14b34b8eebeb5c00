// Leading zero counter

module fp_lzc #(
  parameter int WIDTH = 74,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic all_zero
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] padded;
  logic [PADDED-1:0] group_zero;
  logic [LEVELS-1:0] group_count [PADDED];

  // Pad at the bottom with ones so that the count stops at WIDTH
  if (PADDED > WIDTH) begin : g_pad
    assign padded = {value, {(PADDED - WIDTH){1'b1}}};
  end else begin : g_no_pad
    assign padded = value;
  end

  // Merge neighbouring groups level by level, the upper group holding the more significant bits
  always_comb begin
    for (int i = 0; i < PADDED; i++) begin
      group_zero[i] = ~padded[PADDED - 1 - i];
      group_count[i] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (PADDED >> level); i++) begin
        if (group_zero[2 * i]) begin
          group_count[i] = group_count[2 * i + 1] | (LEVELS'(1) << (level - 1));
        end else begin
          group_count[i] = group_count[2 * i];
        end
        group_zero[i] = group_zero[2 * i] & group_zero[2 * i + 1];
      end
    end
  end

  assign count = group_zero[0] ? COUNT_WIDTH'(WIDTH) : COUNT_WIDTH'(group_count[0]);
  assign all_zero = (value == '0);

endmodule
