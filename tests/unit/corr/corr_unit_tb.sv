// Correlator unit testbench

`timescale 1ps / 1ps

module corr_unit_tb;

  localparam int CORE_HALF_PS = 588;
  localparam int SAMPLE_HALF_PS = 1017;
  localparam int CASE_WORDS = 1036;
  localparam int MAX_CASES = 32;
  localparam longint START_TO_DONE = 522;
  localparam longint START_TO_RELEASE = 517;

  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;

  always #(CORE_HALF_PS) clk_core = ~clk_core;
  always #(SAMPLE_HALF_PS) clk_sample = ~clk_sample;

  // sample side
  logic [1:0]  commit_gray = 2'd0;
  logic [11:0] desc_chain = '0;
  logic [63:0] desc_time = '0;
  logic [63:0] desc_epoch = '0;
  logic [31:0] desc_dropped = '0;
  logic        wr_en = 1'b0;
  logic        wr_slot = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [63:0] wr_fb = '0;
  logic [63:0] wr_ref = '0;

  // filter side
  logic              rst = 1'b1;
  logic              abort = 1'b0;
  logic              visit_take = 1'b0;
  logic              corr_start = 1'b0;
  logic signed [7:0] corr_delay_int = '0;
  logic [15:0]       corr_delay_frac = '0;

  logic [1:0]   release_gray;
  logic         visit_ready;
  logic         visit_slot;
  logic [5:0]   visit_chain;
  logic [31:0]  visit_time;
  logic [31:0]  visit_epoch;
  logic [15:0]  visit_dropped;
  logic         rd_fb_en;
  logic         rd_fb_slot;
  logic [7:0]   rd_fb_addr;
  logic [63:0]  rd_fb_data;
  logic         rd_ref_en;
  logic         rd_ref_slot;
  logic [7:0]   rd_ref_addr;
  logic [63:0]  rd_ref_data;
  logic         stream_valid;
  logic         stream_first;
  logic         stream_last;
  logic [31:0]  stream_fb;
  logic [31:0]  stream_ref;
  logic         corr_done;
  logic [383:0] corr_acc;

  cap_ram u_ram (
    .wr_clk      (clk_sample),
    .wr_en       (wr_en),
    .wr_slot     (wr_slot),
    .wr_addr     (wr_addr),
    .wr_fb       (wr_fb),
    .wr_ref      (wr_ref),
    .rd_clk      (clk_core),
    .test_en     (1'b0),
    .rd_fb_en    (rd_fb_en),
    .rd_fb_slot  (rd_fb_slot),
    .rd_fb_addr  (rd_fb_addr),
    .rd_fb_data  (rd_fb_data),
    .rd_ref_en   (rd_ref_en),
    .rd_ref_slot (rd_ref_slot),
    .rd_ref_addr (rd_ref_addr),
    .rd_ref_data (rd_ref_data)
  );

  cap_read u_read (
    .clk            (clk_core),
    .rst            (rst),
    .abort          (abort),
    .clear          (rst | abort),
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

  corr_engine u_engine (
    .clk             (clk_core),
    .rst             (rst),
    .abort           (abort),
    .test_en         (1'b0),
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

  // case memory
  logic [47:0] cases [1 + MAX_CASES * CASE_WORDS];
  int          case_count;
  int          passed = 0;
  int          failed = 0;
  bit          case_ok;

  function automatic int base_of(int index);
    return 1 + index * CASE_WORDS;
  endfunction

  function automatic logic [1:0] to_gray(logic [1:0] count);
    return count ^ {1'b0, count[1]};
  endfunction

  function automatic logic [1:0] from_gray(logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  // The testbench drives and samples on falling edges, because Verilator
  // lets a process resumed on a rising edge race the design's flops.

  // core cycle counter
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // check the stream framing
  int beat_count = 0;
  int first_beat = -1;
  int last_beat = -1;

  always @(negedge clk_core) begin
    if (stream_valid) begin
      if (stream_first) begin
        first_beat <= beat_count;
      end
      if (stream_last) begin
        last_beat <= beat_count;
      end
      beat_count <= beat_count + 1;
    end
  end

  // reads only while a stream runs
  logic reading_allowed = 1'b0;
  int   stray_reads = 0;

  always @(negedge clk_core) begin
    if ((rd_fb_en || rd_ref_en) && (!reading_allowed || abort || rst)) begin
      stray_reads <= stray_reads + 1;
    end
  end

  // write one case into a slot and commit it
  logic [1:0] commit_count = 2'd0;

  task automatic commit_case(int index);
    int base;
    logic slot;
    logic [1:0] released;
    base = base_of(index);
    slot = commit_count[0];

    // wait for a free slot
    forever begin
      released = from_gray(release_gray);
      if (2'(commit_count - released) < 2'd2) begin
        break;
      end
      @(negedge clk_sample);
    end

    for (int w = 0; w < 256; w++) begin
      @(negedge clk_sample);
      wr_en <= 1'b1;
      wr_slot <= slot;
      wr_addr <= 8'(w);
      wr_fb <= {cases[base + 4 + 2 * w + 1][31:0], cases[base + 4 + 2 * w][31:0]};
      wr_ref <= {cases[base + 516 + 2 * w + 1][31:0], cases[base + 516 + 2 * w][31:0]};
    end
    @(negedge clk_sample);
    wr_en <= 1'b0;
    if (slot) begin
      desc_chain[11:6] <= cases[base + 1][21:16];
      desc_dropped[31:16] <= cases[base + 1][15:0];
      desc_time[63:32] <= cases[base + 2][31:0];
      desc_epoch[63:32] <= cases[base + 3][31:0];
    end else begin
      desc_chain[5:0] <= cases[base + 1][21:16];
      desc_dropped[15:0] <= cases[base + 1][15:0];
      desc_time[31:0] <= cases[base + 2][31:0];
      desc_epoch[31:0] <= cases[base + 3][31:0];
    end
    @(negedge clk_sample);
    commit_count = commit_count + 2'd1;
    commit_gray <= to_gray(commit_count);
  endtask

  // take one visit, correlate it and compare
  task automatic run_case(int index, logic expected_slot, int gap);
    int base;
    longint start_cycle;
    longint release_cycle;
    logic [1:0] release_before;
    logic [383:0] expected;
    int wait_cycles;
    base = base_of(index);
    case_ok = 1'b1;
    for (int k = 0; k < 8; k++) begin
      expected[48 * k +: 48] = cases[base + 1028 + k];
    end

    wait_cycles = 0;
    @(negedge clk_core);
    while (!visit_ready) begin
      wait_cycles++;
      if (wait_cycles > 5000) begin
        $display("case %0d: visit_ready never rose", index);
        case_ok = 1'b0;
        return;
      end
      @(negedge clk_core);
    end

    // descriptor
    if (visit_slot !== expected_slot || visit_chain !== cases[base + 1][21:16]
        || visit_dropped !== cases[base + 1][15:0] || visit_time !== cases[base + 2][31:0]
        || visit_epoch !== cases[base + 3][31:0]) begin
      $display("case %0d: descriptor mismatch, slot %0d chain %0d", index, visit_slot, visit_chain);
      case_ok = 1'b0;
    end
    visit_take <= 1'b1;
    @(negedge clk_core);
    visit_take <= 1'b0;
    @(negedge clk_core);
    if (visit_ready) begin
      $display("case %0d: visit_ready still high after visit_take", index);
      case_ok = 1'b0;
    end
    repeat (gap) @(negedge clk_core);

    // start the correlation
    release_before = release_gray;
    reading_allowed = 1'b1;
    beat_count = 0;
    corr_start <= 1'b1;
    corr_delay_int <= 8'(cases[base][23:16]);
    corr_delay_frac <= cases[base][15:0];
    start_cycle = cycle;
    @(negedge clk_core);
    corr_start <= 1'b0;
    corr_delay_int <= 8'hxx;
    corr_delay_frac <= 16'hxxxx;
    release_cycle = -1;
    while (!corr_done) begin
      if (release_gray != release_before && release_cycle < 0) begin
        release_cycle = cycle;
      end
      if (cycle - start_cycle > 2000) begin
        $display("case %0d: corr_done never came", index);
        case_ok = 1'b0;
        reading_allowed = 1'b0;
        return;
      end
      @(negedge clk_core);
    end
    reading_allowed = 1'b0;

    if (cycle - start_cycle != START_TO_DONE) begin
      $display("case %0d: corr_done after %0d cycles", index, cycle - start_cycle);
      case_ok = 1'b0;
    end
    if (release_cycle - start_cycle != START_TO_RELEASE
        || from_gray(release_gray) != from_gray(release_before) + 2'd1) begin
      $display("case %0d: release seen after %0d cycles", index, release_cycle - start_cycle);
      case_ok = 1'b0;
    end
    if (beat_count != 515 || first_beat != 3 || last_beat != 514) begin
      $display("case %0d: stream of %0d beats, first %0d, last %0d", index, beat_count, first_beat, last_beat);
      case_ok = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      if (corr_acc[48 * k +: 48] !== expected[48 * k +: 48]) begin
        $display("case %0d: accumulator %0d is %h, expected %h", index, k, corr_acc[48 * k +: 48],
                 expected[48 * k +: 48]);
        case_ok = 1'b0;
      end
    end

    // one-cycle pulse, accumulators held
    @(negedge clk_core);
    if (corr_done) begin
      $display("case %0d: corr_done longer than one cycle", index);
      case_ok = 1'b0;
    end
    repeat (4) @(negedge clk_core);
    if (corr_acc !== expected) begin
      $display("case %0d: accumulators not held", index);
      case_ok = 1'b0;
    end
  endtask

  task automatic report(string label);
    if (case_ok && stray_reads == 0) begin
      passed++;
      $display("%s: PASS", label);
    end else begin
      failed++;
      $display("%s: FAIL", label);
    end
    stray_reads = 0;
  endtask

  // abort in the middle of a stream, then redo the visit from cleared pointers
  task automatic abort_case(int index, int abort_after);
    longint start_cycle;
    bit ok;
    ok = 1'b1;
    commit_case(index);
    @(negedge clk_core);
    while (!visit_ready) @(negedge clk_core);
    visit_take <= 1'b1;
    @(negedge clk_core);
    visit_take <= 1'b0;
    reading_allowed = 1'b1;
    corr_start <= 1'b1;
    corr_delay_int <= 8'(cases[base_of(index)][23:16]);
    corr_delay_frac <= cases[base_of(index)][15:0];
    start_cycle = cycle;
    @(negedge clk_core);
    corr_start <= 1'b0;
    repeat (abort_after) @(negedge clk_core);
    abort <= 1'b1;
    @(negedge clk_core);
    reading_allowed = 1'b0;
    @(negedge clk_sample);
    commit_count = 2'd0;
    commit_gray <= 2'd0;
    repeat (6) @(negedge clk_core);
    abort <= 1'b0;
    repeat (2) @(negedge clk_core);
    if (release_gray != 2'd0 || visit_ready || stream_valid) begin
      $display("abort after %0d: release %0d, visit_ready %0d, stream_valid %0d", abort_after,
               release_gray, visit_ready, stream_valid);
      ok = 1'b0;
    end
    while (cycle - start_cycle < 700) begin
      if (corr_done) begin
        $display("abort after %0d: corr_done after an abort", abort_after);
        ok = 1'b0;
      end
      @(negedge clk_core);
    end

    // the same visit again from slot 0
    fork
      commit_case(index);
      run_case(index, 1'b0, 2);
    join
    if (!ok) begin
      case_ok = 1'b0;
    end
  endtask

  // a start with no taken visit streams nothing
  task automatic lone_start();
    bit ok;
    ok = 1'b1;
    case_ok = 1'b1;
    corr_start <= 1'b1;
    corr_delay_int <= 8'sd0;
    corr_delay_frac <= 16'd0;
    @(negedge clk_core);
    corr_start <= 1'b0;
    repeat (600) begin
      @(negedge clk_core);
      if (stream_valid || corr_done || visit_ready) begin
        ok = 1'b0;
      end
    end
    if (!ok) begin
      $display("lone corr_start: stream, corr_done or visit_ready seen");
      case_ok = 1'b0;
    end
  endtask

  string case_file;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/corr/cases.hex";
    end
    $readmemh(case_file, cases);
    case_count = int'(cases[0]);
    $display("read %0d cases from %s", case_count, case_file);

    repeat (4) @(negedge clk_core);
    rst <= 1'b0;
    repeat (4) @(negedge clk_core);
    lone_start();
    report("start with no visit");

    // queue the visits two deep with the filter running behind
    fork
      begin
        for (int i = 0; i < case_count; i++) begin
          commit_case(i);
        end
      end
      begin
        for (int i = 0; i < case_count; i++) begin
          run_case(i, 1'(i), 1 + i % 4);
          report($sformatf("case %0d", i));
        end
      end
    join

    // abort at the start, mid-stream and at the release
    abort_case(0, 0);
    report("case 0 after an abort at start");
    abort_case(1, 250);
    report("case 1 after an abort mid-stream");
    abort_case(2, 515);
    report("case 2 after an abort at release");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000);
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
