// Filter engine unit testbench

`timescale 1ns / 1ps

module ekf_engine_tb #(
  parameter int FMA_COUNT = 2
);

  localparam int CASE_WORDS = 96;
  localparam int MAX_CASES = 512;
  localparam int CORRELATION_CYCLES = 522;

  // Case word offsets of the case generator
  localparam int W_OVERRIDE = 0;
  localparam int W_RECORD = 1;
  localparam int W_CHAIN = 17;
  localparam int W_TIME = 18;
  localparam int W_EPOCH = 19;
  localparam int W_DROPPED = 20;
  localparam int W_ACC = 21;
  localparam int W_CONFIG = 29;
  localparam int W_ABORT = 48;
  localparam int W_READBACK = 49;
  localparam int W_READBACK_CHAIN = 50;
  localparam int W_READBACK_CYCLE = 51;
  localparam int W_READBACK_VALID = 52;
  localparam int W_DELAY_INT = 53;
  localparam int W_DELAY_FRAC = 54;
  localparam int W_WROTE = 55;
  localparam int W_VALID_AFTER = 56;
  localparam int W_CORRECTION = 57;
  localparam int W_RESULT = 62;
  localparam int W_READBACK_DATA = 78;
  localparam int W_STATE_AFTER = 94;
  localparam int W_PATH = 95;
  localparam int PATHS = 13;
  localparam string PATH_NAMES [PATHS] = '{"updates", "rejection", "second rejection", "acquired check passed",
                                          "acquired check rejected", "delay step, exempt", "gate off", "restart",
                                          "acquisition", "below the floor", "below the floor on a restart",
                                          "exempt rejection", "abort"};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic abort = 1'b0;
  logic [607:0] cfg;
  logic visit_ready = 1'b0;
  logic [5:0] visit_chain;
  logic [31:0] visit_time;
  logic [31:0] visit_epoch;
  logic [15:0] visit_dropped;
  logic visit_take;
  logic corr_start;
  logic [7:0] corr_delay_int;
  logic [15:0] corr_delay_frac;
  logic corr_done = 1'b0;
  logic [383:0] corr_acc;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [15:0] out_gain_i;
  logic [15:0] out_gain_q;
  logic [15:0] out_delay;
  logic [5:0] out_chain;
  logic [31:0] out_time;
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [511:0] ram_wdata;
  logic [511:0] ram_rdata;
  logic rb_req = 1'b0;
  logic [5:0] rb_chain = '0;
  logic rb_ack;
  logic rb_valid;
  logic [511:0] rb_data;
  logic [63:0] chain_valid;
  logic [31:0] visits;
  logic [31:0] rejected;
  logic [15:0] dropped;
  logic engine_idle;

  always #0.588 clk = !clk;

  ekf_engine #(
    .FMA_COUNT(FMA_COUNT)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .abort          (abort),
    .cfg            (cfg),
    .visit_ready    (visit_ready),
    .visit_chain    (visit_chain),
    .visit_time     (visit_time),
    .visit_epoch    (visit_epoch),
    .visit_dropped  (visit_dropped),
    .visit_take     (visit_take),
    .corr_start     (corr_start),
    .corr_delay_int (corr_delay_int),
    .corr_delay_frac(corr_delay_frac),
    .corr_done      (corr_done),
    .corr_acc       (corr_acc),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_gain_i     (out_gain_i),
    .out_gain_q     (out_gain_q),
    .out_delay      (out_delay),
    .out_chain      (out_chain),
    .out_time       (out_time),
    .ram_ce         (ram_ce),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_rdata      (ram_rdata),
    .rb_req         (rb_req),
    .rb_chain       (rb_chain),
    .rb_ack         (rb_ack),
    .rb_valid       (rb_valid),
    .rb_data        (rb_data),
    .chain_valid    (chain_valid),
    .visits         (visits),
    .rejected       (rejected),
    .dropped        (dropped),
    .engine_idle    (engine_idle)
  );

  // State memory with a one-cycle read
  logic [511:0] memory [64];

  always_ff @(posedge clk) begin
    if (ram_ce && ram_we) begin
      memory[ram_addr] <= ram_wdata;
    end else if (ram_ce) begin
      ram_rdata <= memory[ram_addr];
    end
  end

  logic [63:0] cases [MAX_CASES * CASE_WORDS + 1];
  int case_count;
  int passed;
  int failed;
  int corrupt;
  int cycle;
  int busy_max;
  int busy_sum;
  int busy_count;
  int visits_expected;
  int done_cycle;
  int finish_max;
  int corrupt_state;
  int corrupt_rejected;
  int busy_limit;
  int rejected_expected;
  int path_count [PATHS];
  int path_max [PATHS];
  int idle_cycle;
  logic idle_before;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cycle in which the engine is idle again
  always @(posedge clk) begin
    idle_before <= engine_idle;
    if (engine_idle && !idle_before) begin
      idle_cycle <= cycle;
    end
  end

  function automatic logic [63:0] word(int index, int offset);
    return cases[1 + index * CASE_WORDS + offset];
  endfunction

  function automatic logic [511:0] record_of(int index, int offset);
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[k*32 +: 32] = word(index, offset + k)[31:0];
    end
    return value;
  endfunction

  // Observed correction of the current visit
  int corrections;
  logic [15:0] seen_gain_i;
  logic [15:0] seen_gain_q;
  logic [15:0] seen_delay;
  logic [5:0] seen_chain;
  logic [31:0] seen_time;
  int out_cycle;

  always @(posedge clk) begin
    if (out_valid) begin
      corrections <= corrections + 1;
      seen_gain_i <= out_gain_i;
      seen_gain_q <= out_gain_q;
      seen_delay <= out_delay;
      seen_chain <= out_chain;
      seen_time <= out_time;
      out_cycle <= cycle;
    end
  end

  task automatic check(input string what, input logic [511:0] got, input logic [511:0] want, inout int errors);
    if (got !== want) begin
      errors++;
      $display("  %s: got %h", what, got);
      $display("  %s: want %h", what, want);
    end
  endtask

  task automatic run_case(input int index);
    int errors;
    int take_cycle;
    int start_cycle;
    int abort_at;
    int readback_at;
    int chain;
    int path;
    int busy;
    logic [2:0] state_want;
    logic [511:0] memory_before;
    logic readback_done;

    errors = 0;
    chain = int'(word(index, W_CHAIN));
    path = int'(word(index, W_PATH));
    abort_at = int'(word(index, W_ABORT));
    readback_at = word(index, W_READBACK) != 0 ? int'(word(index, W_READBACK_CYCLE)) : -1;
    if (word(index, W_OVERRIDE) != 0) begin
      memory[chain] = record_of(index, W_RECORD);
    end
    memory_before = memory[chain];
    for (int k = 0; k < 19; k++) begin
      cfg[k*32 +: 32] = word(index, W_CONFIG + k)[31:0];
    end
    corrections = 0;
    corr_acc = {8{48'hA5A5_5A5A_A5A5}};
    out_ready = (index % 3) != 1;

    // Offer the visit
    @(posedge clk);
    visit_chain <= chain[5:0];
    visit_time <= word(index, W_TIME)[31:0];
    visit_epoch <= word(index, W_EPOCH)[31:0];
    visit_dropped <= word(index, W_DROPPED)[15:0];
    visit_ready <= 1'b1;
    do @(posedge clk); while (!visit_take);
    visit_ready <= 1'b0;
    take_cycle = cycle;
    readback_done = readback_at < 0;

    fork
      begin : correlator
        do @(posedge clk); while (!corr_start && !abort);
        start_cycle = cycle;
        if (abort) begin
          // no correlation after an abort
        end else if (corr_delay_int !== word(index, W_DELAY_INT)[7:0] || corr_delay_frac !== word(index, W_DELAY_FRAC)[15:0]) begin
          errors++;
          $display("  delay: got %0d %h, want %0d %h", $signed(corr_delay_int), corr_delay_frac,
                   $signed(word(index, W_DELAY_INT)[7:0]), word(index, W_DELAY_FRAC)[15:0]);
        end
        if (!abort) begin
          repeat (CORRELATION_CYCLES - 1) @(posedge clk);
          for (int k = 0; k < 8; k++) begin
            corr_acc[k*48 +: 48] <= word(index, W_ACC + k)[47:0];
          end
          corr_done <= !abort;
          done_cycle = cycle + 1;
          @(posedge clk);
          corr_done <= 1'b0;
        end
      end
      begin : aborter
        if (abort_at > 0) begin
          repeat (abort_at - 1) @(posedge clk);
          abort <= 1'b1;
          repeat (4) @(posedge clk);
          abort <= 1'b0;
        end
      end
      begin : readback
        if (readback_at >= 0) begin
          repeat (readback_at) @(posedge clk);
          rb_chain <= word(index, W_READBACK_CHAIN)[5:0];
          rb_req <= !rb_req;
          do @(posedge clk); while (rb_ack != rb_req);
          @(posedge clk);
          check("readback", rb_data, record_of(index, W_READBACK_DATA), errors);
          if (rb_valid !== word(index, W_READBACK_VALID)[0]) begin
            errors++;
            $display("  readback valid %b", rb_valid);
          end
          readback_done = 1'b1;
        end
      end
      begin : backpressure
        if (!out_ready) begin
          repeat (650) @(posedge clk);
          out_ready <= 1'b1;
        end
      end
    join

    // Wait for the end of the visit
    if (abort_at > 0) begin
      wait (!abort);
      repeat (2) @(posedge clk);
    end else begin
      wait (!corr_done);
      do @(posedge clk); while (!engine_idle || (cycle - take_cycle) < 600);
      repeat (4) @(posedge clk);
    end
    if (!readback_done) begin
      rb_chain <= word(index, W_READBACK_CHAIN)[5:0];
    end

    // Compare with the model
    if (word(index, W_CORRECTION) != 0) begin
      if (corrections != 1) begin
        errors++;
        $display("  %0d corrections, want 1", corrections);
      end else begin
        check("gain_i", 512'(seen_gain_i), 512'(word(index, W_CORRECTION + 1)[15:0] ^ 16'(index == corrupt)), errors);
        check("gain_q", 512'(seen_gain_q), 512'(word(index, W_CORRECTION + 2)[15:0]), errors);
        check("delay", 512'(seen_delay), 512'(word(index, W_CORRECTION + 3)[15:0]), errors);
        check("time", 512'(seen_time), 512'(word(index, W_CORRECTION + 4)[31:0]), errors);
        check("chain", 512'(seen_chain), 512'(chain), errors);
        if (index % 3 != 1) begin
          busy_max = (out_cycle - take_cycle > busy_max) ? out_cycle - take_cycle : busy_max;
          busy_sum += out_cycle - take_cycle;
          busy_count++;
          finish_max = (out_cycle - done_cycle > finish_max) ? out_cycle - done_cycle : finish_max;
        end
        visits_expected++;
      end
    end else if (corrections != 0) begin
      errors++;
      $display("  correction sent, want none");
    end
    if (word(index, W_WROTE) != 0) begin
      check("record", memory[chain], record_of(index, W_RESULT), errors);
    end else begin
      check("record kept", memory[chain], memory_before, errors);
    end
    if (abort_at > 0) begin
      check("valid bits", 512'(chain_valid), 512'(0), errors);
      check("chain states", 512'(dut.valid_bits.state), 512'(0), errors);
    end else if (chain_valid[chain] !== word(index, W_VALID_AFTER)[0]) begin
      errors++;
      $display("  valid bit %b", chain_valid[chain]);
    end

    // Chain state and rejection count
    state_want = word(index, W_STATE_AFTER)[2:0];
    if (index == corrupt_state) begin
      state_want = state_want ^ 3'd1;
    end
    if (abort_at == 0) begin
      check("chain state", 512'(dut.valid_bits.state[chain*3 +: 3]), 512'(state_want), errors);
    end
    rejected_expected += int'(word(index, W_STATE_AFTER)[4]) + int'(index == corrupt_rejected);
    check("rejected count", 512'(rejected), 512'(rejected_expected), errors);

    // Busy cycles of the path, without backpressure on a correction
    if (abort_at == 0 && (index % 3 != 1 || word(index, W_CORRECTION) == 0)) begin
      busy = idle_cycle - take_cycle;
      path_count[path]++;
      path_max[path] = busy > path_max[path] ? busy : path_max[path];
      if (busy > busy_limit) begin
        errors++;
        $display("  busy %0d cycles on the path %s, limit %0d", busy, PATH_NAMES[path], busy_limit);
      end
    end
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
      $display("case %0d (chain %0d) FAILED", index, chain);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/ekf/visits.hex";
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("corrupt_state=%d", corrupt_state)) begin
      corrupt_state = -1;
    end
    if (!$value$plusargs("corrupt_rejected=%d", corrupt_rejected)) begin
      corrupt_rejected = -1;
    end
    if (!$value$plusargs("busy_limit=%d", busy_limit)) begin
      busy_limit = 875;
    end
    rejected_expected = 0;
    for (int p = 0; p < PATHS; p++) begin
      path_count[p] = 0;
      path_max[p] = 0;
    end
    $readmemh(path, cases);
    case_count = int'(cases[0]);
    for (int c = 0; c < 64; c++) begin
      memory[c] = {16{$urandom()}};
    end
    $display("FMA_COUNT %0d, %0d visits from %s", FMA_COUNT, case_count, path);
    cycle = 0;
    passed = 0;
    failed = 0;
    busy_max = 0;
    busy_sum = 0;
    busy_count = 0;
    visits_expected = 0;
    finish_max = 0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    for (int index = 0; index < case_count; index++) begin
      run_case(index);
      if (index % 20 == 19) begin
        $display("%0d visits run, %0d failed", index + 1, failed);
      end
    end
    if (visits !== 32'(visits_expected)) begin
      $display("visits counter %0d, want %0d", visits, visits_expected);
      failed++;
    end
    $display("busy cycles from visit_take to out_valid: mean %0d, max %0d", busy_sum / (busy_count > 0 ? busy_count : 1), busy_max);
    $display("cycles from corr_done to out_valid: max %0d", finish_max);
    for (int p = 0; p < PATHS - 1; p++) begin
      $display("path %-30s %3d visits, largest %0d cycles from visit_take to idle", PATH_NAMES[p], path_count[p], path_max[p]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end


  initial begin
    #5ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
