// Testbench of the reciprocal seed, converters and fp_misc

module tb_fp_convert;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [3:0] issue = '0;
  logic [2:0] op = '0;
  logic [31:0] a = '0;
  logic [47:0] wide = '0;
  logic [9:0] control = '0;

  logic [3:0] done;
  logic [31:0] result [4];
  logic less;
  logic finite;

  fp_recip_seed recip_seed (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(issue[0]),
    .in_a(a),
    .out_valid(done[0]),
    .out_result(result[0])
  );

  fp_from_int from_int (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(issue[1]),
    .in_value(wide),
    .out_valid(done[1]),
    .out_result(result[1])
  );

  fp_to_fixed to_fixed (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(issue[2]),
    .in_a(a),
    .in_frac(control[4:0]),
    .in_msb(control[9:5]),
    .out_valid(done[2]),
    .out_result(result[2])
  );

  fp_misc misc (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(issue[3]),
    .in_op(op),
    .in_a(a),
    .in_b(wide[31:0]),
    .out_valid(done[3]),
    .out_result(result[3]),
    .out_less(less),
    .out_finite(finite)
  );

  always #5 clk = ~clk;

  localparam int LATENCY [4] = '{1, 2, 2, 1};

  int errors = 0;
  int checked = 0;
  int dropped = 0;
  int cycle = 0;
  int due [4][$];
  logic [31:0] expected [4][$];
  logic [1:0] expected_flags [4][$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each unit's results in order and at its latency
  always @(negedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      if (done[unit]) begin
        if (due[unit].size() == 0) begin
          $display("unit %0d: result with nothing issued", unit);
          errors++;
        end else begin
          if (due[unit][0] != cycle) begin
            $display("unit %0d: result in cycle %0d, expected %0d", unit, cycle, due[unit][0]);
            errors++;
          end
          if (result[unit] !== expected[unit][0] || (unit == 3 && {finite, less} !== expected_flags[unit][0])) begin
            if (errors < 10) begin
              $display("unit %0d: got %08x flags %0d%0d expected %08x flags %02b", unit, result[unit],
                       finite, less, expected[unit][0], expected_flags[unit][0]);
            end
            errors++;
          end
          void'(due[unit].pop_front());
          void'(expected[unit].pop_front());
          void'(expected_flags[unit].pop_front());
          checked++;
        end
      end
    end
  end

  initial begin
    string path;
    int file;
    int fields;
    logic [3:0] unit;
    logic [3:0] row_op;
    logic [31:0] row_a;
    logic [47:0] row_wide;
    logic [11:0] row_control;
    logic [31:0] row_expected;
    logic [3:0] row_flags;
    int issued;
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
    repeat (3) @(negedge clk);
    rst = 1'b0;
    issued = 0;

    // Issue one vector a cycle with random gaps, randomizing the inputs of idle cycles
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", unit, row_op, row_a, row_wide, row_control, row_expected, row_flags);
      if (fields != 7) begin
        continue;
      end
      while ($urandom_range(0, 5) == 0) begin
        issue = '0;
        a = $urandom();
        wide = {$urandom(), $urandom()};
        @(negedge clk);
      end
      // Now and then issue a vector with the reset: it and every operation in flight must vanish
      if (reset_every > 0 && issued % reset_every == reset_every - 1) begin
        issue = 4'b0001 << unit;
        a = row_a;
        wide = row_wide;
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        issue = '0;
        for (int other = 0; other < 4; other++) begin
          dropped += due[other].size();
          due[other].delete();
          expected[other].delete();
          expected_flags[other].delete();
        end
        dropped++;
        issued++;
        continue;
      end
      issue = 4'b0001 << unit;
      op = row_op[2:0];
      a = row_a;
      wide = row_wide;
      control = row_control[9:0];
      due[unit].push_back(cycle + LATENCY[unit]);
      expected[unit].push_back(row_expected);
      expected_flags[unit].push_back(row_flags[1:0]);
      issued++;
      @(negedge clk);
    end
    issue = '0;
    repeat (4) @(negedge clk);
    $fclose(file);

    if (checked + dropped != issued) begin
      $display("checked %0d and dropped %0d of %0d results", checked, dropped, issued);
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("PASS %s: %0d vectors, %0d dropped by resets", path, checked, dropped);
    end else begin
      $display("FAIL %s: %0d errors in %0d vectors", path, errors, checked);
    end
    $finish;
  end

endmodule
