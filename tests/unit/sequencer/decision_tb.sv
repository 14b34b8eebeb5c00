// Sequencer chain state unit bench

`timescale 1ps/1ps

module decision_tb;

  // Chain state codes of the filter chapter, kept apart from the package under test; codes 0 and 3
  // are the invalid chains
  localparam logic [2:0] INVALID = 3'd0;
  localparam logic [2:0] CONFIRMED = 3'd1;
  localparam logic [2:0] SUSPECT = 3'd2;
  localparam logic [2:0] RETRY = 3'd3;
  localparam logic [2:0] ACQUIRED = 3'd4;
  localparam logic [2:0] CHECKED = 3'd5;
  localparam logic [2:0] YOUNG = 3'd6;
  localparam logic [2:0] YOUNG_ONCE = 3'd7;
  localparam int STATES = 8;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          visit_ready = 1'b0;
  logic [5:0]    visit_chain = '0;
  logic          visit_take;
  logic [63:0]   chain_valid = '0;
  logic [191:0]  chain_state = '0;
  logic          valid_write;
  logic [2:0]    state_value;
  logic          config_load;
  logic [1023:0] registers = '0;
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
  logic          restart = 1'b0;
  logic          low = 1'b0;
  logic          raised = 1'b0;
  logic          outside = 1'b0;
  logic          mismatch = 1'b0;
  logic          unsettled = 1'b0;
  logic          close = 1'b0;
  logic          still = 1'b0;
  logic          gate_off = 1'b0;
  logic          acquire = 1'b1;
  logic          ram_read;
  logic          ram_write;
  logic [5:0]    chain;
  logic [31:0]   time_word;
  logic [31:0]   epoch_word;
  logic          out_valid;
  logic          out_ready = 1'b1;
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
  int            visit_count = 0;
  int            want_rejected = 0;
  int            want_words = 0;
  int            transitions [STATES][STATES];

  // Outputs seen in the last cycle of each visit and in the cycle after it
  int            valid_writes = 0;
  int            ram_writes = 0;
  int            words = 0;
  logic          seen_valid_value;
  logic [2:0]    seen_state_value;
  logic          seen_ram_write;
  logic [5:0]    seen_chain;
  logic          seen_idle_after;
  logic          after_finish = 1'b0;

  ekf_sequencer #(.TO_FIXED_LATENCY(2)) dut (
    .clk            (clk),
    .rst            (rst),
    .abort          (1'b0),
    .visit_ready    (visit_ready),
    .visit_chain    (visit_chain),
    .visit_time     (32'd0),
    .visit_epoch    (32'd0),
    .visit_dropped  (16'd0),
    .visit_take     (visit_take),
    .chain_valid    (chain_valid),
    .chain_state    (chain_state),
    .valid_write    (valid_write),
    .state_value    (state_value),
    .config_load    (config_load),
    .init_delay     (32'd0),
    .registers      (registers),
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
    .restart        (restart),
    .low            (low),
    .raised         (raised),
    .outside        (outside),
    .mismatch       (mismatch),
    .unsettled      (unsettled),
    .close          (close),
    .still          (still),
    .gate_off       (gate_off),
    .acquire        (acquire),
    .result_valid   (1'b0),
    .result_dest    (2'd0),
    .result_data    (32'd0),
    .ram_read       (ram_read),
    .ram_write      (ram_write),
    .chain          (chain),
    .time_word      (time_word),
    .epoch_word     (epoch_word),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_gain_i     (out_gain_i),
    .out_gain_q     (out_gain_q),
    .out_delay      (out_delay),
    .out_time       (out_time),
    .visits         (visits),
    .rejected       (rejected),
    .dropped        (dropped),
    .engine_idle    (engine_idle)
  );

  typedef struct packed {
    logic [2:0] was;
    logic       restart;
    logic       low;
    logic       bad;
    logic       gate_off;
    logic       acquire;
    logic       mismatch;
    logic       outside;
    logic       raised;
    logic       unsettled;
    logic       close;
    logic       still;
  } inputs_t;

  typedef struct packed {
    logic       reject;
    logic       keep;
    logic       valid;
    logic [2:0] state;
  } outcome_t;

  function automatic logic valid_of(logic [2:0] code);
    return !(code inside {INVALID, RETRY});
  endfunction

  // Outcome of a visit, from the chain state tables of the filter chapter
  function automatic outcome_t expected(inputs_t in, logic was_valid);
    outcome_t out;
    logic tested;
    logic settled;
    tested = !in.restart && !in.low && !in.gate_off;
    settled = !in.unsettled && !in.raised && !in.mismatch;
    if (in.was inside {ACQUIRED, CHECKED}) begin
      out.reject = tested && in.mismatch;
    end else if (in.was inside {YOUNG, YOUNG_ONCE}) begin
      out.reject = 1'b0;
    end else begin
      out.reject = tested && (in.raised ? in.mismatch : in.outside);
    end
    out.keep = !out.reject && !in.bad && !(in.restart && in.low);
    if (out.reject) begin
      out.state = in.was inside {CONFIRMED, CHECKED} ? SUSPECT : in.was == ACQUIRED ? RETRY : INVALID;
    end else if (!out.keep) begin
      out.state = INVALID;
    end else if (in.restart) begin
      out.state = in.acquire && in.was != RETRY ? ACQUIRED : YOUNG;
    end else if (in.low) begin
      out.state = in.was;
    end else if (in.was == ACQUIRED) begin
      out.state = in.close && in.still ? CONFIRMED : CHECKED;
    end else if (in.was == CHECKED) begin
      out.state = settled ? CONFIRMED : CHECKED;
    end else if (in.was == YOUNG) begin
      out.state = settled ? YOUNG_ONCE : YOUNG;
    end else if (in.was == YOUNG_ONCE) begin
      out.state = settled ? CONFIRMED : YOUNG;
    end else begin
      out.state = CONFIRMED;
    end
    out.valid = valid_of(out.state);
    return out;
  endfunction

  function automatic string state_name(logic [2:0] code);
    case (code)
      INVALID: return "invalid";
      CONFIRMED: return "confirmed";
      SUSPECT: return "suspect";
      RETRY: return "retry";
      ACQUIRED: return "acquired";
      CHECKED: return "checked";
      YOUNG: return "young";
      default: return "young once";
    endcase
  endfunction

  function automatic string describe(inputs_t in, logic was_valid);
    return {$sformatf("%s chain, valid %0d, restart %0d low %0d bad %0d gate_off %0d acquire %0d",
                      state_name(in.was), was_valid, in.restart, in.low, in.bad, in.gate_off, in.acquire),
            $sformatf(" mismatch %0d outside %0d raised %0d unsettled %0d close %0d still %0d", in.mismatch,
                      in.outside, in.raised, in.unsettled, in.close, in.still)};
  endfunction

  initial begin
    if (!$value$plusargs("half_ps=%d", half_ps)) half_ps = 588;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forever #(half_ps) clk = !clk;
  end

  // Record what the sequencer decides, and update the chain state register as the engine does
  always @(negedge clk) begin
    if (!rst) begin
      if (after_finish) begin
        seen_idle_after = engine_idle;
        after_finish = 1'b0;
      end
      if (valid_write) begin
        valid_writes++;
        seen_valid_value = valid_of(state_value);
        seen_state_value = state_value;
        seen_ram_write = ram_write;
        seen_chain = chain;
        after_finish = 1'b1;
      end
      if (ram_write) ram_writes++;
      if (out_valid) words++;
    end
  end

  always @(posedge clk) begin
    if (!rst && valid_write) begin
      chain_valid[chain] <= valid_of(state_value);
      chain_state[chain*3 +: 3] <= state_value;
    end
  end

  // Stall the correction FIFO now and then
  always @(posedge clk) begin
    out_ready <= ($urandom % 4) != 0;
  end

  // Registers of a finite record, or with one checked word infinite or NaN
  task automatic load_registers(logic bad);
    int checked [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 26, 27};
    int word;
    for (int r = 0; r < 32; r++) begin
      registers[r*32 +: 32] = $urandom;
      if (registers[r*32 + 23 +: 8] == 8'hFF) registers[r*32 + 23] = 1'b0;
    end
    registers[(14 + $urandom % 12)*32 + 23 +: 8] = 8'hFF;
    if (bad) begin
      word = checked[$urandom % 16];
      registers[word*32 + 23 +: 8] = 8'hFF;
    end
  endtask

  // Change inputs just after an edge, away from the sequencer's sampling
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Run one visit of the chain with the given flags and check the sequencer's decision
  task automatic visit(logic [5:0] index, inputs_t in);
    outcome_t want;
    int before_valid;
    int before_ram;
    int before_words;
    logic [31:0] before_visits;
    logic [31:0] before_rejected;
    logic was_valid;
    was_valid = chain_valid[index];
    want = expected(in, was_valid);
    before_visits = visits;
    before_rejected = rejected;
    before_valid = valid_writes;
    before_ram = ram_writes;
    before_words = words;
    visit_chain = index;
    visit_ready = 1'b1;
    do tick(); while (visit_take !== 1'b1);
    visit_ready = 1'b0;

    // Take the configuration bits with the copy that the visit loads
    gate_off = in.gate_off;
    acquire = in.acquire;

    // Clear the flags at the program start, as the issue stage does, and raise them during the run
    do tick(); while (program_start !== 1'b1);
    restart = 1'b0;
    low = 1'b0;
    raised = 1'b0;
    outside = 1'b0;
    mismatch = 1'b0;
    unsettled = 1'b0;
    close = 1'b0;
    still = 1'b0;
    repeat (1 + $urandom % 4) tick();
    restart = in.restart;
    repeat (1 + $urandom % 6) tick();
    corr_done = 1'b1;
    low = in.low;
    load_registers(in.bad);
    tick();
    corr_done = 1'b0;
    repeat ($urandom % 6) tick();
    raised = in.raised;
    still = in.still;
    mismatch = in.mismatch;
    close = in.close;
    repeat ($urandom % 3) tick();
    outside = in.outside;
    unsettled = in.unsettled;
    repeat ($urandom % 3) tick();
    end_pulse = 1'b1;
    tick();
    end_pulse = 1'b0;
    do tick(); while (engine_idle !== 1'b1);
    repeat (4) tick();

    // Compare the last cycle of the visit, the next state of the sequencer and the counters
    if (want.reject) want_rejected++;
    if (want.keep) want_words++;
    if (valid_writes - before_valid != 1) begin
      errors++;
      $display("FAIL visit %0d, %s: %0d valid writes", visit_count, describe(in, was_valid), valid_writes - before_valid);
    end else begin
      if (seen_chain !== index) begin
        errors++;
        $display("FAIL visit %0d, %s: valid write of chain %0d, expected %0d", visit_count, describe(in, was_valid),
                 seen_chain, index);
      end
      if (seen_valid_value !== want.valid) begin
        errors++;
        $display("FAIL visit %0d, %s: valid_value %0d, expected %0d", visit_count, describe(in, was_valid),
                 seen_valid_value, want.valid);
      end
      if (seen_state_value !== want.state) begin
        errors++;
        $display("FAIL visit %0d, %s: state_value %0d, expected %0d", visit_count, describe(in, was_valid),
                 seen_state_value, want.state);
      end
      if (seen_ram_write !== want.keep) begin
        errors++;
        $display("FAIL visit %0d, %s: ram_write %0d in the last cycle, expected %0d", visit_count, describe(in, was_valid),
                 seen_ram_write, want.keep);
      end
      if (seen_idle_after !== !want.keep) begin
        errors++;
        $display("FAIL visit %0d, %s: %s after the last cycle, expected %s", visit_count, describe(in, was_valid),
                 seen_idle_after ? "IDLE" : "OUTPUT", want.keep ? "OUTPUT" : "IDLE");
      end
    end
    if (ram_writes - before_ram != int'(want.keep)) begin
      errors++;
      $display("FAIL visit %0d, %s: %0d write-backs, expected %0d", visit_count, describe(in, was_valid),
               ram_writes - before_ram, want.keep);
    end
    if (words - before_words != int'(want.keep) || visits - before_visits != 32'(want.keep)) begin
      errors++;
      $display("FAIL visit %0d, %s: %0d corrections and visits up by %0d, expected %0d", visit_count,
               describe(in, was_valid), words - before_words, visits - before_visits, want.keep);
    end
    if (rejected - before_rejected != 32'(want.reject)) begin
      errors++;
      $display("FAIL visit %0d, %s: rejected up by %0d, expected %0d", visit_count, describe(in, was_valid),
               rejected - before_rejected, want.reject);
    end
    transitions[in.was][seen_state_value]++;
    visit_count++;
  endtask

  initial begin
    inputs_t in;
    int chain_index;
    for (int from = 0; from < STATES; from++) begin
      for (int to = 0; to < STATES; to++) begin
        transitions[from][to] = 0;
      end
    end
    repeat (4) tick();
    rst = 1'b0;
    repeat (4) tick();

    // Every state with every combination of the flags, on a chain set to that state; an invalid chain
    // always restarts
    $display("decision: %0d combinations of state and flags", STATES << ($bits(inputs_t) - 3));
    for (int code = 0; code < (STATES << ($bits(inputs_t) - 3)); code++) begin
      in = inputs_t'(14'(code));
      chain_index = $urandom % 64;
      for (int other = 0; other < 64; other++) begin
        chain_state[other*3 +: 3] = 3'($urandom);
        chain_valid[other] = valid_of(chain_state[other*3 +: 3]);
      end
      chain_state[chain_index*3 +: 3] = in.was;
      chain_valid[chain_index] = valid_of(in.was);
      if (!valid_of(in.was)) in.restart = 1'b1;
      visit(6'(chain_index), in);
      if (code % 2048 == 2047) begin
        $display("decision: %0d visits, %0d rejected, %0d errors", visit_count, want_rejected, errors);
      end
    end

    // Chains that carry their state from visit to visit, restarting whenever the valid bit is clear
    $display("decision: visit sequences on four chains");
    chain_valid = '0;
    chain_state = '0;
    for (int step = 0; step < 4096; step++) begin
      chain_index = $urandom % 4;
      in = inputs_t'(14'($urandom));
      in.was = chain_state[chain_index*3 +: 3];
      in.restart = !chain_valid[chain_index] || ($urandom % 8 == 0);
      in.low = $urandom % 6 == 0;
      in.bad = $urandom % 16 == 0;
      in.gate_off = $urandom % 8 == 0;
      in.acquire = $urandom % 3 != 0;
      // settled visits often enough that young chains reach both counts
      if ($urandom % 2 == 0) begin
        in.unsettled = 1'b0;
        in.raised = 1'b0;
        in.mismatch = 1'b0;
      end
      visit(6'(chain_index), in);
      if (step % 1024 == 1023) begin
        $display("decision: %0d visits, %0d rejected, %0d errors", visit_count, want_rejected, errors);
      end
    end

    for (int from = 0; from < STATES; from++) begin
      $display({"transitions from %s: invalid %0d, confirmed %0d, suspect %0d, retry %0d, acquired %0d, ",
                "checked %0d, young %0d, young once %0d"},
               state_name(3'(from)), transitions[from][0], transitions[from][1], transitions[from][2],
               transitions[from][3], transitions[from][4], transitions[from][5], transitions[from][6],
               transitions[from][7]);
    end
    if (visits != 32'(want_words) || rejected != 32'(want_rejected)) begin
      errors++;
      $display("FAIL visits %0d and rejected %0d at the end, expected %0d and %0d", visits, rejected, want_words,
               want_rejected);
    end
    $display("decision: %0d visits, %0d corrections, %0d rejected, %0d errors", visit_count, visits, rejected,
             errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(half_ps) * 2 * 3200000);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
