// FMA unit testbench

module tb_fp_fma;

  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [1:0] in_op = '0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [31:0] in_c = '0;
  logic [15:0] in_tag = '0;
  logic out_valid;
  logic [31:0] out_result;
  logic [15:0] out_tag;

  fp_fma #(.TAG_WIDTH(16)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_a(in_a),
    .in_b(in_b),
    .in_c(in_c),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_result(out_result),
    .out_tag(out_tag)
  );

  always #5 clk = ~clk;

  logic [1:0] ops [$];
  logic [31:0] a_values [$];
  logic [31:0] b_values [$];
  logic [31:0] c_values [$];
  logic [31:0] expected [$];
  int issue_cycle [$];
  int cycle = 0;
  int checked = 0;
  int dropped = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare every result against the model, in order and at the fixed latency
  int pending [$];

  always @(negedge clk) begin
    if (out_valid) begin
      int index;
      if (pending.size() == 0) begin
        $display("result with nothing issued");
        errors++;
      end else begin
        index = pending.pop_front();
        if (cycle - issue_cycle[index] != LATENCY) begin
          $display("latency error at vector %0d: %0d cycles", index, cycle - issue_cycle[index]);
          errors++;
        end
        if (out_tag !== 16'(index)) begin
          $display("tag error at vector %0d: %04x", index, out_tag);
          errors++;
        end
        if (out_result !== expected[index]) begin
          if (errors < 10) begin
            $display("mismatch at vector %0d: op %0d a %08x b %08x c %08x got %08x expected %08x",
                     index, ops[index], a_values[index], b_values[index], c_values[index],
                     out_result, expected[index]);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    string path;
    int file;
    int fields;
    logic [3:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
    int index;
    int reset_every;

    if (!$value$plusargs("reset_every=%d", reset_every)) begin
      reset_every = 0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", op, a, b, c, result);
      if (fields == 5) begin
        ops.push_back(op[1:0]);
        a_values.push_back(a);
        b_values.push_back(b);
        c_values.push_back(c);
        expected.push_back(result);
        issue_cycle.push_back(0);
      end
    end
    $fclose(file);
    $display("loaded %0d vectors from %s", expected.size(), path);

    // Hold reset with no valid input, then stream with random gaps
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    index = 0;
    while (index < expected.size()) begin
      @(negedge clk);

      // Pulse the reset now and then: the operations in flight must vanish
      if (reset_every > 0 && index % reset_every == reset_every - 1 && pending.size() > 0) begin
        in_valid <= 1'b0;
        rst <= 1'b1;
        @(negedge clk);
        rst <= 1'b0;
        dropped += pending.size();
        pending.delete();
        @(negedge clk);
      end
      if ($urandom_range(0, 7) != 0) begin
        in_valid <= 1'b1;
        in_op <= ops[index];
        in_a <= a_values[index];
        in_b <= b_values[index];
        in_c <= c_values[index];
        in_tag <= 16'(index);
        issue_cycle[index] = cycle;
        pending.push_back(index);
        index++;
      end else begin
        in_valid <= 1'b0;
        in_a <= $urandom();
        in_b <= $urandom();
        in_c <= $urandom();
      end
    end
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (checked + dropped != expected.size()) begin
      $display("checked %0d and dropped %0d of %0d results", checked, dropped, expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s: %0d vectors, %0d dropped by resets", path, checked, dropped);
    end else begin
      $display("FAIL %s: %0d errors in %0d vectors", path, errors, checked);
    end
    $finish;
  end

endmodule
