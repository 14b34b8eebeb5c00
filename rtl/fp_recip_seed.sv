// Reciprocal seed from a 256-entry table

module fp_recip_seed (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [31:0] in_a,
  output logic out_valid,
  output logic [31:0] out_result
);

  // Entry i is 2 / (1 + (i + 0.5) / 256) rounded to nine fraction bits, leading one dropped
  function automatic logic [8:0] table_entry(input int index);
    int denominator;
    int value;
    denominator = 513 + 2 * index;
    value = (524288 + denominator / 2) / denominator - 512;
    table_entry = value[8:0];
  endfunction

  logic [8:0] seed_table [256];

  for (genvar i = 0; i < 256; i++) begin : g_table
    localparam logic [8:0] ENTRY = table_entry(i);
    assign seed_table[i] = ENTRY;
  end

  logic [7:0] exponent;
  logic [8:0] result_exponent;
  logic [31:0] result;

  assign exponent = in_a[30:23];
  assign result_exponent = 9'd253 - 9'(exponent);

  always_comb begin
    if ((exponent == 8'hFF) & (in_a[22:0] != 23'd0)) begin
      result = 32'h7FC0_0000;
    end else if (exponent == 8'hFF) begin
      result = {in_a[31], 31'd0};
    end else if (exponent == 8'd0) begin
      result = {in_a[31], 31'h7F80_0000};
    end else if (result_exponent[8] | (result_exponent == 9'd0)) begin
      result = {in_a[31], 31'd0};
    end else begin
      result = {in_a[31], result_exponent[7:0], seed_table[in_a[22:15]], 14'd0};
    end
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
  end

endmodule
