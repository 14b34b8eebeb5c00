// Capture buffer

module cap_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic        wr_slot,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_fb,
  input  logic [63:0] wr_ref,

  input  logic        rd_clk,
  input  logic        test_en,
  input  logic        rd_fb_en,
  input  logic        rd_fb_slot,
  input  logic [7:0]  rd_fb_addr,
  output logic [63:0] rd_fb_data,
  input  logic        rd_ref_en,
  input  logic        rd_ref_slot,
  input  logic [7:0]  rd_ref_addr,
  output logic [63:0] rd_ref_data
);

  logic [63:0] fb_out  [2][2];
  logic [63:0] ref_out [2][2];
  logic        fb_slot_q;
  logic        fb_half_q;
  logic        ref_slot_q;
  logic        ref_half_q;

  // Macro per slot and half: words 0 to 127 low, 128 to 255 high
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic write;
      logic read_fb;
      logic read_ref;

      assign write    = wr_en && (wr_slot == 1'(s)) && (wr_addr[7] == 1'(h));
      assign read_fb  = rd_fb_en && (rd_fb_slot == 1'(s)) && (rd_fb_addr[7] == 1'(h));
      assign read_ref = rd_ref_en && (rd_ref_slot == 1'(s)) && (rd_ref_addr[7] == 1'(h));

      // Each clock pin has its own gate, opened by the signal that drives its macro's enable,
      // so that an idle macro sees no clock edge. The gate and the macro sample the same access
      // at the same edge, and in scan shift the test enable opens every gate.
      logic fb_wclk;
      logic fb_rclk;
      logic ref_wclk;
      logic ref_rclk;

      cal_clock_gate #(.STRONG(1'b1)) u_fb_wgate (
        .clk        (wr_clk),
        .enable     (write),
        .test_enable(test_en),
        .gclk       (fb_wclk)
      );

      cal_clock_gate #(.STRONG(1'b1)) u_fb_rgate (
        .clk        (rd_clk),
        .enable     (read_fb),
        .test_enable(test_en),
        .gclk       (fb_rclk)
      );

      cal_clock_gate #(.STRONG(1'b1)) u_ref_wgate (
        .clk        (wr_clk),
        .enable     (write),
        .test_enable(test_en),
        .gclk       (ref_wclk)
      );

      cal_clock_gate #(.STRONG(1'b1)) u_ref_rgate (
        .clk        (rd_clk),
        .enable     (read_ref),
        .test_enable(test_en),
        .gclk       (ref_rclk)
      );

      // Each gate is open in exactly the cycles in which its macro is accessed
      cal_gate_check u_fb_wcheck (.clk(wr_clk), .gclk(fb_wclk), .access(write), .test_enable(test_en));
      cal_gate_check u_fb_rcheck (.clk(rd_clk), .gclk(fb_rclk), .access(read_fb), .test_enable(test_en));
      cal_gate_check u_ref_wcheck (.clk(wr_clk), .gclk(ref_wclk), .access(write), .test_enable(test_en));
      cal_gate_check u_ref_rcheck (.clk(rd_clk), .gclk(ref_rclk), .access(read_ref), .test_enable(test_en));

      fakeregfile_128x64 u_fb (
        .wclk     (fb_wclk),
        .rclk     (fb_rclk),
        .wen_in   (write),
        .ren_in   (read_fb),
        .waddr_in (wr_addr[6:0]),
        .raddr_in (rd_fb_addr[6:0]),
        .wdata_in (wr_fb),
        .wmask_in ({64{1'b1}}),
        .rdata_out(fb_out[s][h])
      );

      fakeregfile_128x64 u_ref (
        .wclk     (ref_wclk),
        .rclk     (ref_rclk),
        .wen_in   (write),
        .ren_in   (read_ref),
        .waddr_in (wr_addr[6:0]),
        .raddr_in (rd_ref_addr[6:0]),
        .wdata_in (wr_ref),
        .wmask_in ({64{1'b1}}),
        .rdata_out(ref_out[s][h])
      );
    end
  end

  // Remember which macro answers each read
  always_ff @(posedge rd_clk) begin
    if (rd_fb_en) begin
      fb_slot_q <= rd_fb_slot;
      fb_half_q <= rd_fb_addr[7];
    end
    if (rd_ref_en) begin
      ref_slot_q <= rd_ref_slot;
      ref_half_q <= rd_ref_addr[7];
    end
  end

  assign rd_fb_data  = fb_out[fb_slot_q][fb_half_q];
  assign rd_ref_data = ref_out[ref_slot_q][ref_half_q];

endmodule
