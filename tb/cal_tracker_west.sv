// West port driver

`timescale 1ns/1ps

// Case files are read from CASE_ROOT, which a build from a copy of the sources overrides
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module cal_tracker_west
  import cal_tracker_tb_pkg::*;
(
  input  logic        clk_sample,
  input  int          resets_done,
  input  int          ring_done,
  input  logic        enable,
  output logic [31:0] cap_fb_data,
  output logic [31:0] cap_ref_data,
  output logic        cap_valid,
  output logic        cap_visit,
  output logic [5:0]  cap_visit_chain,
  output logic [31:0] cap_visit_time,
  output logic        cap_visit_invalid,
  output int          visits_opened,
  output int          visits_closed,
  output logic        west_done,
  output logic        load_error
);

  logic [31:0] run_words [0:RUN_WORDS-1];
  logic [31:0] visit_words [0:MAX_VISITS*VISIT_WORDS-1];
  logic [31:0] table_words [0:TABLE_SIZE-1];
  int visit_count;
  int table_size;
  string case_dir;

  // load the case
  initial begin
    int fd;
    load_error = 1'b0;
    if (!$value$plusargs("test=%s", case_dir)) case_dir = "none";
    case_dir = {`CASE_ROOT, case_dir, "/"};
    fd = $fopen({case_dir, "visits.hex"}, "r");
    if (fd == 0) begin
      load_error = 1'b1;
    end else begin
      $fclose(fd);
      $readmemh({case_dir, "run.hex"}, run_words);
      $readmemh({case_dir, "visits.hex"}, visit_words);
      $readmemh({case_dir, "table.hex"}, table_words);
    end
  end

  function automatic logic [31:0] word(int visit, int index);
    return visit_words[visit * VISIT_WORDS + index];
  endfunction

  // one output sample of a transform of the table
  function automatic logic [31:0] transform(int visit, int base, int sample, logic [31:0] noise_state);
    longint acc_i;
    longint acc_q;
    longint delay;
    longint offset;
    int index;
    longint x_i;
    longint x_q;
    longint h_i;
    longint h_q;
    int shift;
    logic signed [15:0] out_i;
    logic signed [15:0] out_q;
    acc_i = 0;
    acc_q = 0;
    delay = longint'($signed(word(visit, base + T_DELAY)));
    offset = longint'(word(visit, V_OFFSET));
    for (int k = 0; k < 4; k++) begin
      index = wrap_index(offset + sample - delay - k + 1, table_size);
      x_i = longint'($signed(table_words[index][31:16]));
      x_q = longint'($signed(table_words[index][15:0]));
      h_i = longint'($signed(word(visit, base + T_TAPS + 2 * k)));
      h_q = longint'($signed(word(visit, base + T_TAPS + 2 * k + 1)));
      acc_i += h_i * x_i - h_q * x_q;
      acc_q += h_i * x_q + h_q * x_i;
    end
    shift = int'(word(visit, base + T_NOISE_SHIFT));
    out_i = saturate16(((acc_i + 8192) >>> 14) + noise_of(noise_state[31:16], shift));
    out_q = saturate16(((acc_q + 8192) >>> 14) + noise_of(noise_state[15:0], shift));
    return {out_i, out_q};
  endfunction

  // The next visit cuts this one short once the reset that it waits for is over.
  function automatic logic preempted(int visit);
    if (visit + 1 >= visit_count) return 1'b0;
    if (word(visit + 1, V_START_MODE) != START_AFTER_RESET) return 1'b0;
    return resets_done > int'(word(visit + 1, V_START_ARG));
  endfunction

  // Every drive lands 1 ns after the edge, so that flops behind the port buffers see it one edge later, as the others do
  task automatic idle_cycle();
    cap_valid <= 1'b0;
    cap_visit <= 1'b0;
    cap_visit_invalid <= 1'b0;
    cap_fb_data <= $urandom;
    cap_ref_data <= $urandom;
    cap_visit_chain <= 6'($urandom);
    cap_visit_time <= $urandom;
    @(posedge clk_sample) #1;
  endtask

  // drive the visits
  initial begin
    logic [31:0] ref_noise;
    logic [31:0] fb_noise;
    int count;
    int invalid_at;
    int hole_every;
    int mode;
    int sample;
    int lead;
    logic with_sample;
    logic cut;
    cap_valid = 1'b0;
    cap_visit = 1'b0;
    cap_visit_invalid = 1'b0;
    cap_fb_data = '0;
    cap_ref_data = '0;
    cap_visit_chain = '0;
    cap_visit_time = '0;
    visits_opened = 0;
    visits_closed = 0;
    west_done = 1'b0;
    #1;
    wait (enable);
    if (!load_error) begin
      visit_count = int'(run_words[RUN_VISITS]);
      table_size = int'(run_words[RUN_TABLE]);
      @(posedge clk_sample) #1;
      for (int v = 0; v < visit_count; v++) begin
        mode = int'(word(v, V_START_MODE));
        if (mode == START_AFTER_RESET) begin
          while (resets_done <= int'(word(v, V_START_ARG))) idle_cycle();
        end else if (mode == START_AFTER_RING) begin
          while (ring_done <= int'(word(v, V_START_ARG))) idle_cycle();
        end
        repeat (int'(word(v, V_GAP))) idle_cycle();

        count = int'(word(v, V_COUNT));
        invalid_at = int'(word(v, V_INVALID_AT));
        hole_every = int'(word(v, V_HOLE_EVERY));
        lead = int'(word(v, V_LEAD));
        with_sample = word(v, V_STROBE_WITH_SAMPLE) != 0;
        ref_noise = word(v, V_REF + T_NOISE_SEED);
        fb_noise = word(v, V_FB + T_NOISE_SEED);
        sample = 0;
        cut = 1'b0;

        // strobe
        cap_visit <= 1'b1;
        cap_visit_chain <= word(v, V_CHAIN);
        cap_visit_time <= word(v, V_TIME);
        cap_visit_invalid <= 1'b0;
        visits_opened <= v + 1;
        if (!with_sample || count == 0) begin
          cap_valid <= 1'b0;
          cap_fb_data <= $urandom;
          cap_ref_data <= $urandom;
          @(posedge clk_sample) #1;
          cap_visit <= 1'b0;
          repeat (lead) idle_cycle();
        end

        // samples
        while (sample < count) begin
          if (preempted(v)) begin
            visits_closed <= v + 1;
            cut = 1'b1;
            break;
          end
          if (hole_every != 0 && sample != 0 && sample % hole_every == 0 && !(with_sample && sample == 0)) begin
            idle_cycle();
          end
          ref_noise = xorshift(ref_noise);
          fb_noise = xorshift(fb_noise);
          cap_valid <= 1'b1;
          cap_ref_data <= transform(v, V_REF, sample, ref_noise);
          cap_fb_data <= transform(v, V_FB, sample, fb_noise);
          cap_visit_invalid <= sample == invalid_at;
          if (sample == count - 1) visits_closed <= v + 1;
          @(posedge clk_sample) #1;
          cap_visit <= 1'b0;
          cap_visit_chain <= 6'($urandom);
          cap_visit_time <= $urandom;
          sample++;
        end
        if (count == 0) visits_closed <= v + 1;

        // invalid flag one cycle after the last sample
        if (invalid_at == count && !cut) begin
          cap_valid <= 1'b0;
          cap_visit_invalid <= 1'b1;
          cap_fb_data <= $urandom;
          cap_ref_data <= $urandom;
          @(posedge clk_sample) #1;
        end
        cap_valid <= 1'b0;
        cap_visit_invalid <= 1'b0;
      end
    end
    idle_cycle();
    west_done <= 1'b1;
    forever idle_cycle();
  end

endmodule
