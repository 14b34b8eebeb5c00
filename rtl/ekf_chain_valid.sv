// Chain state register

module ekf_chain_valid
  import ekf_pkg::*;
(
  input  logic         clk,
  input  logic         clear_all,
  input  logic         write,
  input  logic [5:0]   write_chain,
  input  logic [CHAIN_STATE_BITS-1:0] write_state,
  output logic [63:0]  valid,
  output logic [64*CHAIN_STATE_BITS-1:0] state
);

  // Chain state of each chain, and its valid bit from the code
  for (genvar index = 0; index < 64; index++) begin : g_state
    logic [CHAIN_STATE_BITS-1:0] code;

    always_ff @(posedge clk) begin
      if (clear_all) begin
        code <= CHAIN_INVALID;
      end else if (write && write_chain == 6'(index)) begin
        code <= write_state;
      end
    end

    assign state[CHAIN_STATE_BITS*index +: CHAIN_STATE_BITS] = code;
    assign valid[index] = code != CHAIN_INVALID && code != CHAIN_RETRY;
  end

endmodule
