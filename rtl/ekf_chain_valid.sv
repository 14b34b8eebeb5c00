// Chain-valid register

module ekf_chain_valid (
  input  logic        clk,
  input  logic        clear_all,
  input  logic        write,
  input  logic [5:0]  write_chain,
  input  logic        write_value,
  output logic [63:0] valid
);

  always_ff @(posedge clk) begin
    if (clear_all) begin
      valid <= '0;
    end else if (write) begin
      valid[write_chain] <= write_value;
    end
  end

endmodule
