// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  // chain table from the tracer: clock index, inversion and length
  logic [31:0] chain_words [0:CHAINS-1];
  int chain_clock [CHAINS];
  logic chain_invert [CHAINS];
  int chain_length [CHAINS];
  int longest;

  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) table_file = "build/scan/chains.hex";
    $readmemh(table_file, chain_words);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_clock[c] = int'(chain_words[c][25:24]);
      chain_invert[c] = chain_words[c][20];
      chain_length[c] = int'(chain_words[c][15:0]);
      if (chain_length[c] > longest) longest = chain_length[c];
    end
  end

  // Run every clock at the shift rate, each at its own phase.
  logic [2:0] clocks;

  initial begin
    clocks = 3'b000;
    #1.0;
    fork
      forever #(PERIOD_NS / 2.0) clocks[0] = ~clocks[0];
      begin
        #2.7;
        forever #(PERIOD_NS / 2.0) clocks[1] = ~clocks[1];
      end
      begin
        #6.1;
        forever #(PERIOD_NS / 2.0) clocks[2] = ~clocks[2];
      end
    join
  end

  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [15:0] corr_gain_i;
  logic [15:0] corr_gain_q;
  logic [15:0] corr_delay;
  logic [5:0] corr_chain;
  logic [31:0] corr_time;
  logic [7:0] ring_out_data;
  logic corr_valid;
  logic ring_out_valid;

  cal_tracker dut (
    .clk_core          (clocks[0]),
    .clk_sample        (clocks[1]),
    .clk_ring          (clocks[2]),
    .rst_core_n        (1'b1),
    .rst_sample_n      (1'b1),
    .rst_ring_n        (1'b1),
    .cap_fb_data       (32'h0),
    .cap_ref_data      (32'h0),
    .cap_valid         (1'b0),
    .cap_visit         (1'b0),
    .cap_visit_chain   (6'h0),
    .cap_visit_time    (32'h0),
    .cap_visit_invalid (1'b0),
    .corr_valid        (corr_valid),
    .corr_gain_i       (corr_gain_i),
    .corr_gain_q       (corr_gain_q),
    .corr_delay        (corr_delay),
    .corr_chain        (corr_chain),
    .corr_time         (corr_time),
    .ring_in_data      (8'h00),
    .ring_in_valid     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // one chain: drive a pseudo-random pattern, flush, then compare at scan_out
  int errors [CHAINS];
  int compared [CHAINS];
  logic [CHAINS-1:0] chain_done;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic shift_clock;
    logic sent [$];
    logic [31:0] pattern;

    assign shift_clock = clocks[chain_clock[c]];

    initial begin
      int cycles;
      logic expected;
      errors[c] = 0;
      compared[c] = 0;
      chain_done[c] = 1'b0;
      scan_in[c] = 1'b0;
      pattern = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      #2.0;
      cycles = longest + chain_length[c] + 64;

      // Change scan_in on the falling edge and look at scan_out just before it.
      for (int n = 0; n < cycles; n++) begin
        @(negedge shift_clock);
        if (chain_length[c] > 0 && sent.size() >= chain_length[c]) begin
          expected = sent.pop_front() ^ chain_invert[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4) begin
              $display("scan: chain %0d shift %0d: scan_out %b, expected %b at %0t", c, n, scan_out[c], expected,
                       $time);
            end
            errors[c]++;
          end
        end
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        scan_in[c] = pattern[0];
        sent.push_back(pattern[0]);
      end
      chain_done[c] = 1'b1;
    end
  end

  // Report each chain and the tally.
  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    #3.0;
    $display("scan: shifting %0d chains at %0.1f ns, longest %0d flops", CHAINS, PERIOD_NS, longest);
    wait (&chain_done);
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] == 0 || compared[c] == 0 || errors[c] != 0) begin
        $display("scan: chain %0d FAIL, %0d flops, %0d of %0d bits wrong", c, chain_length[c], errors[c],
                 compared[c]);
        failed++;
      end else begin
        $display("scan: chain %0d pass, %0d flops, %0d bits compared", c, chain_length[c], compared[c]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 10000 * 1ns);
    $display("scan: watchdog expired");
    $display("0 passed, %0d failed", CHAINS);
    $finish;
  end

endmodule
