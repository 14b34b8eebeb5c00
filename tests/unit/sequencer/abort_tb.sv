// Sequencer abort unit bench

`timescale 1ps/1ps

module abort_tb;

  import ekf_pkg::*;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          abort = 1'b0;
  logic          visit_ready = 1'b0;
  logic [5:0]    visit_chain = '0;
  logic [31:0]   visit_time = '0;
  logic          visit_take;
  logic          valid_write;

  logic [2:0]    state_value;
  logic          config_load;
  logic          record_load;
  logic          convert_valid;
  logic [31:0]   convert_value;
  logic          corr_start;
  logic [7:0]    corr_delay_int;
  logic [15:0]   corr_delay_frac;
  logic [31:0]   corr_delay;
  logic          corr_done = 1'b0;
  logic          program_start;
  logic          acc_ready;
  logic          end_pulse = 1'b0;
  logic          ram_read;
  logic          ram_write;
  logic [5:0]    chain;
  logic [31:0]   time_word;
  logic [31:0]   epoch_word;
  logic          out_valid;
  logic [15:0]   out_gain_i;
  logic [15:0]   out_gain_q;
  logic [15:0]   out_delay;
  logic [31:0]   out_time;
  logic [31:0]   visits;
  logic [31:0]   rejected;
  logic [15:0]   dropped;
  logic          engine_idle;

  int            half_ps;
  int            seed;
  int            errors = 0;
  int            writes = 0;
  int            words = 0;

  // A visit that every value lets through: finite registers, no restart, no flag of the gate
  ekf_sequencer #(.TO_FIXED_LATENCY(2)) dut (
    .clk            (clk),
    .rst            (rst),
    .abort          (abort),
    .visit_ready    (visit_ready),
    .visit_chain    (visit_chain),
    .visit_time     (visit_time),
    .visit_epoch    (32'd0),
    .visit_dropped  (16'd0),
    .visit_take     (visit_take),
    .chain_valid    (64'd0),
    .chain_state    (192'd0),
    .valid_write    (valid_write),
    .state_value    (state_value),
    .config_load    (config_load),
    .init_delay     (32'd0),
    .registers      (1024'd0),
    .record_load    (record_load),
    .convert_valid  (convert_valid),
    .convert_value  (convert_value),
    .convert_result (32'd0),
    .corr_start     (corr_start),
    .corr_delay_int (corr_delay_int),
    .corr_delay_frac(corr_delay_frac),
    .corr_delay     (corr_delay),
    .corr_done      (corr_done),
    .program_start  (program_start),
    .acc_ready      (acc_ready),
    .end_pulse      (end_pulse),
    .restart        (1'b0),
    .low            (1'b0),
    .raised         (1'b0),
    .outside        (1'b0),
    .mismatch       (1'b0),
    .unsettled      (1'b0),
    .close          (1'b0),
    .still          (1'b0),
    .gate_off       (1'b0),
    .acquire        (1'b1),
    .result_valid   (1'b0),
    .result_dest    (2'd0),
    .result_data    (32'd0),
    .ram_read       (ram_read),
    .ram_write      (ram_write),
    .chain          (chain),
    .time_word      (time_word),
    .epoch_word     (epoch_word),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_gain_i     (out_gain_i),
    .out_gain_q     (out_gain_q),
    .out_delay      (out_delay),
    .out_time       (out_time),
    .visits         (visits),
    .rejected       (rejected),
    .dropped        (dropped),
    .engine_idle    (engine_idle)
  );

  initial begin
    if (!$value$plusargs("half_ps=%d", half_ps)) half_ps = 588;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forever #(half_ps) clk = !clk;
  end

  // No write-back and no correction may leave while abort is high, the cycle of its rise included
  always @(negedge clk) begin
    if (!rst && abort && ram_write) begin
      errors++;
      $display("FAIL write-back of chain %0d requested while abort is high at %0t", chain, $time);
    end
    if (!rst && abort && out_valid) begin
      errors++;
      $display("FAIL correction of chain %0d sent while abort is high at %0t", chain, $time);
    end
    if (!rst && ram_write) writes++;
    if (!rst && out_valid) words++;
  end

  // Run one visit and raise abort in the given cycle after the one that ends the sequence
  task automatic visit(int offset);
    int before_writes;
    int before_words;
    int want;
    visit_chain = 6'($urandom);
    visit_time = $urandom;
    visit_ready = 1'b1;
    @(posedge clk);
    while (visit_take !== 1'b1) @(posedge clk);
    #1 visit_ready = 1'b0;
    while (program_start !== 1'b1) @(posedge clk);
    repeat (2 + $urandom % 20) @(posedge clk);
    #1 corr_done = 1'b1;
    @(posedge clk);
    #1 corr_done = 1'b0;
    repeat ($urandom % 20) @(posedge clk);
    before_writes = writes;
    before_words = words;

    // The sequence ends at the edge that takes end_pulse, and the next cycle is the last of the visit
    #1 end_pulse = 1'b1;
    if (offset < 0) abort = 1'b1;
    @(posedge clk);
    #1 end_pulse = 1'b0;
    if (offset >= 0) begin
      repeat (offset) @(posedge clk);
      #1 abort = 1'b1;
    end
    repeat (6) @(posedge clk);
    #1 abort = 1'b0;
    repeat (4) @(posedge clk);

    // Only a visit whose last cycle passed before the abort writes its record back
    want = offset >= 1 ? 1 : 0;
    if (writes - before_writes != want) begin
      errors++;
      $display("FAIL abort %0d cycles after the last cycle of the visit: %0d write-backs, expected %0d", offset,
               writes - before_writes, want);
    end
    if (words - before_words > want) begin
      errors++;
      $display("FAIL abort %0d cycles after the last cycle of the visit: %0d corrections", offset,
               words - before_words);
    end
  endtask

  initial begin
    #1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    repeat (4) @(posedge clk);
    for (int round = 0; round < 4; round++) begin
      for (int offset = -1; offset <= 3; offset++) begin
        visit(offset);
      end
      $display("round %0d: %0d write-backs, %0d corrections, %0d errors", round, writes, words, errors);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(half_ps) * 40000);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
