// Reset controller unit bench

`timescale 1ps/1ps

module reset_ctrl_tb;

  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic engine_idle = 1'b1;
  logic rst_core;
  logic rst_sample;
  logic rst_ring;
  logic abort_core;
  logic abort_sample;
  logic clear_core;
  logic clear_sample;
  logic core_ready;

  int   seed;
  int   core_phase;
  int   resets;
  int   errors = 0;
  int   seen_sample = 0;
  int   seen_core = 0;
  int   worst_recovery = 0;
  bit   busy;

  cal_reset_ctrl dut (
    .clk_core    (clk_core),
    .clk_sample  (clk_sample),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_ring_n  (rst_ring_n),
    .test_mode   (1'b0),
    .engine_idle (engine_idle),
    .rst_core    (rst_core),
    .rst_sample  (rst_sample),
    .rst_ring    (rst_ring),
    .abort_core  (abort_core),
    .abort_sample(abort_sample),
    .clear_core  (clear_core),
    .core_ready  (core_ready),
    .clear_sample(clear_sample)
  );

  // Clocks
  always #1017 clk_sample = !clk_sample;
  always #5000 clk_ring = !clk_ring;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_phase=%d", core_phase)) core_phase = 0;
    if (!$value$plusargs("resets=%d", resets)) resets = 200;
    busy = !$test$plusargs("idle");
    void'($urandom(seed));
    #(core_phase);
    forever #588 clk_core = !clk_core;
  end

  // Move the pointers only while both sides run, because in the design every pointer step
  // answers a step of the other side
  logic both_run;

  assign both_run = !abort_core && !abort_sample;

  // Sample pointer, cleared through an input stage as in the capture writer
  logic [1:0] sample_count = '0;
  logic [1:0] sample_gray = '0;
  logic       sample_zero = 1'b0;
  logic       sample_stop = 1'b1;

  always @(posedge clk_sample) begin
    sample_zero <= clear_sample;
    sample_stop <= rst_sample || abort_sample;
    if (sample_zero) begin
      sample_count <= '0;
      sample_gray  <= '0;
    end else begin
      sample_count <= sample_count + 2'(!sample_stop && both_run && ($urandom % 8 == 0));
      sample_gray  <= sample_count ^ {1'b0, sample_count[1]};
    end
  end

  // Core pointer, cleared directly as in the capture reader
  logic [1:0] core_count = '0;
  logic [1:0] core_gray = '0;

  always @(posedge clk_core) begin
    if (clear_core) begin
      core_count <= '0;
      core_gray  <= '0;
    end else if (!(rst_core || abort_core) && both_run && ($urandom % 8 == 0)) begin
      core_count <= core_count + 2'd1;
      core_gray  <= (core_count + 2'd1) ^ {1'b0, core_count[1] ^ core_count[0]};
    end
  end

  // Each side's view of the other pointer
  logic [1:0] sample_at_core [2];
  logic [1:0] core_at_sample [2];

  always @(posedge clk_core) begin
    sample_at_core[0] <= sample_gray;
    sample_at_core[1] <= sample_at_core[0];
  end

  always @(posedge clk_sample) begin
    core_at_sample[0] <= core_gray;
    core_at_sample[1] <= core_at_sample[0];
  end

  // Check that each side restarts against zero pointers only
  logic abort_core_last = 1'b1;
  logic abort_sample_last = 1'b1;

  always @(posedge clk_core) begin
    abort_core_last <= abort_core;
    if (abort_core_last && !abort_core && (sample_at_core[1] != 2'd0 || core_count != 2'd0)) begin
      errors++;
      if (errors < 10) $display("%0t: core restarts with sample pointer %0d, own %0d", $time,
                                sample_at_core[1], core_count);
    end
  end

  always @(posedge clk_sample) begin
    abort_sample_last <= abort_sample;
    if (abort_sample_last && !abort_sample && (core_at_sample[1] != 2'd0 || sample_count != 2'd0)) begin
      errors++;
      if (errors < 10) $display("%0t: sample side restarts with core pointer %0d, own %0d", $time,
                                core_at_sample[1], sample_count);
    end
  end

  // Count the resets that the synchronizers passed
  logic rst_sample_last = 1'b0;
  logic rst_core_last = 1'b0;

  always @(posedge clk_sample) begin
    rst_sample_last <= rst_sample;
    if (rst_sample && !rst_sample_last) seen_sample++;
  end

  always @(posedge clk_core) begin
    rst_core_last <= rst_core;
    if (rst_core && !rst_core_last) seen_core++;
  end

  // A side that has run since its last clear must clear again before it restarts
  logic sample_dirty = 1'b0;
  logic core_dirty = 1'b0;

  always @(posedge clk_sample) begin
    if (abort_sample_last && !abort_sample && sample_dirty) begin
      errors++;
      if (errors < 10) $display("%0t: sample side restarts without a clear", $time);
    end
    if (clear_sample) begin
      sample_dirty <= 1'b0;
    end else if (!abort_sample) begin
      sample_dirty <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (abort_core_last && !abort_core && core_dirty) begin
      errors++;
      if (errors < 10) $display("%0t: core restarts without a clear", $time);
    end
    if (clear_core) begin
      core_dirty <= 1'b0;
    end else if (!abort_core) begin
      core_dirty <= 1'b1;
    end
  end

  // Both sides abort after every reset that a synchronizer passes, within LAG
  localparam longint LAG = 12000;
  longint sample_reset_at = -1;
  longint core_reset_at = -1;
  longint sample_abort_at = 0;
  longint core_abort_at = 0;

  always @(posedge clk_sample) begin
    if (rst_sample && !rst_sample_last) sample_reset_at <= $time;
    if (abort_sample) sample_abort_at <= $time;
  end

  always @(posedge clk_core) begin
    if (rst_core && !rst_core_last) core_reset_at <= $time;
    if (abort_core) core_abort_at <= $time;
  end

  function automatic longint last_reset();
    return sample_reset_at > core_reset_at ? sample_reset_at : core_reset_at;
  endfunction

  always @(posedge clk_sample) begin
    if ($time - last_reset() > LAG && $time - last_reset() <= LAG + 2034) begin
      if (sample_abort_at < last_reset()) begin
        errors++;
        if (errors < 10) $display("%0t: sample side did not abort after the reset at %0t", $time,
                                  last_reset());
      end
    end
  end

  always @(posedge clk_core) begin
    if ($time - last_reset() > LAG && $time - last_reset() <= LAG + 1176) begin
      if (core_abort_at < last_reset()) begin
        errors++;
        if (errors < 10) $display("%0t: core did not abort after the reset at %0t", $time,
                                  last_reset());
      end
    end
  end

  // Pulse each port reset for a number of its own cycles
  task automatic pulse_core(int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #($urandom % 1176);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_sample(int cycles);
    rst_sample_n = 1'b0;
    repeat (cycles) @(posedge clk_sample);
    #($urandom % 2034);
    rst_sample_n = 1'b1;
  endtask

  // Wait for both sides to run again, counted from the last port release
  task automatic measure_recovery();
    int cycles;
    cycles = 0;
    while (abort_sample !== 1'b0 || abort_core !== 1'b0) begin
      @(posedge clk_sample);
      cycles++;
      if (cycles > 100) begin
        errors++;
        $display("%0t: abort stuck after a reset", $time);
        break;
      end
    end
    if (cycles > worst_recovery) worst_recovery = cycles;
  endtask

  // Hold the engine busy for a while after some aborts
  always @(posedge clk_core) begin
    if (busy && abort_core && ($urandom % 4 == 0)) begin
      engine_idle <= 1'b0;
    end else if ($urandom % 3 == 0) begin
      engine_idle <= 1'b1;
    end
  end

  initial begin
    #1;
    repeat (4) @(posedge clk_core);
    fork
      pulse_core(8);
      pulse_sample(6);
    join
    rst_ring_n = 1'b1;
    measure_recovery();

    for (int r = 0; r < resets; r++) begin
      case ($urandom % 3)
        0: repeat (20 + $urandom % 200) @(posedge clk_sample);
        1: repeat ($urandom % 12) @(posedge clk_core);
        default: begin
          // Hit the cycles around the end of the handshake
          for (int c = 0; c < 200 && (abort_sample || abort_core); c++) @(posedge clk_core);
          repeat ($urandom % 4) @(posedge clk_core);
        end
      endcase
      #($urandom % 2034);
      case ($urandom % 4)
        0: pulse_core(1 + $urandom % 8);
        1: pulse_sample(1 + $urandom % 6);
        2: begin
          fork
            pulse_core(1 + $urandom % 8);
            begin
              #($urandom % 6000);
              pulse_sample(1 + $urandom % 6);
            end
          join
        end
        default: begin
          fork
            pulse_sample(1 + $urandom % 6);
            begin
              #($urandom % 6000);
              pulse_core(1 + $urandom % 8);
            end
          join
        end
      endcase
      if ($urandom % 2 == 0) measure_recovery();
      if (r % 50 == 0) $display("reset %0d of %0d: %0d errors", r, resets, errors);
    end

    measure_recovery();
    repeat (20) @(posedge clk_sample);
    $display("FIGURE recovery_sample_cycles %0d", worst_recovery);
    $display("%0d sample and %0d core resets seen, %0d errors", seen_sample, seen_core, errors);
    if (!busy && worst_recovery > 16) begin
      errors++;
      $display("recovery %0d sample cycles, over 16", worst_recovery);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
