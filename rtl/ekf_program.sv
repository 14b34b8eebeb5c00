// Filter microsequence, generated from ucode/ekf_program.asm by ucode/assemble.py

module ekf_program
  import ekf_pkg::*;
(
  input  logic [ADDRESS_WIDTH-1:0] address,
  output instruction_t             word
);

  // Fields: kind, destination, operands a, b and c, negation of a, b and c, function, target.
  // FMA operand a is always a register. The other positions read only the constants and
  // configuration words that they use here, as the operand stage lists them. The sine/cosine
  // unit writes the sine or magnitude to the destination and the cosine or angle to the
  // register named in c.
  always_comb begin
    case (address)
      // restart check and interval
      9'd0: word = {KIND_INTEGER, 6'd0, V_EPOCH, R15, K_ZERO, 3'b000, INT_AGE, 9'd0};
      9'd1: word = {KIND_INTEGER, R14, V_TIME, R14, K_ZERO, 3'b000, INT_SUB, 9'd0};
      9'd2: word = {KIND_JUMP, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, JUMP_RESTART, 9'd22};

      // prediction
      9'd3: word = {KIND_FROM_INT, R14, R14, K_ZERO, K_ZERO, 3'b000, FROM_UNSIGNED, 9'd0};
      9'd4: word = {KIND_FMA, R_PHASE, R_DRIFT, R14, R_PHASE, 3'b000, 8'd0, 9'd0};
      9'd5: word = {KIND_FMA, R16, R14, R_P33, R_P13, 3'b000, 8'd0, 9'd0};
      9'd6: word = {KIND_FMA, R_P11, R14, R_P13, R_P11, 3'b000, 8'd0, 9'd0};
      9'd7: word = {KIND_FMA, R_P01, R14, R_P03, R_P01, 3'b000, 8'd0, 9'd0};
      9'd8: word = {KIND_FMA, R_P12, R14, R_P23, R_P12, 3'b000, 8'd0, 9'd0};
      9'd9: word = {KIND_FMA, R_P00, R14, C_Q_GAIN, R_P00, 3'b000, 8'd0, 9'd0};
      9'd10: word = {KIND_FMA, R_P22, R14, C_Q_DELAY, R_P22, 3'b000, 8'd0, 9'd0};
      9'd11: word = {KIND_FMA, R_P33, R14, C_Q_DRIFT, R_P33, 3'b000, 8'd0, 9'd0};
      9'd12: word = {KIND_FMA, R17, R_PHASE, K_INV_TWO_PI, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd13: word = {KIND_FMA, R_P11, R14, R16, R_P11, 3'b000, 8'd0, 9'd0};
      9'd14: word = {KIND_MISC, R17, R17, K_ZERO, K_ZERO, 3'b000, MISC_ROUND, 9'd0};
      9'd15: word = {KIND_FMA, R_P11, R14, C_Q_PHASE, R_P11, 3'b000, 8'd0, 9'd0};
      9'd16: word = {KIND_INTEGER, R_P13, R16, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd17: word = {KIND_FMA, R_PHASE, R17, K_TWO_PI_HIGH, R_PHASE, 3'b100, 8'd0, 9'd0};
      9'd18: word = {KIND_FMA, R_PHASE, R17, K_TWO_PI_LOW, R_PHASE, 3'b100, 8'd0, 9'd0};
      9'd19: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b000, MISC_MIN, 9'd0};
      9'd20: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b010, MISC_MAX, 9'd0};
      9'd21: word = {KIND_JUMP, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, JUMP_ALWAYS, 9'd36};

      // initial state
      9'd22: word = {KIND_INTEGER, R_GAIN, C_INIT_GAIN, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd23: word = {KIND_INTEGER, R_PHASE, C_INIT_PHASE, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd24: word = {KIND_INTEGER, R_DELAY, C_INIT_DELAY, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd25: word = {KIND_INTEGER, R_DRIFT, C_INIT_DRIFT, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd26: word = {KIND_INTEGER, R_P00, C_INIT_VAR_GAIN, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd27: word = {KIND_INTEGER, R_P11, C_INIT_VAR_PHASE, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd28: word = {KIND_INTEGER, R_P22, C_INIT_VAR_DELAY, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd29: word = {KIND_INTEGER, R_P33, C_INIT_VAR_DRIFT, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd30: word = {KIND_INTEGER, R_P01, K_ZERO, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd31: word = {KIND_INTEGER, R_P02, K_ZERO, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd32: word = {KIND_INTEGER, R_P03, K_ZERO, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd33: word = {KIND_INTEGER, R_P12, K_ZERO, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd34: word = {KIND_INTEGER, R_P13, K_ZERO, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};
      9'd35: word = {KIND_INTEGER, R_P23, K_ZERO, K_ZERO, K_ZERO, 3'b000, INT_MOVE, 9'd0};

      // terms at the predicted state
      9'd36: word = {KIND_SINCOS, R17, R_PHASE, K_ZERO, R16, 3'b000, 8'd0, 9'd0};
      9'd37: word = {KIND_SEED, R24, R_GAIN, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd38: word = {KIND_FROM_INT, R26, V_CORR_DELAY, K_ZERO, K_ZERO, 3'b000, FROM_SIGNED, 9'd0};
      9'd39: word = {KIND_FMA, R25, R_GAIN, R24, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd40: word = {KIND_FMA, R24, R24, R25, R24, 3'b000, 8'd0, 9'd0};
      9'd41: word = {KIND_FMA, R25, R_GAIN, R24, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd42: word = {KIND_FMA, R20, R24, R25, R24, 3'b000, 8'd0, 9'd0};
      9'd43: word = {KIND_FMA, R26, R26, K_FRAC, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd44: word = {KIND_FMA, R21, R_DELAY, K_ONE, R26, 3'b001, 8'd0, 9'd0};
      9'd45: word = {KIND_FMA, R18, R_GAIN, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd46: word = {KIND_FMA, R19, R_GAIN, R17, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd47: word = {KIND_FMA, R22, R16, R20, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd48: word = {KIND_FMA, R23, R17, R20, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd49: word = {KIND_JUMP, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, JUMP_ACQUIRE, 9'd258};

      // accumulators and power guard
      9'd50: word = {KIND_WAIT, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd51: word = {KIND_FROM_INT, R14, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd24, 9'd0};
      9'd52: word = {KIND_FROM_INT, R15, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd28, 9'd0};
      9'd53: word = {KIND_FROM_INT, R26, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd8, 9'd0};
      9'd54: word = {KIND_FROM_INT, R27, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd12, 9'd0};
      9'd55: word = {KIND_INTEGER, 6'd0, R14, C_POWER_FLOOR, K_ZERO, 3'b000, INT_LESS, 9'd0};
      9'd56: word = {KIND_INTEGER, 6'd0, R15, C_POWER_FLOOR, K_ZERO, 3'b000, INT_LESS, 9'd0};
      9'd57: word = {KIND_FROM_INT, R24, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd16, 9'd0};
      9'd58: word = {KIND_FROM_INT, R25, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd20, 9'd0};
      9'd59: word = {KIND_FROM_INT, R28, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd60: word = {KIND_FROM_INT, R29, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd4, 9'd0};
      9'd61: word = {KIND_SEED, R30, R14, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd62: word = {KIND_SEED, R31, R15, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd63: word = {KIND_FMA, R27, R23, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd64: word = {KIND_FMA, R26, R22, R26, R27, 3'b000, 8'd0, 9'd0};
      9'd65: word = {KIND_JUMP, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, JUMP_LOW, 9'd339};

      // measurement at the predicted state
      9'd66: word = {KIND_FMA, R27, R14, R30, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd67: word = {KIND_FMA, R22, R15, R31, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd68: word = {KIND_FMA, R30, R30, R27, R30, 3'b000, 8'd0, 9'd0};
      9'd69: word = {KIND_FMA, R31, R31, R22, R31, 3'b000, 8'd0, 9'd0};
      9'd70: word = {KIND_FMA, R27, R14, R30, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd71: word = {KIND_FMA, R22, R15, R31, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd72: word = {KIND_FMA, R30, R30, R27, R30, 3'b000, 8'd0, 9'd0};
      9'd73: word = {KIND_FMA, R31, R31, R22, R31, 3'b000, 8'd0, 9'd0};
      9'd74: word = {KIND_FMA, R28, R28, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd75: word = {KIND_FMA, R29, R29, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd76: word = {KIND_FMA, R14, R24, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd77: word = {KIND_FMA, R15, R25, R30, K_NEG_ZERO, 3'b100, 8'd0, 9'd0};
      9'd78: word = {KIND_FMA, R26, R26, K_ONE, R24, 3'b001, 8'd0, 9'd0};
      9'd79: word = {KIND_FMA, R27, R24, R31, R21, 3'b000, 8'd0, 9'd0};
      9'd80: word = {KIND_FMA, R25, R25, R31, K_NEG_ZERO, 3'b100, 8'd0, 9'd0};
      9'd81: word = {KIND_FMA, R22, R19, R15, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd82: word = {KIND_FMA, R23, R19, R14, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd83: word = {KIND_FMA, R26, R26, R31, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd84: word = {KIND_FMA, R27, R27, R20, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd85: word = {KIND_FMA, R22, R18, R14, R22, 3'b001, 8'd0, 9'd0};
      9'd86: word = {KIND_FMA, R23, R18, R15, R23, 3'b000, 8'd0, 9'd0};
      9'd87: word = {KIND_FMA, R26, R26, K_ONE, R21, 3'b001, 8'd0, 9'd0};
      9'd88: word = {KIND_FMA, R14, R21, R22, R18, 3'b000, 8'd0, 9'd0};
      9'd89: word = {KIND_FMA, R15, R21, R23, R19, 3'b000, 8'd0, 9'd0};

      // in-phase update with the delay step test
      9'd90: word = {KIND_FMA, R20, R_P02, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd91: word = {KIND_FMA, R31, R26, K_GATE, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd92: word = {KIND_FMA, R28, R28, K_ONE, R14, 3'b001, 8'd0, 9'd0};
      9'd93: word = {KIND_FMA, R29, R29, K_ONE, R15, 3'b001, 8'd0, 9'd0};
      9'd94: word = {KIND_FMA, R14, R_P00, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd95: word = {KIND_FMA, R31, R26, R31, C_R_DELAY, 3'b001, 8'd0, 9'd0};
      9'd96: word = {KIND_FMA, R15, R_P01, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd97: word = {KIND_FMA, R21, R_P03, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd98: word = {KIND_FMA, R14, R_P01, R19, R14, 3'b010, 8'd0, 9'd0};
      9'd99: word = {KIND_MISC, R_P22, R_P22, R31, K_ZERO, 3'b000, MISC_MAX, 9'd0};
      9'd100: word = {KIND_FMA, R15, R_P11, R19, R15, 3'b010, 8'd0, 9'd0};
      9'd101: word = {KIND_FMA, R20, R_P12, R19, R20, 3'b010, 8'd0, 9'd0};
      9'd102: word = {KIND_FMA, R21, R_P13, R19, R21, 3'b010, 8'd0, 9'd0};
      9'd103: word = {KIND_FMA, R14, R_P02, R22, R14, 3'b000, 8'd0, 9'd0};
      9'd104: word = {KIND_FMA, R15, R_P12, R22, R15, 3'b000, 8'd0, 9'd0};
      9'd105: word = {KIND_FMA, R20, R_P22, R22, R20, 3'b000, 8'd0, 9'd0};
      9'd106: word = {KIND_FMA, R21, R_P23, R22, R21, 3'b000, 8'd0, 9'd0};
      9'd107: word = {KIND_FMA, R24, R16, R14, C_R_PROMPT, 3'b000, 8'd0, 9'd0};
      9'd108: word = {KIND_FMA, R24, R19, R15, R24, 3'b100, 8'd0, 9'd0};
      9'd109: word = {KIND_FMA, R24, R22, R20, R24, 3'b000, 8'd0, 9'd0};
      9'd110: word = {KIND_MISC, R24, R24, C_INNOV_MIN, K_ZERO, 3'b000, MISC_MAX, 9'd0};
      9'd111: word = {KIND_SEED, R30, R24, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd112: word = {KIND_FMA, R31, R24, R30, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd113: word = {KIND_FMA, R30, R30, R31, R30, 3'b000, 8'd0, 9'd0};
      9'd114: word = {KIND_FMA, R16, R14, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd115: word = {KIND_FMA, R19, R15, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd116: word = {KIND_FMA, R22, R20, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd117: word = {KIND_FMA, R24, R21, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd118: word = {KIND_FMA, R30, R27, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd119: word = {KIND_FMA, R31, R17, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd120: word = {KIND_FMA, R_P00, R16, R14, R_P00, 3'b100, 8'd0, 9'd0};
      9'd121: word = {KIND_FMA, R_P01, R16, R15, R_P01, 3'b100, 8'd0, 9'd0};
      9'd122: word = {KIND_FMA, R_P02, R16, R20, R_P02, 3'b100, 8'd0, 9'd0};
      9'd123: word = {KIND_FMA, R_P03, R16, R21, R_P03, 3'b100, 8'd0, 9'd0};
      9'd124: word = {KIND_FMA, R_P11, R19, R15, R_P11, 3'b100, 8'd0, 9'd0};
      9'd125: word = {KIND_FMA, R_P12, R19, R20, R_P12, 3'b100, 8'd0, 9'd0};
      9'd126: word = {KIND_FMA, R_P13, R19, R21, R_P13, 3'b100, 8'd0, 9'd0};
      9'd127: word = {KIND_FMA, R_P22, R22, R20, R_P22, 3'b100, 8'd0, 9'd0};
      9'd128: word = {KIND_FMA, R_P23, R22, R21, R_P23, 3'b100, 8'd0, 9'd0};
      9'd129: word = {KIND_FMA, R_P33, R24, R21, R_P33, 3'b100, 8'd0, 9'd0};
      9'd130: word = {KIND_FMA, R30, R25, R19, R30, 3'b000, 8'd0, 9'd0};
      9'd131: word = {KIND_FMA, R31, R18, R19, R31, 3'b000, 8'd0, 9'd0};
      9'd132: word = {KIND_FLOOR, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd133: word = {KIND_FMA, R30, R22, K_ONE, R30, 3'b000, 8'd0, 9'd0};
      9'd134: word = {KIND_FMA, R31, R23, R22, R31, 3'b000, 8'd0, 9'd0};
      9'd135: word = {KIND_FMA, R_GAIN, R16, R28, R_GAIN, 3'b000, 8'd0, 9'd0};
      9'd136: word = {KIND_FMA, R_DELAY, R22, R28, R_DELAY, 3'b000, 8'd0, 9'd0};
      9'd137: word = {KIND_FMA, R_DRIFT, R24, R28, R_DRIFT, 3'b000, 8'd0, 9'd0};
      9'd138: word = {KIND_FMA, R24, R19, R28, R_PHASE, 3'b000, 8'd0, 9'd0};

      // quadrature update
      9'd139: word = {KIND_FMA, R14, R_P00, R17, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd140: word = {KIND_FMA, R15, R_P01, R17, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd141: word = {KIND_FMA, R20, R_P02, R17, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd142: word = {KIND_FMA, R21, R_P03, R17, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd143: word = {KIND_FMA, R14, R_P01, R18, R14, 3'b000, 8'd0, 9'd0};
      9'd144: word = {KIND_FMA, R15, R_P11, R18, R15, 3'b000, 8'd0, 9'd0};
      9'd145: word = {KIND_FMA, R20, R_P12, R18, R20, 3'b000, 8'd0, 9'd0};
      9'd146: word = {KIND_FMA, R21, R_P13, R18, R21, 3'b000, 8'd0, 9'd0};
      9'd147: word = {KIND_FMA, R26, R30, R28, R26, 3'b100, 8'd0, 9'd0};
      9'd148: word = {KIND_FMA, R29, R31, R28, R29, 3'b100, 8'd0, 9'd0};
      9'd149: word = {KIND_FMA, R14, R_P02, R23, R14, 3'b000, 8'd0, 9'd0};
      9'd150: word = {KIND_FMA, R15, R_P12, R23, R15, 3'b000, 8'd0, 9'd0};
      9'd151: word = {KIND_FMA, R20, R_P22, R23, R20, 3'b000, 8'd0, 9'd0};
      9'd152: word = {KIND_FMA, R21, R_P23, R23, R21, 3'b000, 8'd0, 9'd0};
      9'd153: word = {KIND_FMA, R16, R24, K_INV_TWO_PI, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd154: word = {KIND_MISC, R16, R16, K_ZERO, K_ZERO, 3'b000, MISC_ROUND, 9'd0};
      9'd155: word = {KIND_FMA, R19, R17, R14, C_R_PROMPT, 3'b000, 8'd0, 9'd0};
      9'd156: word = {KIND_FMA, R_PHASE, R16, K_TWO_PI_HIGH, R24, 3'b100, 8'd0, 9'd0};
      9'd157: word = {KIND_FMA, R19, R18, R15, R19, 3'b000, 8'd0, 9'd0};
      9'd158: word = {KIND_FMA, R_PHASE, R16, K_TWO_PI_LOW, R_PHASE, 3'b100, 8'd0, 9'd0};
      9'd159: word = {KIND_FMA, R19, R23, R20, R19, 3'b000, 8'd0, 9'd0};
      9'd160: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b000, MISC_MIN, 9'd0};
      9'd161: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b010, MISC_MAX, 9'd0};
      9'd162: word = {KIND_MISC, R19, R19, C_INNOV_MIN, K_ZERO, 3'b000, MISC_MAX, 9'd0};
      9'd163: word = {KIND_SEED, R31, R19, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd164: word = {KIND_FMA, R28, R19, R31, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd165: word = {KIND_FMA, R31, R31, R28, R31, 3'b000, 8'd0, 9'd0};
      9'd166: word = {KIND_FMA, R16, R14, R31, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd167: word = {KIND_FMA, R22, R15, R31, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd168: word = {KIND_FMA, R30, R20, R31, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd169: word = {KIND_FMA, R28, R21, R31, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd170: word = {KIND_FMA, R19, R27, R16, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd171: word = {KIND_FMA, R_P00, R16, R14, R_P00, 3'b100, 8'd0, 9'd0};
      9'd172: word = {KIND_FMA, R_P01, R16, R15, R_P01, 3'b100, 8'd0, 9'd0};
      9'd173: word = {KIND_FMA, R_P02, R16, R20, R_P02, 3'b100, 8'd0, 9'd0};
      9'd174: word = {KIND_FMA, R_P03, R16, R21, R_P03, 3'b100, 8'd0, 9'd0};
      9'd175: word = {KIND_FMA, R_P11, R22, R15, R_P11, 3'b100, 8'd0, 9'd0};
      9'd176: word = {KIND_FMA, R_P12, R22, R20, R_P12, 3'b100, 8'd0, 9'd0};
      9'd177: word = {KIND_FMA, R_P13, R22, R21, R_P13, 3'b100, 8'd0, 9'd0};
      9'd178: word = {KIND_FMA, R_P22, R30, R20, R_P22, 3'b100, 8'd0, 9'd0};
      9'd179: word = {KIND_FMA, R_P23, R30, R21, R_P23, 3'b100, 8'd0, 9'd0};
      9'd180: word = {KIND_FMA, R_P33, R28, R21, R_P33, 3'b100, 8'd0, 9'd0};
      9'd181: word = {KIND_FMA, R19, R25, R22, R19, 3'b000, 8'd0, 9'd0};
      9'd182: word = {KIND_FLOOR, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd183: word = {KIND_FMA, R19, R30, K_ONE, R19, 3'b000, 8'd0, 9'd0};
      9'd184: word = {KIND_FMA, R_GAIN, R16, R29, R_GAIN, 3'b000, 8'd0, 9'd0};
      9'd185: word = {KIND_FMA, R_DELAY, R30, R29, R_DELAY, 3'b000, 8'd0, 9'd0};
      9'd186: word = {KIND_FMA, R_DRIFT, R28, R29, R_DRIFT, 3'b000, 8'd0, 9'd0};
      9'd187: word = {KIND_FMA, R31, R22, R29, R_PHASE, 3'b000, 8'd0, 9'd0};

      // delay update
      9'd188: word = {KIND_FMA, R14, R_P00, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd189: word = {KIND_FMA, R15, R_P01, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd190: word = {KIND_FMA, R20, R_P02, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd191: word = {KIND_FMA, R21, R_P03, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd192: word = {KIND_FMA, R14, R_P01, R25, R14, 3'b000, 8'd0, 9'd0};
      9'd193: word = {KIND_FMA, R15, R_P11, R25, R15, 3'b000, 8'd0, 9'd0};
      9'd194: word = {KIND_FMA, R20, R_P12, R25, R20, 3'b000, 8'd0, 9'd0};
      9'd195: word = {KIND_FMA, R21, R_P13, R25, R21, 3'b000, 8'd0, 9'd0};
      9'd196: word = {KIND_FMA, R26, R19, R29, R26, 3'b100, 8'd0, 9'd0};
      9'd197: word = {KIND_FMA, R29, R31, K_INV_TWO_PI, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd198: word = {KIND_FMA, R14, R_P02, K_ONE, R14, 3'b000, 8'd0, 9'd0};
      9'd199: word = {KIND_FMA, R15, R_P12, K_ONE, R15, 3'b000, 8'd0, 9'd0};
      9'd200: word = {KIND_FMA, R20, R_P22, K_ONE, R20, 3'b000, 8'd0, 9'd0};
      9'd201: word = {KIND_FMA, R21, R_P23, K_ONE, R21, 3'b000, 8'd0, 9'd0};
      9'd202: word = {KIND_FROM_INT, R19, C_APPLY_OFFSET, K_ZERO, K_ZERO, 3'b000, FROM_UNSIGNED, 9'd0};
      9'd203: word = {KIND_MISC, R29, R29, K_ZERO, K_ZERO, 3'b000, MISC_ROUND, 9'd0};
      9'd204: word = {KIND_FMA, R23, R27, R14, C_R_DELAY, 3'b000, 8'd0, 9'd0};
      9'd205: word = {KIND_FMA, R_PHASE, R29, K_TWO_PI_HIGH, R31, 3'b100, 8'd0, 9'd0};
      9'd206: word = {KIND_FMA, R23, R25, R15, R23, 3'b000, 8'd0, 9'd0};
      9'd207: word = {KIND_FMA, R_PHASE, R29, K_TWO_PI_LOW, R_PHASE, 3'b100, 8'd0, 9'd0};
      9'd208: word = {KIND_FMA, R23, R20, K_ONE, R23, 3'b000, 8'd0, 9'd0};
      9'd209: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b000, MISC_MIN, 9'd0};
      9'd210: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b010, MISC_MAX, 9'd0};
      9'd211: word = {KIND_MISC, R23, R23, C_INNOV_MIN, K_ZERO, 3'b000, MISC_MAX, 9'd0};
      9'd212: word = {KIND_SEED, R30, R23, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd213: word = {KIND_FMA, R28, R23, R30, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd214: word = {KIND_FMA, R30, R30, R28, R30, 3'b000, 8'd0, 9'd0};
      9'd215: word = {KIND_FMA, R16, R14, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd216: word = {KIND_FMA, R22, R15, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd217: word = {KIND_FMA, R17, R20, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd218: word = {KIND_FMA, R18, R21, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd219: word = {KIND_FMA, R_GAIN, R16, R26, R_GAIN, 3'b000, 8'd0, 9'd0};
      9'd220: word = {KIND_FMA, R_DELAY, R17, R26, R_DELAY, 3'b000, 8'd0, 9'd0};
      9'd221: word = {KIND_FMA, R_DRIFT, R18, R26, R_DRIFT, 3'b000, 8'd0, 9'd0};
      9'd222: word = {KIND_FMA, R24, R22, R26, R_PHASE, 3'b000, 8'd0, 9'd0};
      9'd223: word = {KIND_FMA, R_P00, R16, R14, R_P00, 3'b100, 8'd0, 9'd0};
      9'd224: word = {KIND_FMA, R_P01, R16, R15, R_P01, 3'b100, 8'd0, 9'd0};
      9'd225: word = {KIND_FMA, R_P02, R16, R20, R_P02, 3'b100, 8'd0, 9'd0};
      9'd226: word = {KIND_FMA, R_P03, R16, R21, R_P03, 3'b100, 8'd0, 9'd0};
      9'd227: word = {KIND_FMA, R_P11, R22, R15, R_P11, 3'b100, 8'd0, 9'd0};
      9'd228: word = {KIND_FMA, R_P12, R22, R20, R_P12, 3'b100, 8'd0, 9'd0};
      9'd229: word = {KIND_FMA, R_P13, R22, R21, R_P13, 3'b100, 8'd0, 9'd0};
      9'd230: word = {KIND_FMA, R_P22, R17, R20, R_P22, 3'b100, 8'd0, 9'd0};
      9'd231: word = {KIND_FMA, R_P23, R17, R21, R_P23, 3'b100, 8'd0, 9'd0};
      9'd232: word = {KIND_FMA, R_P33, R18, R21, R_P33, 3'b100, 8'd0, 9'd0};

      // correction
      9'd233: word = {KIND_FMA, R30, R_DRIFT, R19, R24, 3'b000, 8'd0, 9'd0};
      9'd234: word = {KIND_SEED, R14, R_GAIN, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd235: word = {KIND_FMA, R28, R30, K_INV_TWO_PI, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd236: word = {KIND_MISC, R28, R28, K_ZERO, K_ZERO, 3'b000, MISC_ROUND, 9'd0};
      9'd237: word = {KIND_FMA, R30, R28, K_TWO_PI_HIGH, R30, 3'b100, 8'd0, 9'd0};
      9'd238: word = {KIND_FMA, R30, R28, K_TWO_PI_LOW, R30, 3'b100, 8'd0, 9'd0};
      9'd239: word = {KIND_FMA, R15, R_GAIN, R14, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd240: word = {KIND_FMA, R14, R14, R15, R14, 3'b000, 8'd0, 9'd0};
      9'd241: word = {KIND_FMA, R15, R_GAIN, R14, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd242: word = {KIND_SINCOS, R17, R30, K_ZERO, R16, 3'b000, 8'd0, 9'd0};
      9'd243: word = {KIND_FMA, R14, R14, R15, R14, 3'b000, 8'd0, 9'd0};
      9'd244: word = {KIND_FLOOR, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd245: word = {KIND_FMA, R23, R24, K_INV_TWO_PI, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd246: word = {KIND_MISC, R23, R23, K_ZERO, K_ZERO, 3'b000, MISC_ROUND, 9'd0};
      9'd247: word = {KIND_FMA, R_PHASE, R23, K_TWO_PI_HIGH, R24, 3'b100, 8'd0, 9'd0};
      9'd248: word = {KIND_FMA, R_PHASE, R23, K_TWO_PI_LOW, R_PHASE, 3'b100, 8'd0, 9'd0};
      9'd249: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b000, MISC_MIN, 9'd0};
      9'd250: word = {KIND_MISC, R_PHASE, R_PHASE, K_PI, K_ZERO, 3'b010, MISC_MAX, 9'd0};
      9'd251: word = {KIND_INTEGER, O_TIME, V_TIME, C_APPLY_OFFSET, K_ZERO, 3'b000, INT_ADD, 9'd0};
      9'd252: word = {KIND_FMA, R26, R16, R14, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd253: word = {KIND_FMA, R27, R17, R14, K_NEG_ZERO, 3'b100, 8'd0, 9'd0};
      9'd254: word = {KIND_TO_FIXED, O_GAIN_I, R26, K_ZERO, K_ZERO, 3'b000, 8'd14, 9'd0};
      9'd255: word = {KIND_TO_FIXED, O_GAIN_Q, R27, K_ZERO, K_ZERO, 3'b000, 8'd14, 9'd0};
      9'd256: word = {KIND_TO_FIXED, O_DELAY, R_DELAY, K_ZERO, K_ZERO, 3'b100, 8'd8, 9'd0};
      9'd257: word = {KIND_END, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};

      // acquisition
      9'd258: word = {KIND_WAIT, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd259: word = {KIND_FROM_INT, R14, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd24, 9'd0};
      9'd260: word = {KIND_FROM_INT, R15, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd28, 9'd0};
      9'd261: word = {KIND_FROM_INT, R26, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd8, 9'd0};
      9'd262: word = {KIND_FROM_INT, R27, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd12, 9'd0};
      9'd263: word = {KIND_INTEGER, 6'd0, R14, C_POWER_FLOOR, K_ZERO, 3'b000, INT_LESS, 9'd0};
      9'd264: word = {KIND_INTEGER, 6'd0, R15, C_POWER_FLOOR, K_ZERO, 3'b000, INT_LESS, 9'd0};
      9'd265: word = {KIND_FROM_INT, R24, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd16, 9'd0};
      9'd266: word = {KIND_FROM_INT, R25, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd20, 9'd0};
      9'd267: word = {KIND_FROM_INT, R28, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd268: word = {KIND_FROM_INT, R29, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd4, 9'd0};
      9'd269: word = {KIND_SEED, R30, R14, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd270: word = {KIND_SEED, R31, R15, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd271: word = {KIND_JUMP, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, JUMP_LOW, 9'd339};
      9'd272: word = {KIND_FMA, R16, R14, R30, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd273: word = {KIND_FMA, R17, R15, R31, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd274: word = {KIND_FMA, R30, R30, R16, R30, 3'b000, 8'd0, 9'd0};
      9'd275: word = {KIND_FMA, R31, R31, R17, R31, 3'b000, 8'd0, 9'd0};
      9'd276: word = {KIND_FMA, R16, R14, R30, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd277: word = {KIND_FMA, R17, R15, R31, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd278: word = {KIND_FMA, R30, R30, R16, R30, 3'b000, 8'd0, 9'd0};
      9'd279: word = {KIND_FMA, R31, R31, R17, R31, 3'b000, 8'd0, 9'd0};
      9'd280: word = {KIND_FMA, R28, R28, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd281: word = {KIND_FMA, R29, R29, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd282: word = {KIND_SINCOS, R_GAIN, R28, R29, R_PHASE, 3'b000, 8'd1, 9'd0};
      9'd283: word = {KIND_FMA, R14, R_GAIN, R_GAIN, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd284: word = {KIND_SEED, R15, R14, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd285: word = {KIND_FMA, R16, R14, R15, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd286: word = {KIND_FMA, R15, R15, R16, R15, 3'b000, 8'd0, 9'd0};
      9'd287: word = {KIND_FMA, R16, R14, R15, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd288: word = {KIND_FMA, R15, R15, R16, R15, 3'b000, 8'd0, 9'd0};
      9'd289: word = {KIND_FMA, R22, R28, R15, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd290: word = {KIND_FMA, R23, R29, R15, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd291: word = {KIND_FMA, R20, R_GAIN, R15, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd292: word = {KIND_FMA, R27, R23, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd293: word = {KIND_FMA, R26, R22, R26, R27, 3'b000, 8'd0, 9'd0};
      9'd294: word = {KIND_FMA, R26, R26, K_ONE, R24, 3'b001, 8'd0, 9'd0};
      9'd295: word = {KIND_FMA, R27, R24, R31, R21, 3'b000, 8'd0, 9'd0};
      9'd296: word = {KIND_FMA, R25, R25, R31, K_NEG_ZERO, 3'b100, 8'd0, 9'd0};
      9'd297: word = {KIND_FMA, R26, R26, R31, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd298: word = {KIND_FMA, R27, R27, R20, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd299: word = {KIND_FMA, R26, R26, K_ONE, R21, 3'b001, 8'd0, 9'd0};
      9'd300: word = {KIND_FMA, R14, R_P00, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd301: word = {KIND_FMA, R15, R_P01, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd302: word = {KIND_FMA, R20, R_P02, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd303: word = {KIND_FMA, R21, R_P03, R27, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd304: word = {KIND_FMA, R14, R_P01, R25, R14, 3'b000, 8'd0, 9'd0};
      9'd305: word = {KIND_FMA, R15, R_P11, R25, R15, 3'b000, 8'd0, 9'd0};
      9'd306: word = {KIND_FMA, R20, R_P12, R25, R20, 3'b000, 8'd0, 9'd0};
      9'd307: word = {KIND_FMA, R21, R_P13, R25, R21, 3'b000, 8'd0, 9'd0};
      9'd308: word = {KIND_FROM_INT, R19, C_APPLY_OFFSET, K_ZERO, K_ZERO, 3'b000, FROM_UNSIGNED, 9'd0};
      9'd309: word = {KIND_FMA, R14, R_P02, K_ONE, R14, 3'b000, 8'd0, 9'd0};
      9'd310: word = {KIND_FMA, R15, R_P12, K_ONE, R15, 3'b000, 8'd0, 9'd0};
      9'd311: word = {KIND_FMA, R20, R_P22, K_ONE, R20, 3'b000, 8'd0, 9'd0};
      9'd312: word = {KIND_FMA, R21, R_P23, K_ONE, R21, 3'b000, 8'd0, 9'd0};
      9'd313: word = {KIND_FMA, R23, R27, R14, C_R_DELAY, 3'b000, 8'd0, 9'd0};
      9'd314: word = {KIND_FMA, R23, R25, R15, R23, 3'b000, 8'd0, 9'd0};
      9'd315: word = {KIND_FMA, R23, R20, K_ONE, R23, 3'b000, 8'd0, 9'd0};
      9'd316: word = {KIND_MISC, R23, R23, C_INNOV_MIN, K_ZERO, 3'b000, MISC_MAX, 9'd0};
      9'd317: word = {KIND_SEED, R30, R23, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd318: word = {KIND_FMA, R28, R23, R30, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd319: word = {KIND_FMA, R30, R30, R28, R30, 3'b000, 8'd0, 9'd0};
      9'd320: word = {KIND_FMA, R16, R14, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd321: word = {KIND_FMA, R22, R15, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd322: word = {KIND_FMA, R17, R20, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd323: word = {KIND_FMA, R18, R21, R30, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd324: word = {KIND_FMA, R_GAIN, R16, R26, R_GAIN, 3'b000, 8'd0, 9'd0};
      9'd325: word = {KIND_FMA, R_DELAY, R17, R26, R_DELAY, 3'b000, 8'd0, 9'd0};
      9'd326: word = {KIND_FMA, R_DRIFT, R18, R26, R_DRIFT, 3'b000, 8'd0, 9'd0};
      9'd327: word = {KIND_FMA, R24, R22, R26, R_PHASE, 3'b000, 8'd0, 9'd0};
      9'd328: word = {KIND_FMA, R_P00, R16, R14, R_P00, 3'b100, 8'd0, 9'd0};
      9'd329: word = {KIND_FMA, R_P01, R16, R15, R_P01, 3'b100, 8'd0, 9'd0};
      9'd330: word = {KIND_FMA, R_P02, R16, R20, R_P02, 3'b100, 8'd0, 9'd0};
      9'd331: word = {KIND_FMA, R_P03, R16, R21, R_P03, 3'b100, 8'd0, 9'd0};
      9'd332: word = {KIND_FMA, R_P11, R22, R15, R_P11, 3'b100, 8'd0, 9'd0};
      9'd333: word = {KIND_FMA, R_P12, R22, R20, R_P12, 3'b100, 8'd0, 9'd0};
      9'd334: word = {KIND_FMA, R_P13, R22, R21, R_P13, 3'b100, 8'd0, 9'd0};
      9'd335: word = {KIND_FMA, R_P22, R17, R20, R_P22, 3'b100, 8'd0, 9'd0};
      9'd336: word = {KIND_FMA, R_P23, R17, R21, R_P23, 3'b100, 8'd0, 9'd0};
      9'd337: word = {KIND_FMA, R_P33, R18, R21, R_P33, 3'b100, 8'd0, 9'd0};
      9'd338: word = {KIND_JUMP, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, JUMP_ALWAYS, 9'd233};

      // power below the floor
      9'd339: word = {KIND_FROM_INT, R19, C_APPLY_OFFSET, K_ZERO, K_ZERO, 3'b000, FROM_UNSIGNED, 9'd0};
      9'd340: word = {KIND_FMA, R30, R_DRIFT, R19, R_PHASE, 3'b000, 8'd0, 9'd0};
      9'd341: word = {KIND_SEED, R14, R_GAIN, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
      9'd342: word = {KIND_FMA, R28, R30, K_INV_TWO_PI, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd343: word = {KIND_MISC, R28, R28, K_ZERO, K_ZERO, 3'b000, MISC_ROUND, 9'd0};
      9'd344: word = {KIND_FMA, R30, R28, K_TWO_PI_HIGH, R30, 3'b100, 8'd0, 9'd0};
      9'd345: word = {KIND_FMA, R30, R28, K_TWO_PI_LOW, R30, 3'b100, 8'd0, 9'd0};
      9'd346: word = {KIND_FMA, R15, R_GAIN, R14, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd347: word = {KIND_FMA, R14, R14, R15, R14, 3'b000, 8'd0, 9'd0};
      9'd348: word = {KIND_FMA, R15, R_GAIN, R14, K_ONE, 3'b100, 8'd0, 9'd0};
      9'd349: word = {KIND_SINCOS, R17, R30, K_ZERO, R16, 3'b000, 8'd0, 9'd0};
      9'd350: word = {KIND_FMA, R14, R14, R15, R14, 3'b000, 8'd0, 9'd0};
      9'd351: word = {KIND_INTEGER, O_TIME, V_TIME, C_APPLY_OFFSET, K_ZERO, 3'b000, INT_ADD, 9'd0};
      9'd352: word = {KIND_FMA, R26, R16, R14, K_NEG_ZERO, 3'b000, 8'd0, 9'd0};
      9'd353: word = {KIND_FMA, R27, R17, R14, K_NEG_ZERO, 3'b100, 8'd0, 9'd0};
      9'd354: word = {KIND_TO_FIXED, O_GAIN_I, R26, K_ZERO, K_ZERO, 3'b000, 8'd14, 9'd0};
      9'd355: word = {KIND_TO_FIXED, O_GAIN_Q, R27, K_ZERO, K_ZERO, 3'b000, 8'd14, 9'd0};
      9'd356: word = {KIND_TO_FIXED, O_DELAY, R_DELAY, K_ZERO, K_ZERO, 3'b100, 8'd8, 9'd0};
      9'd357: word = {KIND_END, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};

      default: word = {KIND_END, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
    endcase
  end

endmodule
