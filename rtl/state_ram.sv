// Chain state memory

module state_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  // Record words 0 to 7 in macro 0, words 8 to 15 in macro 1
  fakeram7_64x256 u_macro0 (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata[255:0]),
    .rd_out (rdata[255:0])
  );

  fakeram7_64x256 u_macro1 (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata[511:256]),
    .rd_out (rdata[511:256])
  );

endmodule
