// Ring node core side

module ring_core_port
  import ring_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_req,
  input  logic [577:0] config_bits,
  output logic         cfg_done,
  output logic [607:0] cfg,
  input  logic         status_req,
  output logic         status_done,
  output logic         status_ok,
  output logic         status_copy_valid,
  output logic [143:0] status_data,
  input  logic [15:0]  dropped,
  input  logic [31:0]  visits,
  input  logic [63:0]  chain_valid,
  input  logic [31:0]  rejected,
  input  logic         rb_req_ring,
  input  logic [5:0]   rb_chain_ring,
  output logic         rb_done,
  output logic         rb_ok,
  output logic         rb_req,
  output logic [5:0]   rb_chain,
  input  logic         rb_ack
);

  logic         cfg_req_last;
  logic         cfg_take;
  logic         cfg_gclk;
  logic [577:0] copy;
  logic         copy_valid;
  logic         status_req_last;
  logic         status_rise;
  logic         status_gclk;
  logic         rb_start;
  logic         started;
  logic         waiting;
  logic         answered;

  // Keep the last request levels, which also serve as the answers
  always_ff @(posedge clk) begin
    cfg_req_last <= cfg_req;
    status_req_last <= status_req;
  end

  assign cfg_done = cfg_req_last;
  assign status_done = status_req_last;

  // Take the configuration on a rising request, and nothing that rose during reset
  assign cfg_take = cfg_req && !cfg_req_last && !rst;

  cal_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_take || rst),
    .test_enable(scan_en),
    .gclk       (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    if (rst) begin
      copy <= CONFIG_RESET;
    end else begin
      copy <= config_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else if (cfg_take) begin
      copy_valid <= 1'b1;
    end
  end

  assign cfg = {30'd0, copy};

  // Snapshot the status, and flag a request that rose during reset
  assign status_rise = status_req && !status_req_last;

  always_ff @(posedge clk) begin
    if (status_rise) begin
      status_ok <= !rst;
    end
  end

  cal_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_rise && !rst),
    .test_enable(scan_en),
    .gclk       (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    status_data <= {rejected, chain_valid, visits, dropped};
    status_copy_valid <= copy_valid;
  end

  // Pass a readback request to the filter once it has answered the previous one
  assign answered = waiting && (rb_ack == rb_req);
  assign rb_start = rb_req_ring && !started && !waiting && !rb_done && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_req <= 1'b0;
      waiting <= 1'b0;
    end else if (rb_start) begin
      rb_req <= !rb_req;
      rb_chain <= rb_chain_ring;
      waiting <= 1'b1;
    end else if (answered) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rb_req_ring) begin
      started <= 1'b0;
    end else if (rb_start) begin
      started <= 1'b1;
    end
  end

  // Answer the ring, with no data when a reset cut the request off
  always_ff @(posedge clk) begin
    if (!rb_req_ring) begin
      rb_done <= 1'b0;
    end else if (!rb_done && (rst || (started && answered))) begin
      rb_done <= 1'b1;
      rb_ok <= !rst;
    end
  end

endmodule
