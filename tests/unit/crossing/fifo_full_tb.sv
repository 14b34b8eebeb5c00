// Full correction FIFO unit bench

`timescale 1ps/1ps

module fifo_full_tb;

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        abort_core = 1'b1;
  logic        clear_core = 1'b1;
  logic        rst_sample = 1'b1;
  logic        abort_sample = 1'b1;
  logic        clear_sample = 1'b1;
  logic        out_valid = 1'b0;
  logic        out_ready;
  logic [85:0] out_word = '0;
  logic        corr_valid;
  logic [15:0] corr_gain_i;
  logic [15:0] corr_gain_q;
  logic [15:0] corr_delay;
  logic [5:0]  corr_chain;
  logic [31:0] corr_time;

  int          half_ps;
  int          words;
  int          seed;
  int          errors = 0;
  int          pushed = 0;
  int          received = 0;
  int          full_cycles = 0;
  logic [85:0] expected [$];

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

  // Clocks, the core faster than the sample side so that the writer can fill the FIFO
  always #1017 clk_sample = !clk_sample;

  initial begin
    if (!$value$plusargs("half_ps=%d", half_ps)) half_ps = 500;
    if (!$value$plusargs("words=%d", words)) words = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #(137 * seed % 1000);
    forever #(half_ps) clk_core = !clk_core;
  end

  // Release the sample side, then the core side, as the reset handshake does
  initial begin
    repeat (4) @(posedge clk_sample);
    #1 rst_sample = 1'b0;
    repeat (4) @(posedge clk_sample);
    #1 clear_sample = 1'b0;
    clear_core = 1'b0;
    repeat (4) @(posedge clk_sample);
    #1 abort_sample = 1'b0;
    abort_core = 1'b0;
  end

  // Write side: offer a word in most cycles, a count in the time field
  always @(posedge clk_core) begin
    if (out_valid && out_ready) begin
      expected.push_back(out_word);
      pushed++;
    end
    if (!abort_core && !out_ready) full_cycles++;
    out_valid <= !abort_core && pushed < words && ($urandom % 8) != 0;
    out_word <= {16'($urandom), 16'($urandom), 16'($urandom), 6'($urandom), 32'(pushed + 1)};
  end

  // Read side: every word taken comes out once and in order
  always @(posedge clk_sample) begin
    if (corr_valid) begin
      logic [85:0] word;
      word = {corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time};
      if (expected.size() == 0) begin
        errors++;
        if (errors < 5) $display("FAIL word %0d: %h with nothing expected", received, word);
      end else if (word !== expected[0]) begin
        errors++;
        if (errors < 5) $display("FAIL word %0d: %h, expected %h", received, word, expected[0]);
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      received++;
      if (received % 100 == 0) $display("%0d words received, FIFO full in %0d core cycles", received, full_cycles);
    end
  end

  initial begin
    wait (pushed == words);
    repeat (40) @(posedge clk_sample);
    $display("%0d pushed, %0d received, full in %0d core cycles, %0d errors", pushed, received, full_cycles,
             errors);
    if (received != pushed) begin
      errors++;
      $display("FAIL %0d words pushed and %0d received", pushed, received);
    end
    // A writer that outpaces the reader must see the FIFO full, or the test proves nothing
    if (full_cycles == 0) begin
      errors++;
      $display("FAIL out_ready never fell");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(words) * 20000);
    $display("FAIL watchdog: %0d pushed, %0d received", pushed, received);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
