// Resets and crossing status

module cal_reset_ctrl (
  input  logic clk_core,
  input  logic clk_sample,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_sample_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  input  logic engine_idle,
  output logic rst_core,
  output logic rst_sample,
  output logic rst_ring,
  output logic abort_core,
  output logic abort_sample,
  output logic clear_core,
  output logic core_ready,
  output logic clear_sample
);

  logic sample_ready;
  logic core_ready_sample;
  logic sample_ready_core;

  // Synchronize each port reset in its own domain
  cal_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_out  (rst_core)
  );

  cal_reset_sync u_rst_sample (
    .clk      (clk_sample),
    .rst_n_in (rst_sample_n),
    .test_mode(test_mode),
    .rst_out  (rst_sample)
  );

  cal_reset_sync u_rst_ring (
    .clk      (clk_ring),
    .rst_n_in (rst_ring_n),
    .test_mode(test_mode),
    .rst_out  (rst_ring)
  );

  // Exchange the status levels
  cal_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_ready (
    .clk(clk_sample),
    .d  (core_ready),
    .q  (core_ready_sample)
  );

  cal_sync #(.WIDTH(1), .STAGES(2)) u_sync_sample_ready (
    .clk(clk_core),
    .d  (sample_ready),
    .q  (sample_ready_core)
  );

  // Run each side of the capture crossing
  cal_link_state u_core_link (
    .clk        (clk_core),
    .rst        (rst_core),
    .idle       (engine_idle),
    .other_ready(sample_ready_core),
    .ready      (core_ready),
    .link_abort (abort_core),
    .link_clear (clear_core)
  );

  cal_link_state u_sample_link (
    .clk        (clk_sample),
    .rst        (rst_sample),
    .idle       (1'b1),
    .other_ready(core_ready_sample),
    .ready      (sample_ready),
    .link_abort (abort_sample),
    .link_clear (clear_sample)
  );

endmodule
