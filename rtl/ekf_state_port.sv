// State memory port and readback

module ekf_state_port (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic          abort,
  input  logic          filter_read,
  input  logic          filter_write,
  input  logic [5:0]    filter_chain,
  input  logic [511:0]  record,
  input  logic [63:0]   chain_valid,
  input  logic          rb_req,
  input  logic [5:0]    rb_chain,
  output logic          rb_ack,
  output logic          rb_valid,
  output logic [511:0]  rb_data,
  output logic          ram_ce,
  output logic          ram_we,
  output logic [5:0]    ram_addr,
  output logic [511:0]  ram_wdata,
  input  logic [511:0]  ram_rdata
);

  logic ce;
  logic we;
  logic served;
  logic grant;
  logic reading;
  logic returning;
  logic clock_readback;
  logic [5:0] readback_chain;
  logic read_valid;

  // Serve a readback in a cycle that the filter leaves free
  assign grant = rb_req != served && !filter_read && !filter_write && !reading && !returning;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= 1'b0;
      we <= 1'b0;
      served <= 1'b0;
      reading <= 1'b0;
      returning <= 1'b0;
      rb_ack <= 1'b0;
    end else begin
      ce <= filter_read || filter_write || grant;
      we <= filter_write;
      reading <= grant;
      returning <= reading;
      if (grant) begin
        served <= rb_req;
      end
      if (returning) begin
        rb_ack <= served;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (filter_read || filter_write) begin
      ram_addr <= filter_chain;
    end else if (grant) begin
      ram_addr <= rb_chain;
      readback_chain <= rb_chain;
    end
  end

  // Take the valid bit in the cycle in which the memory is read. The filter sets it one cycle before
  // its write-back, so a later sample could pair the old record with the new bit.
  always_ff @(posedge clk) begin
    if (reading) begin
      read_valid <= chain_valid[readback_chain];
    end
  end

  // Hold the write-back out of an abort that arrives in its cycle
  assign ram_ce = ce && !(we && abort);
  assign ram_we = we && !abort;
  assign ram_wdata = record;

  cal_clock_gate gate_readback (
    .clk        (clk),
    .enable     (returning),
    .test_enable(test_en),
    .gclk       (clock_readback)
  );

  always_ff @(posedge clock_readback) begin
    rb_data <= ram_rdata;
    rb_valid <= read_valid;
  end

endmodule
