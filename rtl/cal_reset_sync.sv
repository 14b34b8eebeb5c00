// Reset synchronizer

module cal_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] stage;

  // Sample both edges of the port reset, so that assertion is synchronous as well
  always_ff @(posedge clk) begin
    stage[0] <= !rst_n_in;
    stage[1] <= stage[0];
  end

  assign rst_out = test_mode ? !rst_n_in : stage[1];

endmodule
