// Testbench types and stimulus arithmetic

`timescale 1ns/1ps

package cal_tracker_tb_pkg;

  // case file sizes
  localparam int VISIT_WORDS = 40;
  localparam int MAX_VISITS = 512;
  localparam int EXPECT_WORDS = 12;
  localparam int TABLE_SIZE = 4096;
  localparam int MAX_RESETS = 128;
  localparam int RESET_WORDS = 8;
  localparam int MAX_PACKETS = 1024;
  localparam int PACKET_WORDS = 32;
  localparam int RING_MAX_BYTES = 12;
  localparam int RUN_WORDS = 32;

  // run header words
  localparam int RUN_VISITS = 0;
  localparam int RUN_RESETS = 1;
  localparam int RUN_RING_PACKETS = 2;
  localparam int RUN_TABLE = 4;
  localparam int RUN_WATCHDOG_US = 5;
  localparam int RUN_FLAGS = 6;
  localparam int RUN_DRAIN_US = 7;
  localparam int RUN_RESET_NS = 8;
  localparam int RUN_CORE_SCALE = 9;
  localparam int RUN_POWER_ON = 10;
  localparam int RUN_TEST_MODE_NS = 11;
  localparam int RUN_BARS = 12;
  localparam int RUN_LATENCY_LIMIT = 13;
  localparam int RUN_VISIT_LIMIT = 14;

  // run flags
  localparam int FLAG_VISIT_CYCLES = 1;

  // visit record words
  localparam int V_CHAIN = 0;
  localparam int V_TIME = 1;
  localparam int V_START_MODE = 2;
  localparam int V_START_ARG = 3;
  localparam int V_GAP = 4;
  localparam int V_LEAD = 5;
  localparam int V_COUNT = 6;
  localparam int V_INVALID_AT = 7;
  localparam int V_HOLE_EVERY = 8;
  localparam int V_OFFSET = 9;
  localparam int V_REF = 10;
  localparam int V_FB = 22;
  localparam int V_STROBE_WITH_SAMPLE = 34;

  // transform words, relative to V_REF or V_FB
  localparam int T_DELAY = 0;
  localparam int T_TAPS = 1;
  localparam int T_NOISE_SHIFT = 9;
  localparam int T_NOISE_SEED = 10;

  // visit start modes
  localparam int START_GAP = 0;
  localparam int START_AFTER_RESET = 1;
  localparam int START_AFTER_RING = 2;

  // expectation words
  localparam int E_CLASS = 0;
  localparam int E_GAIN_I = 1;
  localparam int E_GAIN_Q = 2;
  localparam int E_DELAY = 3;
  localparam int E_CHAIN = 4;
  localparam int E_TIME = 5;
  localparam int E_ALT_GAIN_I = 6;
  localparam int E_ALT_GAIN_Q = 7;
  localparam int E_ALT_DELAY = 8;
  localparam int E_HAS_ALT = 9;
  localparam int E_DEADLINE = 10;
  localparam int E_FLAGS = 11;

  // expectation flags
  localparam int EXPECT_TIMED = 1;

  // bar records: a correction word of one visit held to a reference word
  localparam int BAR_WORDS = 8;
  localparam int MAX_BARS = 64;
  localparam int B_VISIT = 0;
  localparam int B_GAIN_I = 1;
  localparam int B_GAIN_Q = 2;
  localparam int B_DELAY = 3;
  localparam int B_GAIN_PPM = 4;
  localparam int B_DELAY_LSB = 5;
  localparam int B_KIND = 6;
  localparam int B_GROUP = 7;

  // bar kinds
  localparam int BAR_MUST_SEND = 1;
  localparam int BAR_EXACT = 2;
  localparam int BAR_NO_WORD = 4;
  localparam logic [31:0] DELAY_UNCHECKED = 32'hFFFFFFFF;

  // visit classes
  localparam int CLASS_NONE = 0;
  localparam int CLASS_MUST = 1;
  localparam int CLASS_MAYBE = 2;
  localparam int CLASS_ABORTED = 3;

  // ring packet words
  localparam int P_ANCHOR = 0;
  localparam int P_ARG = 1;
  localparam int P_OFFSET = 2;
  localparam int P_LENGTH = 3;
  localparam int P_BYTES = 4;
  localparam int P_EXPECT = 16;
  localparam int P_MODE = 28;
  localparam int P_VALUE_A = 29;
  localparam int P_VALUE_B = 30;
  localparam int P_STATUS_ALT = 31;

  // ring packet anchors
  localparam int RING_AFTER_PREVIOUS = 0;
  localparam int RING_AFTER_OPEN = 1;
  localparam int RING_AFTER_LAST = 2;
  localparam int RING_AFTER_RESET = 3;
  localparam int RING_AFTER_WORDS = 4;

  // read value checks
  localparam int VALUE_BYTES = 0;
  localparam int VALUE_RANGE = 1;
  localparam int VALUE_EITHER = 2;

  // reset event words
  localparam int R_DOMAINS = 0;
  localparam int R_ANCHOR = 1;
  localparam int R_VISIT = 2;
  localparam int R_OFFSET = 3;
  localparam int R_LENGTH = 4;

  // reset anchors
  localparam int ANCHOR_TIME = 0;
  localparam int ANCHOR_OPEN = 1;
  localparam int ANCHOR_LAST = 2;
  localparam int ANCHOR_OUTPUT = 3;
  localparam int ANCHOR_RING = 4;

  // reset domains
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_SAMPLE = 2;
  localparam int DOMAIN_RING = 4;

  function automatic logic signed [15:0] saturate16(longint value);
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic int wrap_index(longint index, int size);
    longint folded;
    folded = index % longint'(size);
    if (folded < 0) folded = folded + longint'(size);
    return int'(folded);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic longint noise_of(logic [15:0] half, int shift);
    longint value;
    if (shift >= 16) return 0;
    value = longint'($signed(half));
    return value >>> shift;
  endfunction

endpackage
