// Chain state memory

module state_ram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  // Record words 0 to 7 in macro 0, words 8 to 15 in macro 1. Each macro's clock pin has its
  // own gate, opened by the chip enable that starts both a record read and a write-back, so that
  // the macros see a clock edge only when accessed; in scan shift the test enable opens them.
  logic clk0;
  logic clk1;

  cal_clock_gate #(.STRONG(1'b1)) u_gate0 (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_en),
    .gclk       (clk0)
  );

  cal_clock_gate #(.STRONG(1'b1)) u_gate1 (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_en),
    .gclk       (clk1)
  );

  // Each gate is open in exactly the cycles in which its macro is accessed
  cal_gate_check u_check0 (.clk(clk), .gclk(clk0), .access(ce), .test_enable(test_en));
  cal_gate_check u_check1 (.clk(clk), .gclk(clk1), .access(ce), .test_enable(test_en));

  fakeram7_64x256 u_macro0 (
    .clk    (clk0),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata[255:0]),
    .rd_out (rdata[255:0])
  );

  fakeram7_64x256 u_macro1 (
    .clk    (clk1),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata[511:256]),
    .rd_out (rdata[511:256])
  );

endmodule
