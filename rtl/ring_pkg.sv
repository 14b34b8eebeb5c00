// Ring node constants

package ring_pkg;

  // Reset values of registers 0x01 to 0x13, register n from bit 32(n - 1)
  localparam logic [577:0] CONFIG_RESET = {
    2'b01,
    32'h00001000, 32'h1E3CE508, 32'h3089705F, 32'h49742400,
    32'h3A83126F, 32'h38D1B717, 32'h1AF1C901, 32'h2B8CBCCC,
    32'h2EDBE6FF, 32'h2B8CBCCC, 32'h2B8CBCCC, 32'h3F800000,
    32'h40533333, 32'h3F800000, 32'h00000000, 32'h00000000,
    32'h00000000, 32'h3F800000
  };

  localparam logic [31:0] ID = 32'h43414C31;

  localparam logic [2:0] CODE_DONE = 3'd0;
  localparam logic [2:0] CODE_UNKNOWN_COMMAND = 3'd1;
  localparam logic [2:0] CODE_NO_REGISTER = 3'd2;
  localparam logic [2:0] CODE_READ_ONLY = 3'd3;
  localparam logic [2:0] CODE_CORE_NOT_READY = 3'd4;
  localparam logic [2:0] CODE_BUSY = 3'd5;

endpackage
