// Chain-valid register

module ekf_chain_valid (
  input  logic         clk,
  input  logic         clear_all,
  input  logic         write,
  input  logic [5:0]   write_chain,
  input  logic         write_value,
  input  logic [1:0]   write_state,
  output logic [63:0]  valid,
  output logic [127:0] state
);

  always_ff @(posedge clk) begin
    if (clear_all) begin
      valid <= '0;
    end else if (write) begin
      valid[write_chain] <= write_value;
    end
  end

  // Chain state beside each valid bit, cleared with it
  for (genvar index = 0; index < 64; index++) begin : g_state
    always_ff @(posedge clk) begin
      if (clear_all) begin
        state[2*index +: 2] <= 2'd0;
      end else if (write && write_chain == 6'(index)) begin
        state[2*index +: 2] <= write_state;
      end
    end
  end

endmodule
