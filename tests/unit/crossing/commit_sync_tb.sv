// Commit crossing unit bench

`timescale 1ps/1ps

module commit_sync_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        abort = 1'b1;
  logic        clear = 1'b1;
  logic [1:0]  commit_gray = '0;
  logic [11:0] desc_chain = '0;
  logic [63:0] desc_time = '0;
  logic [63:0] desc_epoch = '0;
  logic [31:0] desc_dropped = '0;
  logic [1:0]  release_gray;
  logic        visit_ready;
  logic        visit_slot;
  logic [5:0]  visit_chain;
  logic [31:0] visit_time;
  logic [31:0] visit_epoch;
  logic [15:0] visit_dropped;
  logic        visit_take = 1'b0;
  logic        corr_start = 1'b0;
  logic        rd_fb_en;
  logic        rd_fb_slot;
  logic [7:0]  rd_fb_addr;
  logic        rd_ref_en;
  logic        rd_ref_slot;
  logic [7:0]  rd_ref_addr;
  logic        stream_valid;
  logic        stream_first;
  logic        stream_last;
  logic [31:0] stream_fb;
  logic [31:0] stream_ref;

  int          half_ps;
  int          visits;
  int          seed;
  int          errors = 0;
  longint      edges = 0;

  cap_read dut (
    .clk           (clk),
    .rst           (rst),
    .abort         (abort),
    .clear         (clear),
    .commit_gray   (commit_gray),
    .desc_chain    (desc_chain),
    .desc_time     (desc_time),
    .desc_epoch    (desc_epoch),
    .desc_dropped  (desc_dropped),
    .release_gray  (release_gray),
    .visit_ready   (visit_ready),
    .visit_slot    (visit_slot),
    .visit_chain   (visit_chain),
    .visit_time    (visit_time),
    .visit_epoch   (visit_epoch),
    .visit_dropped (visit_dropped),
    .visit_take    (visit_take),
    .corr_start    (corr_start),
    .corr_delay_int(8'sd0),
    .rd_fb_en      (rd_fb_en),
    .rd_fb_slot    (rd_fb_slot),
    .rd_fb_addr    (rd_fb_addr),
    .rd_fb_data    (64'd0),
    .rd_ref_en     (rd_ref_en),
    .rd_ref_slot   (rd_ref_slot),
    .rd_ref_addr   (rd_ref_addr),
    .rd_ref_data   (64'd0),
    .stream_valid  (stream_valid),
    .stream_first  (stream_first),
    .stream_last   (stream_last),
    .stream_fb     (stream_fb),
    .stream_ref    (stream_ref)
  );

  initial begin
    if (!$value$plusargs("half_ps=%d", half_ps)) half_ps = 588;
    if (!$value$plusargs("visits=%d", visits)) visits = 24;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forever #(half_ps) clk = !clk;
  end

  always @(posedge clk) edges <= edges + 1;

  function automatic logic [1:0] gray(logic [1:0] count);
    return count ^ (count >> 1);
  endfunction

  // The commit must pass both flops of the synchronizer, and visit_ready is registered after them
  localparam int READY_EDGES = 3;

  initial begin
    logic [1:0]  commit_count;
    logic [5:0]  chain;
    logic [31:0] time_word;
    longint      changed_at;
    int          seen;
    commit_count = '0;
    repeat (6) @(posedge clk);
    #1 rst = 1'b0;
    abort = 1'b0;
    clear = 1'b0;
    repeat (4) @(posedge clk);

    for (int visit = 0; visit < visits; visit++) begin
      // write the descriptor of the next slot, then commit it between two core edges
      chain = 6'($urandom);
      time_word = $urandom;
      if (commit_count[0]) begin
        desc_chain[11:6] = chain;
        desc_time[63:32] = time_word;
      end else begin
        desc_chain[5:0] = chain;
        desc_time[31:0] = time_word;
      end
      repeat (1 + $urandom % 20) @(posedge clk);
      #(1 + $urandom % (2 * half_ps - 2));
      commit_count = commit_count + 2'd1;
      commit_gray = gray(commit_count);
      changed_at = edges;

      // count the core edges until the visit is offered
      seen = 0;
      while (visit_ready !== 1'b1 && seen < 20) begin
        @(posedge clk);
        #1 seen = int'(edges - changed_at);
      end
      if (seen != READY_EDGES) begin
        errors++;
        $display("FAIL visit %0d: visit_ready %0d core edges after the commit, expected %0d", visit, seen,
                 READY_EDGES);
      end else if (visit_chain !== chain || visit_time !== time_word || visit_slot !== !commit_count[0]) begin
        errors++;
        $display("FAIL visit %0d: descriptor chain %0d time %08h slot %0d, expected %0d %08h %0d", visit,
                 visit_chain, visit_time, visit_slot, chain, time_word, !commit_count[0]);
      end

      // take the visit and stream it, so that its slot is released
      visit_take = 1'b1;
      @(posedge clk);
      #1 visit_take = 1'b0;
      corr_start = 1'b1;
      @(posedge clk);
      #1 corr_start = 1'b0;
      while (stream_last !== 1'b1) @(posedge clk);
      repeat (2) @(posedge clk);
      #1;
      if (visit % 8 == 0) $display("visit %0d: ready %0d core edges after its commit", visit, seen);
    end

    $display("%0d visits, %0d errors", visits, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(visits) * 2000 * half_ps);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
