// State readback unit bench

`timescale 1ps/1ps

module readback_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         filter_read = 1'b0;
  logic         filter_write = 1'b0;
  logic [5:0]   visit_chain = '0;
  logic [5:0]   chain = '0;
  logic [511:0] record = '0;
  logic         valid_write = 1'b0;
  logic [63:0]  chain_valid;
  logic [191:0] chain_state;
  logic         rb_req = 1'b0;
  logic [5:0]   rb_chain = '0;
  logic         rb_ack;
  logic         rb_valid;
  logic [511:0] rb_data;
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [511:0] ram_wdata;
  logic [511:0] ram_rdata;

  int seed;
  int cycle = 0;
  int grant_cycle;
  int read_cycle;
  int claim_cycle;
  int request_cycle;
  int checks = 0;
  int errors = 0;

  // The sequencer's side: one visit read at the start, the valid bit and the write-back request in FINISH
  ekf_chain_valid valid_bits (
    .clk        (clk),
    .clear_all  (rst),
    .write      (valid_write),
    .write_chain(chain),
    .write_state(3'd1),
    .valid      (chain_valid),
    .state      (chain_state)
  );

  ekf_state_port dut (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .abort       (1'b0),
    .filter_read (filter_read),
    .filter_write(filter_write),
    .filter_chain(filter_read ? visit_chain : chain),
    .record      (record),
    .chain_valid (chain_valid),
    .rb_req      (rb_req),
    .rb_chain    (rb_chain),
    .rb_ack      (rb_ack),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata)
  );

  state_ram memory (
    .clk    (clk),
    .test_en(1'b0),
    .ce     (ram_ce),
    .we     (ram_we),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forever #500 clk = !clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Note the cycles of the grant, the memory read and the write-back claim
  always @(negedge clk) begin
    if (dut.grant) grant_cycle = cycle;
    if (dut.reading) read_cycle = cycle;
    if (filter_write) claim_cycle = cycle;
  end

  function automatic string relative(int at, int claim);
    if (at == claim) return "F";
    return $sformatf("F%s%0d", at < claim ? "-" : "+", at < claim ? claim - at : at - claim);
  endfunction

  function automatic logic [511:0] random_record();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  task automatic step(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Run one visit of a chain that writes back a record, with a readback request raised
  // in the cycle claim + offset when ask is set
  task automatic visit(int target, logic [511:0] value, bit ask, int offset);
    int length;
    int claim;
    length = 8 + $urandom % 8;
    claim = cycle + length;
    filter_read = 1'b1;
    visit_chain = 6'(target);
    step(1);
    filter_read = 1'b0;
    chain = 6'(target);
    record = value;
    fork
      begin
        step(length - 1);
        filter_write = 1'b1;
        valid_write = 1'b1;
        step(1);
        filter_write = 1'b0;
        valid_write = 1'b0;
      end
      if (ask) begin
        step(claim + offset - cycle);
        rb_chain = 6'(target);
        rb_req = !rb_req;
        request_cycle = cycle;
      end
    join
    step(6);
  endtask

  // Request a readback of one chain around its write-back and check that the record and
  // the valid bit come from the same side of it
  task automatic trial(string kind, int target, int offset);
    logic [511:0] old_record;
    logic [511:0] new_record;
    logic old_valid;
    logic expect_old;
    string side;
    string where;
    old_record = random_record();
    new_record = random_record();
    visit(target, old_record, 1'b0, 0);
    if (kind == "clear-to-set") begin
      rst = 1'b1;
      rb_req = 1'b0;
      step(3);
      rst = 1'b0;
      step(2);
    end
    old_valid = chain_valid[target];
    if (old_valid !== (kind == "set-to-set")) begin
      errors++;
      $display("FAIL %s, chain %0d: valid bit %0b before the visit", kind, target, old_valid);
    end

    grant_cycle = -1;
    read_cycle = -1;
    visit(target, new_record, 1'b1, offset);
    checks++;
    where = $sformatf("%s, chain %0d, request at %s, grant at %s", kind, target,
                      relative(request_cycle, claim_cycle), relative(grant_cycle, claim_cycle));
    if (rb_ack !== rb_req) begin
      errors++;
      $display("FAIL %s: no answer", where);
      return;
    end

    // Reads up to the claim see the memory before the write-back, later reads after it
    if (read_cycle == claim_cycle + 1 || read_cycle != grant_cycle + 1) begin
      errors++;
      $display("FAIL %s: memory read at %s", where, relative(read_cycle, claim_cycle));
      return;
    end
    expect_old = read_cycle <= claim_cycle;
    if (rb_data === old_record) side = "old";
    else if (rb_data === new_record) side = "new";
    else side = "unknown";

    if (side != (expect_old ? "old" : "new")) begin
      errors++;
      $display("FAIL %s: the %s record, read at %s", where, side, relative(read_cycle, claim_cycle));
    end else if (rb_valid !== (expect_old ? old_valid : 1'b1)) begin
      errors++;
      $display("FAIL %s: rb_valid %0b with the %s record, expected %0b", where, rb_valid, side,
               expect_old ? old_valid : 1'b1);
    end else begin
      $display("readback: %s: the %s record, rb_valid %0b", where, side, rb_valid);
    end
  endtask

  // Check the answer's latency on its own, away from the filter
  task automatic latency(int target);
    int asked;
    rb_chain = 6'(target);
    rb_req = !rb_req;
    asked = cycle;
    while (rb_ack !== rb_req && cycle < asked + 20) step(1);
    checks++;
    if (cycle != grant_cycle + 3 || grant_cycle != asked) begin
      errors++;
      $display("FAIL request at %0d, grant at %0d, answer at %0d, expected three cycles after the grant",
               asked, grant_cycle, cycle);
    end
  endtask

  initial begin
    int target;
    #1;
    step(4);
    rst = 1'b0;
    step(4);
    $display("readback: F is the cycle in which the filter claims the memory for its write-back");
    for (int round = 0; round < 4; round++) begin
      target = $urandom % 64;
      for (int offset = -4; offset <= 2; offset++) begin
        trial("clear-to-set", target, offset);
        trial("set-to-set", target, offset);
      end
      latency(target);
      $display("round %0d: chain %0d, %0d checks, %0d errors", round, target, checks, errors);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd1000 * 20000);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
