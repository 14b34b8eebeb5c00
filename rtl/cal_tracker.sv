// Array calibration tracker

module cal_tracker #(
  parameter int FMA_COUNT = 1
) (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        rst_ring_n,

  input  logic [31:0] cap_fb_data,
  input  logic [31:0] cap_ref_data,
  input  logic        cap_valid,
  input  logic        cap_visit,
  input  logic [5:0]  cap_visit_chain,
  input  logic [31:0] cap_visit_time,
  input  logic        cap_visit_invalid,

  output logic        corr_valid,
  output logic [15:0] corr_gain_i,
  output logic [15:0] corr_gain_q,
  output logic [15:0] corr_delay,
  output logic [5:0]  corr_chain,
  output logic [31:0] corr_time,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets and crossing status
  logic rst_core;
  logic rst_sample;
  logic rst_ring;
  logic abort_core;
  logic abort_sample;
  logic clear_core;
  logic clear_sample;
  logic core_ready;
  logic engine_idle;

  cal_reset_ctrl u_reset (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .rst_ring_n   (rst_ring_n),
    .test_mode    (test_mode),
    .engine_idle  (engine_idle),
    .rst_core     (rst_core),
    .rst_sample   (rst_sample),
    .rst_ring     (rst_ring),
    .abort_core   (abort_core),
    .abort_sample (abort_sample),
    .clear_core   (clear_core),
    .core_ready   (core_ready),
    .clear_sample (clear_sample)
  );

  // Capture write side
  logic        wr_en;
  logic        wr_slot;
  logic [7:0]  wr_addr;
  logic [63:0] wr_fb;
  logic [63:0] wr_ref;
  logic [1:0]  commit_gray;
  logic [1:0]  release_gray;
  logic [11:0] desc_chain;
  logic [63:0] desc_time;
  logic [63:0] desc_epoch;
  logic [31:0] desc_dropped;

  cap_write u_cap_write (
    .clk               (clk_sample),
    .rst               (rst_sample),
    .abort             (abort_sample),
    .clear             (clear_sample),
    .test_en           (scan_en),
    .cap_valid         (cap_valid),
    .cap_fb_data       (cap_fb_data),
    .cap_ref_data      (cap_ref_data),
    .cap_visit         (cap_visit),
    .cap_visit_chain   (cap_visit_chain),
    .cap_visit_time    (cap_visit_time),
    .cap_visit_invalid (cap_visit_invalid),
    .wr_en             (wr_en),
    .wr_slot           (wr_slot),
    .wr_addr           (wr_addr),
    .wr_fb             (wr_fb),
    .wr_ref            (wr_ref),
    .commit_gray       (commit_gray),
    .release_gray      (release_gray),
    .desc_chain        (desc_chain),
    .desc_time         (desc_time),
    .desc_epoch        (desc_epoch),
    .desc_dropped      (desc_dropped)
  );

  // Capture buffer
  logic        rd_fb_en;
  logic        rd_fb_slot;
  logic [7:0]  rd_fb_addr;
  logic [63:0] rd_fb_data;
  logic        rd_ref_en;
  logic        rd_ref_slot;
  logic [7:0]  rd_ref_addr;
  logic [63:0] rd_ref_data;

  cap_ram u_cap_ram (
    .wr_clk      (clk_sample),
    .wr_en       (wr_en),
    .wr_slot     (wr_slot),
    .wr_addr     (wr_addr),
    .wr_fb       (wr_fb),
    .wr_ref      (wr_ref),
    .rd_clk      (clk_core),
    .test_en     (scan_en),
    .rd_fb_en    (rd_fb_en),
    .rd_fb_slot  (rd_fb_slot),
    .rd_fb_addr  (rd_fb_addr),
    .rd_fb_data  (rd_fb_data),
    .rd_ref_en   (rd_ref_en),
    .rd_ref_slot (rd_ref_slot),
    .rd_ref_addr (rd_ref_addr),
    .rd_ref_data (rd_ref_data)
  );

  // Capture read side
  logic              visit_ready;
  logic              visit_slot;
  logic [5:0]        visit_chain;
  logic [31:0]       visit_time;
  logic [31:0]       visit_epoch;
  logic [15:0]       visit_dropped;
  logic              visit_take;
  logic              corr_start;
  logic [7:0]        corr_delay_int;
  logic [15:0]       corr_delay_frac;
  logic              stream_valid;
  logic              stream_first;
  logic              stream_last;
  logic [31:0]       stream_fb;
  logic [31:0]       stream_ref;

  cap_read u_cap_read (
    .clk            (clk_core),
    .rst            (rst_core),
    .abort          (abort_core),
    .clear          (clear_core),
    .commit_gray    (commit_gray),
    .desc_chain     (desc_chain),
    .desc_time      (desc_time),
    .desc_epoch     (desc_epoch),
    .desc_dropped   (desc_dropped),
    .release_gray   (release_gray),
    .visit_ready    (visit_ready),
    .visit_slot     (visit_slot),
    .visit_chain    (visit_chain),
    .visit_time     (visit_time),
    .visit_epoch    (visit_epoch),
    .visit_dropped  (visit_dropped),
    .visit_take     (visit_take),
    .corr_start     (corr_start),
    .corr_delay_int (corr_delay_int),
    .rd_fb_en       (rd_fb_en),
    .rd_fb_slot     (rd_fb_slot),
    .rd_fb_addr     (rd_fb_addr),
    .rd_fb_data     (rd_fb_data),
    .rd_ref_en      (rd_ref_en),
    .rd_ref_slot    (rd_ref_slot),
    .rd_ref_addr    (rd_ref_addr),
    .rd_ref_data    (rd_ref_data),
    .stream_valid   (stream_valid),
    .stream_first   (stream_first),
    .stream_last    (stream_last),
    .stream_fb      (stream_fb),
    .stream_ref     (stream_ref)
  );

  // Correlator
  logic         corr_done;
  logic [383:0] corr_acc;

  corr_engine u_corr_engine (
    .clk             (clk_core),
    .rst             (rst_core),
    .abort           (abort_core),
    .test_en         (scan_en),
    .corr_start      (corr_start),
    .corr_delay_frac (corr_delay_frac),
    .stream_valid    (stream_valid),
    .stream_first    (stream_first),
    .stream_last     (stream_last),
    .stream_fb       (stream_fb),
    .stream_ref      (stream_ref),
    .corr_done       (corr_done),
    .corr_acc        (corr_acc)
  );

  // Chain state memory
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [511:0] ram_wdata;
  logic [511:0] ram_rdata;

  state_ram u_state_ram (
    .clk     (clk_core),
    .test_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // Filter
  logic [607:0] cfg;
  logic         out_valid;
  logic         out_ready;
  logic [15:0]  out_gain_i;
  logic [15:0]  out_gain_q;
  logic [15:0]  out_delay;
  logic [5:0]   out_chain;
  logic [31:0]  out_time;
  logic         rb_req;
  logic [5:0]   rb_chain;
  logic         rb_ack;
  logic         rb_valid;
  logic [511:0] rb_data;
  logic [63:0]  chain_valid;
  logic [31:0]  visits;
  logic [31:0]  rejected;
  logic [15:0]  dropped;

  ekf_engine #(
    .FMA_COUNT (FMA_COUNT)
  ) u_ekf_engine (
    .clk             (clk_core),
    .rst             (rst_core),
    .test_en         (scan_en),
    .abort           (abort_core),
    .cfg             (cfg),
    .visit_ready     (visit_ready),
    .visit_chain     (visit_chain),
    .visit_time      (visit_time),
    .visit_epoch     (visit_epoch),
    .visit_dropped   (visit_dropped),
    .visit_take      (visit_take),
    .corr_start      (corr_start),
    .corr_delay_int  (corr_delay_int),
    .corr_delay_frac (corr_delay_frac),
    .corr_done       (corr_done),
    .corr_acc        (corr_acc),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_gain_i      (out_gain_i),
    .out_gain_q      (out_gain_q),
    .out_delay       (out_delay),
    .out_chain       (out_chain),
    .out_time        (out_time),
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_rdata       (ram_rdata),
    .rb_req          (rb_req),
    .rb_chain        (rb_chain),
    .rb_ack          (rb_ack),
    .rb_valid        (rb_valid),
    .rb_data         (rb_data),
    .chain_valid     (chain_valid),
    .visits          (visits),
    .rejected        (rejected),
    .dropped         (dropped),
    .engine_idle     (engine_idle)
  );

  // Correction FIFO and east port
  corr_out u_corr_out (
    .clk_core     (clk_core),
    .abort_core   (abort_core),
    .clear_core   (clear_core),
    .clk_sample   (clk_sample),
    .rst_sample   (rst_sample),
    .abort_sample (abort_sample),
    .clear_sample (clear_sample),
    .test_en      (scan_en),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_gain_i   (out_gain_i),
    .out_gain_q   (out_gain_q),
    .out_delay    (out_delay),
    .out_chain    (out_chain),
    .out_time     (out_time),
    .corr_valid   (corr_valid),
    .corr_gain_i  (corr_gain_i),
    .corr_gain_q  (corr_gain_q),
    .corr_delay   (corr_delay),
    .corr_chain   (corr_chain),
    .corr_time    (corr_time)
  );

  // Configuration ring
  ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg            (cfg),
    .dropped        (dropped),
    .visits         (visits),
    .chain_valid    (chain_valid),
    .rejected       (rejected),
    .rb_req         (rb_req),
    .rb_chain       (rb_chain),
    .rb_ack         (rb_ack),
    .rb_valid       (rb_valid),
    .rb_data        (rb_data)
  );

  // Scan chains are stitched in the layout, so the ports are tied here
  assign scan_out = 8'h00;

endmodule
