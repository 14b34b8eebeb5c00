// Reset from an unknown state

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.17647;
  localparam real SAMPLE_PERIOD_NS = 2.0345;
  localparam real RING_PERIOD_NS = 10.0;

  // least reset lengths in cycles of each domain's own clock
  localparam int CORE_RESET = 6;
  localparam int SAMPLE_RESET = 4;
  localparam int RING_RESET = 4;

  // Outputs are judged from this many own cycles after a port reset is released.
  localparam int SETTLE = 4;

  localparam int CORE = 1;
  localparam int SAMPLE = 2;
  localparam int RING = 4;

  logic clk_core;
  logic clk_sample;
  logic clk_ring;

  initial begin
    clk_core = 1'b0;
    #0.311;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_sample = 1'b0;
    #0.537;
    forever #(SAMPLE_PERIOD_NS / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    clk_ring = 1'b0;
    #1.913;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Resets start unknown, and the idle inputs carry unknown data.
  logic rst_core_n;
  logic rst_sample_n;
  logic rst_ring_n;
  logic        corr_valid;
  logic [15:0] corr_gain_i;
  logic [15:0] corr_gain_q;
  logic [15:0] corr_delay;
  logic [5:0]  corr_chain;
  logic [31:0] corr_time;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  cal_tracker dut (
    .clk_core          (clk_core),
    .clk_sample        (clk_sample),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_sample_n      (rst_sample_n),
    .rst_ring_n        (rst_ring_n),
    .cap_fb_data       (32'hxxxx_xxxx),
    .cap_ref_data      (32'hxxxx_xxxx),
    .cap_valid         (1'b0),
    .cap_visit         (1'b0),
    .cap_visit_chain   (6'bxx_xxxx),
    .cap_visit_time    (32'hxxxx_xxxx),
    .cap_visit_invalid (1'b0),
    .corr_valid        (corr_valid),
    .corr_gain_i       (corr_gain_i),
    .corr_gain_q       (corr_gain_q),
    .corr_delay        (corr_delay),
    .corr_chain        (corr_chain),
    .corr_time         (corr_time),
    .ring_in_data      (8'hxx),
    .ring_in_valid     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // output checks, armed per domain once its reset has acted
  logic east_armed;
  logic ring_armed;
  int unknowns;

  initial begin
    east_armed = 1'b0;
    ring_armed = 1'b0;
    unknowns = 0;
  end

  always @(negedge clk_sample) begin
    if (east_armed && $isunknown({corr_valid, corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time})) begin
      if (unknowns < 8) begin
        $display("xprop: east port unknown at %0t: valid %b gain %h %h delay %h chain %h time %h", $time,
                 corr_valid, corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time);
      end
      unknowns++;
    end
    if (east_armed && $isunknown(scan_out)) begin
      if (unknowns < 8) $display("xprop: scan_out unknown at %0t: %b", $time, scan_out);
      unknowns++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed && $isunknown({ring_out_valid, ring_out_data})) begin
      if (unknowns < 8) begin
        $display("xprop: ring output unknown at %0t: valid %b data %h", $time, ring_out_valid, ring_out_data);
      end
      unknowns++;
    end
  end

  // Assert the resets of the given domains together, each for its least length.
  task automatic apply_reset(int domains);
    if ((domains & CORE) != 0) rst_core_n = 1'b0;
    if ((domains & SAMPLE) != 0) rst_sample_n = 1'b0;
    if ((domains & RING) != 0) rst_ring_n = 1'b0;
    fork
      if ((domains & CORE) != 0) begin
        repeat (CORE_RESET) @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
      end
      if ((domains & SAMPLE) != 0) begin
        repeat (SAMPLE_RESET) @(posedge clk_sample);
        #0.1 rst_sample_n = 1'b1;
      end
      if ((domains & RING) != 0) begin
        repeat (RING_RESET) @(posedge clk_ring);
        #0.1 rst_ring_n = 1'b1;
      end
    join
    fork
      repeat (SETTLE) @(posedge clk_sample);
      repeat (SETTLE) @(posedge clk_ring);
    join
  endtask

  function automatic string domain_names(int domains);
    string names;
    names = "";
    if ((domains & CORE) != 0) names = {names, " core"};
    if ((domains & SAMPLE) != 0) names = {names, " sample"};
    if ((domains & RING) != 0) names = {names, " ring"};
    return names;
  endfunction

  // Run each reset with idle inputs and judge the outputs until the next one.
  int trials [] = '{CORE | SAMPLE | RING, CORE, SAMPLE, RING, CORE | SAMPLE, SAMPLE | RING, CORE | SAMPLE | RING};
  int passed;
  int failed;

  initial begin
    int unknowns_at_start;
    passed = 0;
    failed = 0;
    rst_core_n = 1'bx;
    rst_sample_n = 1'bx;
    rst_ring_n = 1'bx;
    #20;
    for (int t = 0; t < trials.size(); t++) begin
      $display("xprop: trial %0d, reset of%s%s", t, domain_names(trials[t]), t == 0 ? " from an unknown start" : "");
      unknowns_at_start = unknowns;
      apply_reset(trials[t]);
      east_armed = 1'b1;
      ring_armed = 1'b1;

      // Idle long enough for the handshake, the recovery and the configuration copy.
      #3us;

      // Check that both sides of the capture crossing left their abort
      if (dut.abort_core !== 1'b0 || dut.abort_sample !== 1'b0) begin
        $display("xprop: trial %0d abort levels core %b sample %b after the reset", t, dut.abort_core, dut.abort_sample);
        unknowns++;
      end
      if (unknowns == unknowns_at_start) begin
        $display("xprop: trial %0d pass", t);
        passed++;
      end else begin
        $display("xprop: trial %0d FAIL, %0d unknown outputs seen", t, unknowns - unknowns_at_start);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
