// Filter operand stage

module ekf_operands
  import ekf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,
  input  logic [1023:0]               registers,
  input  logic [1023:0]               operands,
  input  logic [(LANES+1)*32-1:0]     port_data,
  input  logic [383:0]                corr_acc,
  input  logic [LANES-1:0]            lane_valid,
  input  instruction_t [LANES-1:0]    lane_op,
  input  logic [LANES*3-1:0]          lane_early,
  input  logic [LANES*3-1:0]          lane_late,
  input  logic [LANES*6-1:0]          lane_port,
  input  logic                        aux_valid,
  input  instruction_t                aux_op,
  input  logic [1:0]                  aux_early,
  input  logic [3:0]                  aux_early_port,
  output logic [LANES-1:0]            fma_valid,
  output logic [LANES*2-1:0]          fma_op,
  output logic [LANES*32-1:0]         fma_a,
  output logic [LANES*32-1:0]         fma_b,
  output logic [LANES*32-1:0]         fma_c,
  output logic [LANES*5-1:0]          fma_tag,
  output logic [5:0]                  unit_valid,
  output logic [47:0]                 unit_a,
  output logic [31:0]                 unit_b,
  output logic [7:0]                  unit_func
);

  // Read only the operands that the program uses in each position, to keep the muxes small
  function automatic logic [31:0] source_register(logic [5:0] code);
    return registers[code[4:0]*32 +: 32];
  endfunction

  function automatic logic [31:0] source_addend(logic [5:0] code);
    case (code)
      K_NEG_ZERO: return 32'h80000000;
      K_ONE: return 32'h3F800000;
      C_R_PROMPT: return operands[(C_R_PROMPT - 6'd32)*32 +: 32];
      C_R_DELAY: return operands[(C_R_DELAY - 6'd32)*32 +: 32];
      default: return registers[code[4:0]*32 +: 32];
    endcase
  endfunction

  function automatic logic [31:0] source_factor(logic [5:0] code);
    case (code)
      K_ONE: return 32'h3F800000;
      K_INV_TWO_PI: return operands[(K_INV_TWO_PI - 6'd32)*32 +: 32];
      K_TWO_PI_HIGH: return operands[(K_TWO_PI_HIGH - 6'd32)*32 +: 32];
      K_TWO_PI_LOW: return operands[(K_TWO_PI_LOW - 6'd32)*32 +: 32];
      K_FRAC: return operands[(K_FRAC - 6'd32)*32 +: 32];
      K_GATE: return operands[(K_GATE - 6'd32)*32 +: 32];
      K_PROMPT_LIMIT: return operands[(K_PROMPT_LIMIT - 6'd32)*32 +: 32];
      K_CHECK_LIMIT: return operands[(K_CHECK_LIMIT - 6'd32)*32 +: 32];
      C_Q_GAIN: return operands[(C_Q_GAIN - 6'd32)*32 +: 32];
      C_Q_PHASE: return operands[(C_Q_PHASE - 6'd32)*32 +: 32];
      C_Q_DELAY: return operands[(C_Q_DELAY - 6'd32)*32 +: 32];
      C_Q_DRIFT: return operands[(C_Q_DRIFT - 6'd32)*32 +: 32];
      default: return registers[code[4:0]*32 +: 32];
    endcase
  endfunction

  function automatic logic [31:0] source_first(logic [5:0] code);
    if (code[5] && code >= C_INIT_GAIN && code <= C_INIT_VAR_DRIFT) begin
      return operands[(code - 6'd32)*32 +: 32];
    end
    case (code)
      K_ZERO: return 32'h00000000;
      C_APPLY_OFFSET: return operands[(C_APPLY_OFFSET - 6'd32)*32 +: 32];
      V_TIME: return operands[(V_TIME - 6'd32)*32 +: 32];
      V_EPOCH: return operands[(V_EPOCH - 6'd32)*32 +: 32];
      V_CORR_DELAY: return operands[(V_CORR_DELAY - 6'd32)*32 +: 32];
      K_PROMPT_LIMIT: return operands[(K_PROMPT_LIMIT - 6'd32)*32 +: 32];
      default: return registers[code[4:0]*32 +: 32];
    endcase
  endfunction

  function automatic logic [31:0] source_second(logic [5:0] code);
    case (code)
      K_ZERO: return 32'h00000000;
      K_PI: return operands[(K_PI - 6'd32)*32 +: 32];
      C_POWER_FLOOR: return operands[(C_POWER_FLOOR - 6'd32)*32 +: 32];
      C_INNOV_MIN: return operands[(C_INNOV_MIN - 6'd32)*32 +: 32];
      C_APPLY_OFFSET: return operands[(C_APPLY_OFFSET - 6'd32)*32 +: 32];
      default: return registers[code[4:0]*32 +: 32];
    endcase
  endfunction

  function automatic logic [31:0] port_value(logic [1:0] port);
    return port_data[port*32 +: 32];
  endfunction

  // Forward into a unit only from the FMA ports, which come straight from registers
  function automatic logic [31:0] fma_port_value(logic [1:0] port);
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < LANES; p++) begin
      value = value | ({32{port == 2'(p)}} & port_data[p*32 +: 32]);
    end
    return value;
  endfunction

  // FMA lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic clock_lane;
    logic [31:0] value [3];
    logic [2:0] late;
    logic [5:0] port;
    logic [5:0] code [3];
    logic [1:0] op;
    logic [4:0] tag;

    assign code[0] = lane_op[j].a;
    assign code[1] = lane_op[j].b;
    assign code[2] = lane_op[j].c;

    cal_clock_gate gate (
      .clk        (clk),
      .enable     (lane_valid[j] | rst),
      .test_enable(test_en),
      .gclk       (clock_lane)
    );

    // Read the sources, or take a result that is on its port now
    always_ff @(posedge clock_lane) begin
      for (int k = 0; k < 3; k++) begin
        if (lane_early[j*3 + k]) begin
          value[k] <= port_value(lane_port[j*6 + k*2 +: 2]);
        end else if (k == 0) begin
          value[k] <= source_register(code[k]);
        end else if (k == 1) begin
          value[k] <= source_factor(code[k]);
        end else begin
          value[k] <= source_addend(code[k]);
        end
      end
      late <= lane_late[j*3 +: 3];
      port <= lane_port[j*6 +: 6];
      op <= {lane_op[j].neg_c, lane_op[j].neg_a ^ lane_op[j].neg_b};
      tag <= lane_op[j].dest[4:0];
    end

    assign fma_op[j*2 +: 2] = op;
    assign fma_tag[j*5 +: 5] = tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        fma_valid[j] <= 1'b0;
      end else begin
        fma_valid[j] <= lane_valid[j];
      end
    end

    // Forward a result that reaches its port in the cycle the unit starts
    assign fma_a[j*32 +: 32] = late[0] ? fma_port_value(port[1:0]) : value[0];
    assign fma_b[j*32 +: 32] = late[1] ? fma_port_value(port[3:2]) : value[1];
    assign fma_c[j*32 +: 32] = late[2] ? fma_port_value(port[5:4]) : value[2];

    // Check the operand positions that the muxes serve
    always_ff @(posedge clk) begin
      if (!rst && lane_valid[j]) begin
        assert (!code[0][5]);
        assert (!code[1][5] || code[1] == K_ONE || code[1] == K_INV_TWO_PI || code[1] == K_TWO_PI_HIGH
                || code[1] == K_TWO_PI_LOW || code[1] == K_FRAC || code[1] == K_GATE || (code[1] >= C_Q_GAIN && code[1] <= C_Q_DRIFT)
                || code[1] == K_PROMPT_LIMIT || code[1] == K_CHECK_LIMIT);
        assert (!code[2][5] || code[2] == K_NEG_ZERO || code[2] == K_ONE || code[2] == C_R_PROMPT
                || code[2] == C_R_DELAY);
      end
    end
  end

  // Shared lane of the other units
  logic clock_unit;
  logic [31:0] unit_read_a;
  logic [31:0] unit_read_b;
  logic [47:0] unit_source;
  logic [5:0] unit_select;

  cal_clock_gate gate_unit (
    .clk        (clk),
    .enable     (aux_valid | rst),
    .test_enable(test_en),
    .gclk       (clock_unit)
  );

  assign unit_read_a = (aux_early[0] ? port_value(aux_early_port[1:0]) : source_first(aux_op.a))
                       ^ {aux_op.neg_a, 31'd0};
  assign unit_read_b = (aux_early[1] ? port_value(aux_early_port[3:2]) : source_second(aux_op.b))
                       ^ {aux_op.neg_b, 31'd0};

  // Extend the integer operand of the converter, or take an accumulator
  always_comb begin
    case (aux_op.func[1:0])
      FROM_ACC[1:0]: unit_source = corr_acc[aux_op.func[4:2]*48 +: 48];
      FROM_SIGNED[1:0]: unit_source = {{16{unit_read_a[31]}}, unit_read_a};
      default: unit_source = {16'd0, unit_read_a};
    endcase
  end

  always_comb begin
    unit_select = '0;
    case (aux_op.kind)
      KIND_SINCOS: unit_select[UNIT_SINCOS] = 1'b1;
      KIND_SEED: unit_select[UNIT_SEED] = 1'b1;
      KIND_FROM_INT: unit_select[UNIT_FROM_INT] = 1'b1;
      KIND_TO_FIXED: unit_select[UNIT_TO_FIXED] = 1'b1;
      KIND_MISC: unit_select[UNIT_MISC] = 1'b1;
      default: unit_select[UNIT_INTEGER] = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst && aux_valid) begin
      assert (!aux_op.a[5] || aux_op.a == K_ZERO || aux_op.a == C_APPLY_OFFSET
              || (aux_op.a >= V_TIME && aux_op.a <= V_CORR_DELAY) || aux_op.a == K_PROMPT_LIMIT
              || (aux_op.a >= C_INIT_GAIN && aux_op.a <= C_INIT_VAR_DRIFT));
      assert (!aux_op.b[5] || aux_op.b == K_ZERO || aux_op.b == K_PI || aux_op.b == C_POWER_FLOOR
              || aux_op.b == C_INNOV_MIN || aux_op.b == C_APPLY_OFFSET);
    end
  end

  always_ff @(posedge clock_unit) begin
    unit_a <= aux_op.kind == KIND_FROM_INT ? unit_source : {16'd0, unit_read_a};
    unit_b <= unit_read_b;
    unit_func <= aux_op.func;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_valid <= '0;
    end else begin
      unit_valid <= aux_valid ? unit_select : 6'd0;
    end
  end

endmodule
