// Configuration copy and read-only operands

module ekf_config (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_en,
  input  logic           load,
  input  logic [607:0]   cfg,
  input  logic [31:0]    visit_time,
  input  logic [31:0]    visit_epoch,
  input  logic [31:0]    corr_delay,
  output logic [1023:0]  operands,
  output logic [31:0]    init_delay,
  output logic [31:0]    var_floor,
  output logic           acquire,
  output logic           gate_off
);

  // Registers 0x01 to 0x12 are words, 0x13 is the control register
  logic [575:0] words;
  logic control_acquire;
  logic control_gate_off;
  logic clock_words;

  cal_clock_gate gate_words (
    .clk        (clk),
    .enable     (load | rst),
    .test_enable(test_en),
    .gclk       (clock_words)
  );

  always_ff @(posedge clock_words) begin
    words <= cfg[575:0];
    control_acquire <= cfg[576];
    control_gate_off <= cfg[577];
  end

  // Operand codes 32 to 63
  always_comb begin
    operands = '0;
    operands[0*32 +: 32] = 32'h00000000;
    operands[1*32 +: 32] = 32'h80000000;
    operands[2*32 +: 32] = 32'h3F800000;
    operands[3*32 +: 32] = 32'h3E22F983;
    operands[4*32 +: 32] = 32'h40C90FDB;
    operands[5*32 +: 32] = 32'hB43BBD2E;
    operands[6*32 +: 32] = 32'h40490FDA;
    operands[7*32 +: 32] = 32'h37800000;
    operands[8*32 +: 576] = words;
    operands[26*32 +: 32] = visit_time;
    operands[27*32 +: 32] = visit_epoch;
    operands[28*32 +: 32] = corr_delay;
    operands[29*32 +: 32] = 32'h3DE38E39;
    operands[30*32 +: 32] = 32'h42000000;
    operands[31*32 +: 32] = 32'h3EC00000;
  end

  assign init_delay = words[2*32 +: 32];
  assign var_floor = words[16*32 +: 32];
  assign acquire = control_acquire;
  assign gate_off = control_gate_off;

endmodule
