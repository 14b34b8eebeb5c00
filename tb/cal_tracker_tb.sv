// Calibration tracker testbench

`timescale 1ns/1ps

// Case files are read from CASE_ROOT, which a build from a copy of the sources overrides
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module cal_tracker_tb;
  import cal_tracker_tb_pkg::*;

  // run header
  logic [31:0] run_words [0:RUN_WORDS-1];
  string test_name;
  logic header_missing;

  initial begin
    int fd;
    header_missing = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    fd = $fopen({`CASE_ROOT, test_name, "/run.hex"}, "r");
    if (fd == 0) begin
      header_missing = 1'b1;
    end else begin
      $fclose(fd);
      $readmemh({`CASE_ROOT, test_name, "/run.hex"}, run_words);
    end
  end

  // clocks
  real core_period_ns;
  localparam real SAMPLE_PERIOD_NS = 2.0345;
  localparam real RING_PERIOD_NS = 10.0;

  logic clk_core;
  logic clk_sample;
  logic clk_ring;
  longint core_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.17647;
    clk_core = 1'b0;
    clk_sample = 1'b0;
    clk_ring = 1'b0;
    core_cycle = 0;
  end

  // Start the clocks at unrelated phases so that no two edges coincide.
  initial begin
    #0.311;
    if (!header_missing && run_words[RUN_CORE_SCALE] != 0) begin
      core_period_ns = core_period_ns * real'(run_words[RUN_CORE_SCALE]) / 1000.0;
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.537;
    forever #(SAMPLE_PERIOD_NS / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #1.913;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // design
  logic        rst_core_n;
  logic        rst_sample_n;
  logic        rst_ring_n;
  logic [31:0] cap_fb_data;
  logic [31:0] cap_ref_data;
  logic        cap_valid;
  logic        cap_visit;
  logic [5:0]  cap_visit_chain;
  logic [31:0] cap_visit_time;
  logic        cap_visit_invalid;
  logic        corr_valid;
  logic [15:0] corr_gain_i;
  logic [15:0] corr_gain_q;
  logic [15:0] corr_delay;
  logic [5:0]  corr_chain;
  logic [31:0] corr_time;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // Hold test_mode high for the run's first stretch, so that the port resets reach the
  // flops directly. It falls only while every reset is released and synchronized.
  initial begin
    int test_mode_ns;
    test_mode = 1'b0;
    #0.1;
    test_mode_ns = header_missing ? 0 : int'(run_words[RUN_TEST_MODE_NS]);
    if (test_mode_ns != 0) begin
      $display("run %s: test mode for the first %0d ns", test_name, test_mode_ns);
      test_mode = 1'b1;
      #(test_mode_ns * 1ns);
      test_mode = 1'b0;
    end
  end

  cal_tracker dut (
    .clk_core          (clk_core),
    .clk_sample        (clk_sample),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_sample_n      (rst_sample_n),
    .rst_ring_n        (rst_ring_n),
    .cap_fb_data       (cap_fb_data),
    .cap_ref_data      (cap_ref_data),
    .cap_valid         (cap_valid),
    .cap_visit         (cap_visit),
    .cap_visit_chain   (cap_visit_chain),
    .cap_visit_time    (cap_visit_time),
    .cap_visit_invalid (cap_visit_invalid),
    .corr_valid        (corr_valid),
    .corr_gain_i       (corr_gain_i),
    .corr_gain_q       (corr_gain_q),
    .corr_delay        (corr_delay),
    .corr_chain        (corr_chain),
    .corr_time         (corr_time),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // agents
  logic power_on_done;
  int   resets_done;
  int   port_resets_done;
  int   visits_opened;
  int   visits_closed;
  int   ring_started;
  int   ring_done;
  logic west_done;
  logic ring_idle;
  int   east_errors;
  int   ring_errors;
  int   words_seen;
  int   musts_missing;
  int   latency_last;
  int   latency_max;
  longint first_word_cycle;
  longint last_word_cycle;
  int   first_word_visit;
  int   last_word_visit;
  int   timed_words;
  int   bars_held;
  real  bar_ratio_max;
  logic west_load_error;
  logic east_load_error;
  logic reset_load_error;
  logic ring_load_error;

  cal_tracker_resets resets (
    .clk_core      (clk_core),
    .clk_sample    (clk_sample),
    .clk_ring      (clk_ring),
    .visits_opened (visits_opened),
    .visits_closed (visits_closed),
    .ring_started  (ring_started),
    .latency_last  (latency_last),
    .rst_core_n    (rst_core_n),
    .rst_sample_n  (rst_sample_n),
    .rst_ring_n    (rst_ring_n),
    .power_on_done (power_on_done),
    .resets_done   (resets_done),
    .port_resets_done (port_resets_done),
    .load_error    (reset_load_error)
  );

  cal_tracker_west west (
    .clk_sample        (clk_sample),
    .resets_done       (port_resets_done),
    .ring_done         (ring_done),
    .enable            (power_on_done),
    .cap_fb_data       (cap_fb_data),
    .cap_ref_data      (cap_ref_data),
    .cap_valid         (cap_valid),
    .cap_visit         (cap_visit),
    .cap_visit_chain   (cap_visit_chain),
    .cap_visit_time    (cap_visit_time),
    .cap_visit_invalid (cap_visit_invalid),
    .visits_opened     (visits_opened),
    .visits_closed     (visits_closed),
    .west_done         (west_done),
    .load_error        (west_load_error)
  );

  cal_tracker_east east (
    .clk_core         (clk_core),
    .clk_sample       (clk_sample),
    .core_cycle       (core_cycle),
    .check_enable     (power_on_done),
    .visits_closed    (visits_closed),
    .resets_done      (resets_done),
    .rst_sample_n     (rst_sample_n),
    .corr_valid       (corr_valid),
    .corr_gain_i      (corr_gain_i),
    .corr_gain_q      (corr_gain_q),
    .corr_delay       (corr_delay),
    .corr_chain       (corr_chain),
    .corr_time        (corr_time),
    .errors           (east_errors),
    .words_seen       (words_seen),
    .musts_missing    (musts_missing),
    .latency_last     (latency_last),
    .latency_max      (latency_max),
    .first_word_cycle (first_word_cycle),
    .last_word_cycle  (last_word_cycle),
    .first_word_visit (first_word_visit),
    .last_word_visit  (last_word_visit),
    .timed_words      (timed_words),
    .bars_held        (bars_held),
    .bar_ratio_max    (bar_ratio_max),
    .load_error       (east_load_error)
  );

  cal_tracker_ring ring (
    .clk_ring       (clk_ring),
    .enable         (power_on_done),
    .visits_opened  (visits_opened),
    .visits_closed  (visits_closed),
    .resets_done    (resets_done),
    .words_seen     (words_seen),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_started   (ring_started),
    .ring_done      (ring_done),
    .ring_idle      (ring_idle),
    .errors         (ring_errors),
    .load_error     (ring_load_error)
  );

  task automatic finish(logic passed, string reason);
    if (!passed) $display("%s", reason);
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    int limit_us;
    #2;
    limit_us = header_missing ? 10 : int'(run_words[RUN_WATCHDOG_US]);
    if (limit_us == 0) limit_us = 10;
    #(limit_us * 1us);
    $display("ERROR watchdog: run %s still going after %0d us (visits %0d of %0d sent, %0d corrections owed)",
             test_name, limit_us, visits_closed, run_words[RUN_VISITS], musts_missing);
    finish(1'b0, "watchdog expired");
  end

  // run
  initial begin
    int drain_us;
    int visit_cycles;
    int visit_span;
    int errors;
    int unsent;
    #2;
    $display("run %s: core period %0.5f ns", test_name, core_period_ns);
    if (header_missing || west_load_error || east_load_error || reset_load_error || ring_load_error) begin
      finish(1'b0, $sformatf("ERROR case files of run '%s' missing under %s", test_name, `CASE_ROOT));
      wait (1'b0);
    end
    wait (power_on_done);
    $display("run %s: power-on reset released at %0t", test_name, $time);

    // stimulus
    wait (west_done && ring_idle && resets_done == int'(run_words[RUN_RESETS]));
    $display("run %s: stimulus done at %0t, %0d corrections seen", test_name, $time, words_seen);

    // drain
    drain_us = int'(run_words[RUN_DRAIN_US]);
    if (drain_us == 0) drain_us = 4;
    fork
      begin
        wait (musts_missing == 0);
        #(2us);
      end
      #(drain_us * 1us);
    join_any
    disable fork;

    // figures
    errors = east_errors + ring_errors;
    if (words_seen > 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (run_words[RUN_LATENCY_LIMIT] != 0 && latency_max > int'(run_words[RUN_LATENCY_LIMIT])) begin
      $display("ERROR latency of %0d core cycles is over the bound of %0d", latency_max, run_words[RUN_LATENCY_LIMIT]);
      errors++;
    end

    // Count the mean over visits, so that a rejected visit, which sends no word, still counts
    visit_span = last_word_visit - first_word_visit;
    if ((run_words[RUN_FLAGS] & FLAG_VISIT_CYCLES) != 0 && timed_words > 1) begin
      visit_cycles = int'((last_word_cycle - first_word_cycle + visit_span / 2) / visit_span);
      $display("FIGURE visit_cycles %0d", visit_cycles);
      $display("run %s: %0d timed corrections over %0d visits", test_name, timed_words, visit_span + 1);
      if (run_words[RUN_VISIT_LIMIT] != 0 && visit_cycles > int'(run_words[RUN_VISIT_LIMIT])) begin
        $display("ERROR %0d core cycles a visit is over the bound of %0d", visit_cycles, run_words[RUN_VISIT_LIMIT]);
        errors++;
      end
    end

    // bars
    if (run_words[RUN_BARS] != 0) begin
      unsent = east.bars_unsent();
      if (unsent != 0) bar_ratio_max = 999.0;
      errors += unsent;
      $display("run %s: %0d of %0d bars held on a correction word", test_name, bars_held, run_words[RUN_BARS]);
      $display("FIGURE outlier_error_ratio %0.4f", bar_ratio_max);
    end

    // verdict
    if (musts_missing != 0) begin
      $display("ERROR east: %0d corrections missing at the end", musts_missing);
      errors++;
    end
    $display("run %s: %0d corrections, largest latency %0d core cycles, %0d errors", test_name, words_seen,
             latency_max, errors);
    finish(errors == 0, "errors found");
  end

endmodule
