// Correction FIFO unit bench

`timescale 1ps/1ps

module corr_out_tb;

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        engine_idle = 1'b1;
  logic        rst_core;
  logic        rst_sample;
  logic        rst_ring;
  logic        abort_core;
  logic        abort_sample;
  logic        clear_core;
  logic        clear_sample;

  logic        out_valid = 1'b0;
  logic        out_ready;
  logic [85:0] out_word = '0;
  logic        corr_valid;
  logic [15:0] corr_gain_i;
  logic [15:0] corr_gain_q;
  logic [15:0] corr_delay;
  logic [5:0]  corr_chain;
  logic [31:0] corr_time;

  int          seed;
  int          core_phase;
  int          resets;
  bit          bad;
  int          errors = 0;
  int          pushed = 0;
  int          received = 0;
  int          flushed = 0;
  int          worst_latency = 0;
  int          worst_recovery = 0;
  logic [85:0] expected [$];
  longint      push_time [$];

  cal_reset_ctrl u_ctrl (
    .clk_core    (clk_core),
    .clk_sample  (clk_sample),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_ring_n  (rst_ring_n),
    .test_mode   (1'b0),
    .engine_idle (engine_idle),
    .rst_core    (rst_core),
    .rst_sample  (rst_sample),
    .rst_ring    (rst_ring),
    .abort_core  (abort_core),
    .abort_sample(abort_sample),
    .clear_core  (clear_core),
    .clear_sample(clear_sample)
  );

  corr_out dut (
    .clk_core    (clk_core),
    .abort_core  (abort_core),
    .clear_core  (clear_core),
    .clk_sample  (clk_sample),
    .rst_sample  (rst_sample),
    .abort_sample(abort_sample),
    .clear_sample(clear_sample),
    .test_en     (1'b0),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_gain_i  (out_word[85:70]),
    .out_gain_q  (out_word[69:54]),
    .out_delay   (out_word[53:38]),
    .out_chain   (out_word[37:32]),
    .out_time    (out_word[31:0]),
    .corr_valid  (corr_valid),
    .corr_gain_i (corr_gain_i),
    .corr_gain_q (corr_gain_q),
    .corr_delay  (corr_delay),
    .corr_chain  (corr_chain),
    .corr_time   (corr_time)
  );

  // Clocks
  always #1017 clk_sample = !clk_sample;
  always #5000 clk_ring = !clk_ring;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_phase=%d", core_phase)) core_phase = 0;
    if (!$value$plusargs("resets=%d", resets)) resets = 20;
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    #(core_phase);
    forever #588 clk_core = !clk_core;
  end

  // Core side: offer words at random, a count in the time field
  always @(posedge clk_core) begin
    if (clear_core && expected.size() > 0) begin
      flushed += expected.size();
      expected.delete();
      push_time.delete();
    end
    if (out_valid && out_ready) begin
      expected.push_back(out_word);
      push_time.push_back($time);
      pushed++;
    end
    out_valid <= ($urandom % 4) != 0;
    out_word  <= {16'($urandom), 16'($urandom), 16'($urandom), 6'($urandom), 32'(pushed)};
  end

  // Sample side: every word once, in order. The scoreboard is emptied when the write side
  // clears, because by then the read side has stopped and no word can be pushed.
  always @(posedge clk_sample) begin
    if (corr_valid) begin
      logic [85:0] want;
      int          latency;
      if (expected.size() == 0) begin
        errors++;
        $display("word %h with nothing expected", corr_time);
      end else begin
        want = expected.pop_front();
        latency = int'(($time - push_time.pop_front()) / 1176);
        if (expected.size() == 0 && latency > worst_latency) worst_latency = latency;
        if (bad && received == 10) want[0] = !want[0];
        if ({corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time} !== want) begin
          errors++;
          if (errors < 5) $display("word %0d: got %h, expected %h", received,
                                   {corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time},
                                   want);
        end
      end
      received++;
    end
  end

  // Resets at their minimum lengths and longer, alone and together, mid-traffic
  task automatic pulse_core(int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_sample(int cycles);
    rst_sample_n = 1'b0;
    repeat (cycles) @(posedge clk_sample);
    rst_sample_n = 1'b1;
  endtask

  task automatic measure_recovery();
    int cycles;
    cycles = 0;
    while (abort_sample !== 1'b0) begin
      @(posedge clk_sample);
      cycles++;
      if (cycles > 200) begin
        errors++;
        $display("abort_sample stuck after a reset");
        break;
      end
    end
    if (cycles > worst_recovery) worst_recovery = cycles;
  endtask

  initial begin
    #1;
    repeat (8) @(posedge clk_core);
    fork
      pulse_core(8);
      pulse_sample(6);
    join
    rst_ring_n = 1'b1;
    measure_recovery();

    for (int r = 0; r < resets; r++) begin
      repeat (20 + $urandom % 400) @(posedge clk_sample);
      #($urandom % 2000);
      case ($urandom % 5)
        0: pulse_core(6);
        1: pulse_sample(4);
        2: pulse_core(6 + $urandom % 30);
        3: pulse_sample(4 + $urandom % 20);
        default: begin
          fork
            pulse_core(6 + $urandom % 10);
            begin
              repeat ($urandom % 6) @(posedge clk_sample);
              pulse_sample(4 + $urandom % 6);
            end
          join
        end
      endcase
      measure_recovery();
      if (r % 10 == 0) $display("reset %0d of %0d: %0d words received", r, resets, received);
    end

    repeat (200) @(posedge clk_sample);
    $display("FIGURE fifo_latency_core_cycles %0d", worst_latency);
    $display("FIGURE recovery_sample_cycles %0d", worst_recovery);
    $display("%0d pushed, %0d received, %0d cleared, %0d errors", pushed, received, flushed,
             errors);
    if (worst_recovery > 16) begin
      errors++;
      $display("recovery %0d sample cycles, over 16", worst_recovery);
    end
    if (received < pushed / 2) begin
      errors++;
      $display("too few words came through");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
