// Filter engine definitions

package ekf_pkg;

  // Instruction word
  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] dest;
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic       neg_a;
    logic       neg_b;
    logic       neg_c;
    logic [7:0] func;
    logic [8:0] target;
  } instruction_t;

  localparam int ADDRESS_WIDTH = 9;

  // Instruction kinds
  localparam logic [3:0] KIND_FMA = 4'd1;
  localparam logic [3:0] KIND_SINCOS = 4'd2;
  localparam logic [3:0] KIND_SEED = 4'd3;
  localparam logic [3:0] KIND_FROM_INT = 4'd4;
  localparam logic [3:0] KIND_TO_FIXED = 4'd5;
  localparam logic [3:0] KIND_MISC = 4'd6;
  localparam logic [3:0] KIND_INTEGER = 4'd7;
  localparam logic [3:0] KIND_JUMP = 4'd8;
  localparam logic [3:0] KIND_WAIT = 4'd9;
  localparam logic [3:0] KIND_FLOOR = 4'd10;
  localparam logic [3:0] KIND_END = 4'd11;

  // Units behind the shared result port
  localparam logic [2:0] UNIT_SINCOS = 3'd0;
  localparam logic [2:0] UNIT_SEED = 3'd1;
  localparam logic [2:0] UNIT_FROM_INT = 3'd2;
  localparam logic [2:0] UNIT_TO_FIXED = 3'd3;
  localparam logic [2:0] UNIT_MISC = 3'd4;
  localparam logic [2:0] UNIT_INTEGER = 3'd5;

  // Function codes
  localparam logic [7:0] FROM_ACC = 8'd0;
  localparam logic [7:0] FROM_UNSIGNED = 8'd1;
  localparam logic [7:0] FROM_SIGNED = 8'd2;
  localparam logic [7:0] MISC_ROUND = 8'd0;
  localparam logic [7:0] MISC_MAX = 8'd1;
  localparam logic [7:0] MISC_MIN = 8'd2;
  localparam logic [7:0] INT_SUB = 8'd0;
  localparam logic [7:0] INT_ADD = 8'd1;
  localparam logic [7:0] INT_MOVE = 8'd2;
  localparam logic [7:0] INT_AGE = 8'd3;
  localparam logic [7:0] INT_LESS = 8'd4;
  localparam logic [7:0] JUMP_ALWAYS = 8'd0;
  localparam logic [7:0] JUMP_RESTART = 8'd1;
  localparam logic [7:0] JUMP_LOW = 8'd2;
  localparam logic [7:0] JUMP_ACQUIRE = 8'd3;

  // Registers, record words first
  localparam logic [5:0] R_GAIN = 6'd0;
  localparam logic [5:0] R_PHASE = 6'd1;
  localparam logic [5:0] R_DELAY = 6'd2;
  localparam logic [5:0] R_DRIFT = 6'd3;
  localparam logic [5:0] R_P00 = 6'd4;
  localparam logic [5:0] R_P01 = 6'd5;
  localparam logic [5:0] R_P02 = 6'd6;
  localparam logic [5:0] R_P03 = 6'd7;
  localparam logic [5:0] R_P11 = 6'd8;
  localparam logic [5:0] R_P12 = 6'd9;
  localparam logic [5:0] R_P13 = 6'd10;
  localparam logic [5:0] R_P22 = 6'd11;
  localparam logic [5:0] R_P23 = 6'd12;
  localparam logic [5:0] R_P33 = 6'd13;
  localparam logic [5:0] R14 = 6'd14;
  localparam logic [5:0] R15 = 6'd15;
  localparam logic [5:0] R16 = 6'd16;
  localparam logic [5:0] R17 = 6'd17;
  localparam logic [5:0] R18 = 6'd18;
  localparam logic [5:0] R19 = 6'd19;
  localparam logic [5:0] R20 = 6'd20;
  localparam logic [5:0] R21 = 6'd21;
  localparam logic [5:0] R22 = 6'd22;
  localparam logic [5:0] R23 = 6'd23;
  localparam logic [5:0] R24 = 6'd24;
  localparam logic [5:0] R25 = 6'd25;
  localparam logic [5:0] R26 = 6'd26;
  localparam logic [5:0] R27 = 6'd27;
  localparam logic [5:0] R28 = 6'd28;
  localparam logic [5:0] R29 = 6'd29;
  localparam logic [5:0] R30 = 6'd30;
  localparam logic [5:0] R31 = 6'd31;

  // Read-only operands
  localparam logic [5:0] K_ZERO = 6'd32;
  localparam logic [5:0] K_NEG_ZERO = 6'd33;
  localparam logic [5:0] K_ONE = 6'd34;
  localparam logic [5:0] K_INV_TWO_PI = 6'd35;
  localparam logic [5:0] K_TWO_PI_HIGH = 6'd36;
  localparam logic [5:0] K_TWO_PI_LOW = 6'd37;
  localparam logic [5:0] K_PI = 6'd38;
  localparam logic [5:0] K_FRAC = 6'd39;
  localparam logic [5:0] C_INIT_GAIN = 6'd40;
  localparam logic [5:0] C_INIT_PHASE = 6'd41;
  localparam logic [5:0] C_INIT_DELAY = 6'd42;
  localparam logic [5:0] C_INIT_DRIFT = 6'd43;
  localparam logic [5:0] C_INIT_VAR_GAIN = 6'd44;
  localparam logic [5:0] C_INIT_VAR_PHASE = 6'd45;
  localparam logic [5:0] C_INIT_VAR_DELAY = 6'd46;
  localparam logic [5:0] C_INIT_VAR_DRIFT = 6'd47;
  localparam logic [5:0] C_Q_GAIN = 6'd48;
  localparam logic [5:0] C_Q_PHASE = 6'd49;
  localparam logic [5:0] C_Q_DELAY = 6'd50;
  localparam logic [5:0] C_Q_DRIFT = 6'd51;
  localparam logic [5:0] C_R_PROMPT = 6'd52;
  localparam logic [5:0] C_R_DELAY = 6'd53;
  localparam logic [5:0] C_POWER_FLOOR = 6'd54;
  localparam logic [5:0] C_INNOV_MIN = 6'd55;
  localparam logic [5:0] C_VAR_FLOOR = 6'd56;
  localparam logic [5:0] C_APPLY_OFFSET = 6'd57;
  localparam logic [5:0] V_TIME = 6'd58;
  localparam logic [5:0] V_EPOCH = 6'd59;
  localparam logic [5:0] V_CORR_DELAY = 6'd60;
  localparam logic [5:0] K_GATE = 6'd61;
  localparam logic [5:0] K_PROMPT_LIMIT = 6'd62;
  localparam logic [5:0] K_CHECK_LIMIT = 6'd63;

  // Flags of an INT_LESS compare, named by its destination field
  localparam logic [5:0] FLAG_POWER_LOW = 6'd0;
  localparam logic [5:0] GATE_RAISED = 6'd1;
  localparam logic [5:0] GATE_OUTSIDE = 6'd2;
  localparam logic [5:0] GATE_MISMATCH = 6'd3;
  localparam logic [5:0] GATE_UNSETTLED = 6'd4;

  // Chain state codes, which hold the valid bit too: codes 0 and 3 are the invalid chains, and a chain
  // left with code 3 is followed as a young chain from its next acquisition
  localparam int CHAIN_STATE_BITS = 3;
  localparam logic [2:0] CHAIN_INVALID = 3'd0;
  localparam logic [2:0] CHAIN_CONFIRMED = 3'd1;
  localparam logic [2:0] CHAIN_SUSPECT = 3'd2;
  localparam logic [2:0] CHAIN_RETRY = 3'd3;
  localparam logic [2:0] CHAIN_ACQUIRED = 3'd4;
  localparam logic [2:0] CHAIN_CHECKED = 3'd5;
  localparam logic [2:0] CHAIN_YOUNG = 3'd6;
  localparam logic [2:0] CHAIN_YOUNG_ONCE = 3'd7;

  // Output word destinations
  localparam logic [5:0] O_GAIN_I = 6'd32;
  localparam logic [5:0] O_GAIN_Q = 6'd33;
  localparam logic [5:0] O_DELAY = 6'd34;
  localparam logic [5:0] O_TIME = 6'd35;

  // Registers checked for a finite result
  localparam logic [5:0] R_GAIN_I = 6'd26;
  localparam logic [5:0] R_GAIN_Q = 6'd27;

endpackage
