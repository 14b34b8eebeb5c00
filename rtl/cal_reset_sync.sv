// Reset synchronizer

module cal_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] stage;
  logic       rst_port;
  logic       functional;

  // Sample both edges of the port reset, so that assertion is synchronous as well
  always_ff @(posedge clk) begin
    stage[0] <= !rst_n_in;
    stage[1] <= stage[0];
  end

  // Build the test-mode bypass from kit cells. Synthesis otherwise merges it into a gate
  // with a redundant term, through which the raw port reset still reaches the functional
  // flops when test_mode is held low.
  INVx1_ASAP7_75t_R u_port_invert (
    .A (rst_n_in),
    .Y (rst_port)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_port),
    .B1 (functional),
    .B2 (stage[1]),
    .Y  (rst_out)
  );

endmodule
