// Bench of the integer unit's compare flags against the filter model's vectors

module integer_tb;
  import ekf_pkg::*;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  op = INT_LESS;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] result;
  logic        flag;
  logic        close;
  logic        below;

  ekf_integer dut (
    .clk        (clk),
    .in_valid   (in_valid),
    .op         (op),
    .a          (a),
    .b          (b),
    .chain_valid(1'b1),
    .result     (result),
    .flag       (flag),
    .close      (close),
    .below      (below)
  );

  initial begin
    string path;
    int file;
    int count;
    int errors;
    logic [31:0] va, vb;
    int want_less, want_close, want_below;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    count = 0;
    errors = 0;
    while ($fscanf(file, "%h %h %d %d %d\n", va, vb, want_less, want_close, want_below) == 5) begin
      a = va;
      b = vb;
      in_valid = 1'b1;
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      in_valid = 1'b0;
      if (flag !== 1'(want_less) || close !== 1'(want_close) || below !== 1'(want_below)) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL a %08x b %08x: less %0d close %0d below %0d, expected %0d, %0d and %0d", va, vb, flag, close,
                   below, want_less, want_close, want_below);
        end
      end
      count++;
    end
    $fclose(file);
    $display("integer: %0d vectors, %0d errors", count, errors);
    if (count < 1000) begin
      $display("FAIL only %0d vectors read", count);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
