// Reset sequencer

`timescale 1ns/1ps

// Case files are read from CASE_ROOT, which a build from a copy of the sources overrides
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module cal_tracker_resets
  import cal_tracker_tb_pkg::*;
(
  input  logic clk_core,
  input  logic clk_sample,
  input  logic clk_ring,
  input  int   visits_opened,
  input  int   visits_closed,
  input  int   ring_started,
  input  int   latency_last,
  output logic rst_core_n,
  output logic rst_sample_n,
  output logic rst_ring_n,
  output logic power_on_done,
  output int   resets_done,
  output int   port_resets_done,
  output logic load_error
);

  logic [31:0] run_words [0:RUN_WORDS-1];
  logic [31:0] reset_words [0:MAX_RESETS*RESET_WORDS-1];
  int reset_count;
  string case_dir;

  function automatic logic [31:0] field(int event_index, int index);
    return reset_words[event_index * RESET_WORDS + index];
  endfunction

  // load the case
  initial begin
    int fd;
    load_error = 1'b0;
    reset_count = 0;
    if (!$value$plusargs("test=%s", case_dir)) case_dir = "none";
    case_dir = {`CASE_ROOT, case_dir, "/"};
    fd = $fopen({case_dir, "resets.hex"}, "r");
    if (fd == 0) begin
      load_error = 1'b1;
    end else begin
      $fclose(fd);
      $readmemh({case_dir, "run.hex"}, run_words);
      $readmemh({case_dir, "resets.hex"}, reset_words);
      reset_count = int'(run_words[RUN_RESETS]);
    end
  end

  // Change every reset 1 ns after an edge, as the other agents drive their ports
  task automatic hold_core(int cycles);
    repeat (cycles) @(posedge clk_core) #1;
    rst_core_n <= 1'b1;
  endtask

  task automatic hold_sample(int cycles);
    repeat (cycles) @(posedge clk_sample) #1;
    rst_sample_n <= 1'b1;
  endtask

  task automatic hold_ring(int cycles);
    repeat (cycles) @(posedge clk_ring) #1;
    rst_ring_n <= 1'b1;
  endtask

  // apply one event once its anchor has been reached
  task automatic apply(int event_index);
    int domains;
    int anchor;
    int visit;
    int offset;
    int wait_cycles;
    domains = int'(field(event_index, R_DOMAINS));
    anchor = int'(field(event_index, R_ANCHOR));
    visit = int'(field(event_index, R_VISIT));
    offset = int'($signed(field(event_index, R_OFFSET)));

    // reach the anchor
    case (anchor)
      ANCHOR_OPEN: begin
        while (visits_opened <= visit) @(posedge clk_sample);
        repeat (offset) @(posedge clk_sample);
      end
      ANCHOR_LAST: begin
        while (visits_closed <= visit) @(posedge clk_core);
        repeat (offset) @(posedge clk_core);
      end
      ANCHOR_OUTPUT: begin
        while (visits_closed <= visit) @(posedge clk_core);
        wait_cycles = latency_last - offset;
        if (wait_cycles < 0) wait_cycles = 0;
        repeat (wait_cycles) @(posedge clk_core);
      end
      ANCHOR_RING: begin
        while (ring_started <= visit) @(posedge clk_ring);
        repeat (offset) @(posedge clk_ring);
      end
      default: begin
        #(offset * 1ns);
        @(posedge clk_core);
      end
    endcase

    // assert together, release each on its own clock
    #1;
    $display("reset %0d: domains %0d asserted at %0t", event_index, domains, $time);
    if ((domains & DOMAIN_CORE) != 0) rst_core_n <= 1'b0;
    if ((domains & DOMAIN_SAMPLE) != 0) rst_sample_n <= 1'b0;
    if ((domains & DOMAIN_RING) != 0) rst_ring_n <= 1'b0;
    // The west port counts an event as over once the sample and core resets are released.
    fork
      begin
        fork
          if ((domains & DOMAIN_CORE) != 0) hold_core(int'(field(event_index, R_LENGTH)));
          if ((domains & DOMAIN_SAMPLE) != 0) hold_sample(int'(field(event_index, R_LENGTH + 1)));
        join
        if ((domains & (DOMAIN_CORE | DOMAIN_SAMPLE)) != 0) port_resets_done <= event_index + 1;
      end
      if ((domains & DOMAIN_RING) != 0) hold_ring(int'(field(event_index, R_LENGTH + 2)));
    join
    port_resets_done <= event_index + 1;
    $display("reset %0d: domains %0d released at %0t", event_index, domains, $time);
  endtask

  // power-on reset, then the events in order
  initial begin
    int power_on_ns;
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    rst_ring_n = 1'b0;
    power_on_done = 1'b0;
    resets_done = 0;
    port_resets_done = 0;
    #1;
    power_on_ns = int'(run_words[RUN_RESET_NS]);
    if (!load_error && run_words[RUN_POWER_ON] != 0) begin
      // The header gives the power-on lengths in cycles of each clock.
      fork
        hold_core(int'(run_words[RUN_POWER_ON][7:0]));
        hold_sample(int'(run_words[RUN_POWER_ON][15:8]));
        hold_ring(int'(run_words[RUN_POWER_ON][23:16]));
      join
    end else begin
      if (load_error || power_on_ns == 0) power_on_ns = 200;
      #(power_on_ns * 1ns);
      @(posedge clk_ring) #1;
      rst_ring_n <= 1'b1;
      @(posedge clk_sample) #1;
      rst_sample_n <= 1'b1;
      @(posedge clk_core) #1;
      rst_core_n <= 1'b1;
    end
    power_on_done <= 1'b1;
    for (int e = 0; e < reset_count; e++) begin
      apply(e);
      resets_done <= e + 1;
    end
  end

endmodule
