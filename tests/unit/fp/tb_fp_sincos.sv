// Sine/cosine unit testbench

module tb_fp_sincos;

  localparam int ROTATION_LATENCY = 31;
  localparam int VECTOR_LATENCY = 39;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_vector = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic busy;
  logic out_valid;
  logic [31:0] out_a;
  logic [31:0] out_b;

  fp_sincos dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_vector(in_vector),
    .in_a(in_a),
    .in_b(in_b),
    .busy(busy),
    .out_valid(out_valid),
    .out_a(out_a),
    .out_b(out_b)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int dropped = 0;

  initial begin
    string path;
    int file;
    int fields;
    logic [3:0] mode;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected_a;
    logic [31:0] expected_b;
    int cycles;
    int latency;
    int reset_every;
    int count;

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
    repeat (3) @(negedge clk);
    rst = 1'b0;
    count = 0;

    // Issue one operation at a time, a new one in the cycle the last result appears or later
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", mode, a, b, expected_a, expected_b);
      if (fields != 5) begin
        continue;
      end
      repeat ($urandom_range(0, 2)) @(negedge clk);
      in_valid = 1'b1;
      in_vector = mode[0];
      in_a = a;
      in_b = b;
      @(negedge clk);
      in_valid = 1'b0;
      in_vector = $urandom();
      in_a = $urandom();
      in_b = $urandom();
      cycles = 1;
      latency = mode[0] ? VECTOR_LATENCY : ROTATION_LATENCY;
      count++;

      // Reset in the middle of an operation now and then: it must end with no result
      if (reset_every > 0 && count % reset_every == 0) begin
        repeat ($urandom_range(0, latency - 2)) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        repeat (latency + 2) begin
          if (out_valid || busy) begin
            $display("result or busy after a reset");
            errors++;
          end
          @(negedge clk);
        end
        dropped++;
        continue;
      end
      while (!out_valid && cycles < 100) begin
        if (!busy) begin
          $display("busy low before the result");
          errors++;
        end
        @(negedge clk);
        cycles++;
      end
      if (cycles != latency) begin
        $display("latency %0d for mode %0d, expected %0d", cycles, mode, latency);
        errors++;
      end
      if (busy) begin
        $display("busy with the result");
        errors++;
      end
      if (out_a !== expected_a || out_b !== expected_b) begin
        if (errors < 10) begin
          $display("mismatch mode %0d a %08x b %08x: got %08x %08x expected %08x %08x",
                   mode, a, b, out_a, out_b, expected_a, expected_b);
        end
        errors++;
      end
      checked++;
    end
    $fclose(file);

    if (errors == 0 && checked > 0) begin
      $display("PASS %s: %0d vectors, %0d dropped by resets", path, checked, dropped);
    end else begin
      $display("FAIL %s: %0d errors in %0d vectors", path, errors, checked);
    end
    $finish;
  end

endmodule
