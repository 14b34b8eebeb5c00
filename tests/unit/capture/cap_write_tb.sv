// Capture writer unit bench

`timescale 1ps/1ps

module cap_write_tb;

  localparam int MAX_CYCLES = 400000;
  localparam int MAX_VISITS = 4096;

  logic         clk_sample = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst;
  logic         abort;
  logic         cap_valid;
  logic [31:0]  cap_fb_data;
  logic [31:0]  cap_ref_data;
  logic         cap_visit;
  logic [5:0]   cap_visit_chain;
  logic [31:0]  cap_visit_time;
  logic         cap_visit_invalid;

  logic         wr_en;
  logic         wr_slot;
  logic [7:0]   wr_addr;
  logic [63:0]  wr_fb;
  logic [63:0]  wr_ref;
  logic [1:0]   commit_gray;
  logic [1:0]   release_gray = 2'b00;
  logic [11:0]  desc_chain;
  logic [63:0]  desc_time;
  logic [63:0]  desc_epoch;
  logic [31:0]  desc_dropped;

  logic         rd_fb_en = 1'b0;
  logic         rd_ref_en = 1'b0;
  logic         rd_slot = 1'b0;
  logic [7:0]   rd_addr = 8'd0;
  logic [63:0]  rd_fb_data;
  logic [63:0]  rd_ref_data;

  logic [127:0] stimulus [MAX_CYCLES];
  logic [31:0]  delays [MAX_VISITS];
  int           cycles;
  int           core_phase;
  int           core_half;
  int           log_file;
  string        stimulus_name;
  string        delay_name;
  string        log_name;
  bit           stimulus_done = 1'b0;

  cap_write dut (
    .clk              (clk_sample),
    .rst              (rst),
    .abort            (abort),
    .clear            (rst || abort),
    .test_en          (1'b0),
    .cap_valid        (cap_valid),
    .cap_fb_data      (cap_fb_data),
    .cap_ref_data     (cap_ref_data),
    .cap_visit        (cap_visit),
    .cap_visit_chain  (cap_visit_chain),
    .cap_visit_time   (cap_visit_time),
    .cap_visit_invalid(cap_visit_invalid),
    .wr_en            (wr_en),
    .wr_slot          (wr_slot),
    .wr_addr          (wr_addr),
    .wr_fb            (wr_fb),
    .wr_ref           (wr_ref),
    .commit_gray      (commit_gray),
    .release_gray     (release_gray),
    .desc_chain       (desc_chain),
    .desc_time        (desc_time),
    .desc_epoch       (desc_epoch),
    .desc_dropped     (desc_dropped)
  );

  cap_ram u_ram (
    .wr_clk     (clk_sample),
    .wr_en      (wr_en),
    .wr_slot    (wr_slot),
    .wr_addr    (wr_addr),
    .wr_fb      (wr_fb),
    .wr_ref     (wr_ref),
    .rd_clk     (clk_core),
    .test_en    (1'b0),
    .rd_fb_en   (rd_fb_en),
    .rd_fb_slot (rd_slot),
    .rd_fb_addr (rd_addr),
    .rd_fb_data (rd_fb_data),
    .rd_ref_en  (rd_ref_en),
    .rd_ref_slot(rd_slot),
    .rd_ref_addr(rd_addr),
    .rd_ref_data(rd_ref_data)
  );

  // Clocks: 491.52 MHz and the core's half period in ps from +core_half (588 at 850 MHz, 500 at
  // 1,000 MHz), core phase from the seed
  always #1017 clk_sample = !clk_sample;

  initial begin
    if (!$value$plusargs("core_phase=%d", core_phase)) core_phase = 0;
    if (!$value$plusargs("core_half=%d", core_half)) $fatal(1, "no +core_half");
    #(core_phase);
    forever #(core_half) clk_core = !clk_core;
  end

  // Drive the west port, one port cycle per sample clock
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("delays=%s", delay_name)) $fatal(1, "no +delays");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    $readmemh(stimulus_name, stimulus);
    $readmemh(delay_name, delays);
    log_file = $fopen(log_name, "w");

    for (int n = 0; n < cycles; n++) begin
      {rst, abort, cap_valid, cap_visit, cap_visit_invalid} = stimulus[n][106:102];
      cap_visit_chain = stimulus[n][101:96];
      cap_visit_time  = stimulus[n][95:64];
      cap_fb_data     = stimulus[n][63:32];
      cap_ref_data    = stimulus[n][31:0];
      @(posedge clk_sample);
      #1;
      log_sample(n);
      if (n % 50000 == 0) $display("port cycle %0d of %0d", n, cycles);
    end

    {rst, abort, cap_valid, cap_visit, cap_visit_invalid} = 5'b00000;
    repeat (6000) begin
      @(posedge clk_sample);
      #1;
    end
    stimulus_done = 1'b1;
    $fwrite(log_file, "D %0d\n", dut.dropped);
    $fclose(log_file);
    $display("done");
    $finish;
  end

  // Record what the port cycle saw and did
  logic [1:0] release_seen = 2'b00;
  logic [1:0] commit_seen = 2'b00;

  task automatic log_sample(int n);
    if (dut.release_count !== release_seen) begin
      release_seen = dut.release_count;
      $fwrite(log_file, "R %0d %0d\n", n, release_seen);
    end
    if (commit_gray !== commit_seen) begin
      commit_seen = commit_gray;
      $fwrite(log_file, "G %0d %0d\n", n, commit_seen);
    end
  endtask

  // Core side: read each committed slot, then release it after the visit's delay
  logic [1:0] commit_sync [2];
  logic       clear_sync [2];
  logic [1:0] take_count = 2'b00;
  int         visit_index = 0;

  always @(posedge clk_core) begin
    commit_sync[0] <= commit_gray;
    commit_sync[1] <= commit_sync[0];
    clear_sync[0]  <= rst || abort;
    clear_sync[1]  <= clear_sync[0];
  end

  function automatic logic [1:0] from_gray(logic [1:0] code);
    return {code[1], code[1] ^ code[0]};
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      if (clear_sync[1] !== 1'b0) begin
        take_count = 2'b00;
        release_gray <= 2'b00;
      end else if (from_gray(commit_sync[1]) != take_count) begin
        read_visit();
      end
    end
  end

  task automatic read_visit();
    logic slot;
    int   wait_cycles;
    bit   lost;

    slot = take_count[0];
    $fwrite(log_file, "V %0d %0d %0d %0d %0d\n", slot,
            slot ? desc_chain[11:6] : desc_chain[5:0],
            slot ? desc_time[63:32] : desc_time[31:0],
            slot ? desc_epoch[63:32] : desc_epoch[31:0],
            slot ? desc_dropped[31:16] : desc_dropped[15:0]);
    lost = 1'b0;
    for (int w = 0; w < 256; w++) begin
      rd_fb_en  <= 1'b1;
      rd_ref_en <= 1'b1;
      rd_slot   <= slot;
      rd_addr   <= 8'(w);
      @(posedge clk_core);
      #1;
      $fwrite(log_file, "W %016h %016h\n", rd_fb_data, rd_ref_data);
      if (clear_sync[1] !== 1'b0) begin
        lost = 1'b1;
        break;
      end
    end
    rd_fb_en  <= 1'b0;
    rd_ref_en <= 1'b0;
    if (lost) begin
      $fwrite(log_file, "A\n");
      return;
    end

    wait_cycles = int'(delays[visit_index % MAX_VISITS]);
    visit_index++;
    for (int c = 0; c < wait_cycles; c++) begin
      @(posedge clk_core);
      if (clear_sync[1] !== 1'b0) return;
    end
    take_count = take_count + 2'd1;
    release_gray <= take_count ^ {1'b0, take_count[1]};
  endtask

endmodule
