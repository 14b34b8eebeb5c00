// East port scoreboard

`timescale 1ns/1ps

// Case files are read from CASE_ROOT, which a build from a copy of the sources overrides
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module cal_tracker_east
  import cal_tracker_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sample,
  input  longint      core_cycle,
  input  logic        check_enable,
  input  int          visits_closed,
  input  int          resets_done,
  input  logic        rst_sample_n,
  input  logic        corr_valid,
  input  logic [15:0] corr_gain_i,
  input  logic [15:0] corr_gain_q,
  input  logic [15:0] corr_delay,
  input  logic [5:0]  corr_chain,
  input  logic [31:0] corr_time,
  output int          errors,
  output int          words_seen,
  output int          musts_missing,
  output int          latency_last,
  output int          latency_max,
  output longint      first_word_cycle,
  output longint      last_word_cycle,
  output int          first_word_visit,
  output int          last_word_visit,
  output int          timed_words,
  output int          bars_held,
  output real         bar_ratio_max,
  output logic        load_error
);

  logic [31:0] run_words [0:RUN_WORDS-1];
  logic [31:0] expect_words [0:MAX_VISITS*EXPECT_WORDS-1];
  longint closed_cycle [0:MAX_VISITS-1];
  logic matched [0:MAX_VISITS-1];
  logic [31:0] bar_words [0:MAX_BARS*BAR_WORDS-1];
  int bar_count;
  logic timed_run;
  int visit_count;
  int next_visit;
  int closed_seen;
  string case_dir;

  function automatic logic [31:0] expected(int visit, int index);
    return expect_words[visit * EXPECT_WORDS + index];
  endfunction

  function automatic logic word_matches(int visit, int alternative);
    int base;
    base = alternative != 0 ? E_ALT_GAIN_I : E_GAIN_I;
    return corr_gain_i === expected(visit, base)[15:0] && corr_gain_q === expected(visit, base + 1)[15:0] &&
           corr_delay === expected(visit, base + 2)[15:0];
  endfunction

  function automatic logic [31:0] bar(int index, int field);
    return bar_words[index * BAR_WORDS + field];
  endfunction

  function automatic real gain_of(logic [15:0] word);
    return real'($signed(word)) / 16384.0;
  endfunction

  // Hold one word to a bar and return the ratio of its error to the bar
  function automatic real bar_ratio(int index);
    real ref_i;
    real ref_q;
    real error_i;
    real error_q;
    real gain_error;
    real delay_error;
    real ratio;
    logic exact;
    exact = corr_gain_i === bar(index, B_GAIN_I)[15:0] && corr_gain_q === bar(index, B_GAIN_Q)[15:0] &&
            corr_delay === bar(index, B_DELAY)[15:0];
    if ((bar(index, B_KIND) & BAR_EXACT) != 0) begin
      $display("bar %0d (%0d): visit %0d word %04h %04h %04h %0s %04h %04h %04h", index, bar(index, B_GROUP),
               bar(index, B_VISIT), corr_gain_i, corr_gain_q, corr_delay, exact ? "equals" : "differs from",
               bar(index, B_GAIN_I)[15:0], bar(index, B_GAIN_Q)[15:0], bar(index, B_DELAY)[15:0]);
      return exact ? 0.0 : 999.0;
    end
    ref_i = gain_of(bar(index, B_GAIN_I)[15:0]);
    ref_q = gain_of(bar(index, B_GAIN_Q)[15:0]);
    error_i = gain_of(corr_gain_i) - ref_i;
    error_q = gain_of(corr_gain_q) - ref_q;
    gain_error = $sqrt(error_i * error_i + error_q * error_q) / $sqrt(ref_i * ref_i + ref_q * ref_q);
    // A bar of zero holds only an exact gain, and every ratio is capped so that the figure stays a number
    if (bar(index, B_GAIN_PPM) == 0) ratio = gain_error == 0.0 ? 0.0 : 999.0;
    else ratio = gain_error / (real'(bar(index, B_GAIN_PPM)) * 1.0e-6);
    if (ratio > 999.0) ratio = 999.0;
    delay_error = real'($signed(corr_delay)) - real'($signed(bar(index, B_DELAY)[15:0]));
    if (delay_error < 0.0) delay_error = -delay_error;
    if (bar(index, B_DELAY_LSB) != DELAY_UNCHECKED && delay_error / real'(bar(index, B_DELAY_LSB)) > ratio) begin
      ratio = delay_error / real'(bar(index, B_DELAY_LSB));
      if (ratio > 999.0) ratio = 999.0;
    end
    $display("bar %0d (%0d): visit %0d word %04h %04h %04h against %04h %04h %04h, gain error %0.5f of %0.5f, delay %0.0f of %0d lsb",
             index, bar(index, B_GROUP), bar(index, B_VISIT), corr_gain_i, corr_gain_q, corr_delay,
             bar(index, B_GAIN_I)[15:0], bar(index, B_GAIN_Q)[15:0], bar(index, B_DELAY)[15:0], gain_error,
             real'(bar(index, B_GAIN_PPM)) * 1.0e-6, delay_error, bar(index, B_DELAY_LSB));
    return ratio;
  endfunction

  // load the case
  initial begin
    int fd;
    load_error = 1'b0;
    if (!$value$plusargs("test=%s", case_dir)) case_dir = "none";
    case_dir = {`CASE_ROOT, case_dir, "/"};
    fd = $fopen({case_dir, "expect.hex"}, "r");
    if (fd == 0) begin
      load_error = 1'b1;
      visit_count = 0;
    end else begin
      $fclose(fd);
      $readmemh({case_dir, "run.hex"}, run_words);
      $readmemh({case_dir, "expect.hex"}, expect_words);
      visit_count = int'(run_words[RUN_VISITS]);
    end
    bar_count = load_error ? 0 : int'(run_words[RUN_BARS]);
    if (bar_count > MAX_BARS) begin
      load_error = 1'b1;
      bar_count = 0;
    end
    if (bar_count != 0) begin
      fd = $fopen({case_dir, "bars.hex"}, "r");
      if (fd == 0) begin
        load_error = 1'b1;
        bar_count = 0;
      end else begin
        $fclose(fd);
        $readmemh({case_dir, "bars.hex"}, bar_words);
      end
    end
    timed_run = 1'b0;
    for (int v = 0; v < visit_count; v++) begin
      if ((expected(v, E_FLAGS) & EXPECT_TIMED) != 0) timed_run = 1'b1;
    end
    musts_missing = 0;
    for (int v = 0; v < visit_count; v++) begin
      if (expected(v, E_CLASS) == CLASS_MUST) musts_missing++;
    end
    for (int v = 0; v < MAX_VISITS; v++) begin
      closed_cycle[v] = 0;
      matched[v] = 1'b0;
    end
  end

  // stamp the last sample of each visit in core cycles
  initial closed_seen = 0;
  always @(posedge clk_core) begin
    while (closed_seen < visits_closed) begin
      closed_cycle[closed_seen] = core_cycle;
      closed_seen++;
    end
  end

  // Words still in the crossing may leave until the sample side has seen the reset.
  localparam int RECOVERY_EDGES = 16;
  int edges_since_release;
  int releases_seen;

  initial begin
    edges_since_release = 0;
    releases_seen = 0;
  end

  always @(posedge clk_sample) begin
    if (resets_done != releases_seen) begin
      releases_seen = resets_done;
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
  end

  // The east registers hold the last word between words and clear with the sample reset.
  logic [85:0] held_word;
  int sample_reset_edges;
  int edges_since_reset;

  initial begin
    held_word = '0;
    sample_reset_edges = 0;
    edges_since_reset = 0;
  end

  always @(posedge clk_sample) begin
    logic [85:0] port_word;
    port_word = {corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time};
    // The synchronized reset follows the port by up to three edges at each end.
    if (!rst_sample_n) begin
      sample_reset_edges++;
      edges_since_reset = 0;
    end else begin
      sample_reset_edges = 0;
      if (edges_since_reset < 1000) edges_since_reset++;
    end
    if (sample_reset_edges >= 4) held_word = '0;
    // Expect the cleared word when checking starts, whatever the random start held before
    // the power-on reset acted
    if (!check_enable) held_word = '0;
    if (check_enable && corr_valid === 1'b0) begin
      if (port_word !== held_word && !((sample_reset_edges > 0 || edges_since_reset <= 4) && port_word === '0)) begin
        $display("ERROR east: outputs changed to %h without corr_valid at %0t (held %h)", port_word, $time, held_word);
        errors++;
        held_word = port_word;
      end
      if ((sample_reset_edges > 0 || edges_since_reset <= 4) && port_word === '0) held_word = '0;
    end
    if (corr_valid === 1'b1) held_word = port_word;
  end

  // check every sample cycle
  initial begin
    errors = 0;
    words_seen = 0;
    latency_last = 0;
    latency_max = 0;
    first_word_cycle = 0;
    last_word_cycle = 0;
    first_word_visit = 0;
    last_word_visit = 0;
    timed_words = 0;
    bars_held = 0;
    bar_ratio_max = 0.0;
    next_visit = 0;
  end

  // A bar whose visit must send a word and sent none fails at the end of the run
  function automatic int bars_unsent();
    int count;
    count = 0;
    for (int b = 0; b < bar_count; b++) begin
      if ((bar(b, B_KIND) & BAR_MUST_SEND) != 0 && !matched[int'(bar(b, B_VISIT))]) begin
        $display("ERROR east: visit %0d of bar %0d sent no correction", bar(b, B_VISIT), b);
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk_sample) begin
    int found;
    int latency;
    real ratio;
    if (check_enable) begin
      if ($isunknown(corr_valid)) begin
        $display("ERROR east: corr_valid unknown at %0t", $time);
        errors++;
      end else if (corr_valid) begin
        if ($isunknown({corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time})) begin
          $display("ERROR east: correction word has unknown bits at %0t", $time);
          errors++;
        end

        // find the visit by chain and apply time
        found = -1;
        for (int v = next_visit; v < visit_count && found < 0; v++) begin
          if (expected(v, E_CHAIN) == 32'(corr_chain) && expected(v, E_TIME) == corr_time) found = v;
        end

        if (found < 0) begin
          $display("ERROR east: unexpected correction chain %0d time %08h at %0t", corr_chain, corr_time, $time);
          errors++;
        end else begin
          for (int v = next_visit; v < found; v++) begin
            if (expected(v, E_CLASS) == CLASS_MUST && !matched[v]) begin
              $display("ERROR east: visit %0d (chain %0d) has no correction, visit %0d came first", v, expected(v, E_CHAIN), found);
              errors++;
            end
          end
          if (found >= visits_closed) begin
            $display("ERROR east: correction for visit %0d before its capture ended", found);
            errors++;
          end
          if (expected(found, E_CLASS) == CLASS_NONE || expected(found, E_CLASS) == CLASS_ABORTED) begin
            $display("ERROR east: correction from dropped visit %0d (chain %0d)", found, corr_chain);
            errors++;
          end else if (!word_matches(found, 0) && !(expected(found, E_HAS_ALT) != 0 && word_matches(found, 1))) begin
            $display("ERROR east: visit %0d chain %0d word %04h %04h %04h, expected %04h %04h %04h", found, corr_chain,
                     corr_gain_i, corr_gain_q, corr_delay,
                     expected(found, E_GAIN_I)[15:0], expected(found, E_GAIN_Q)[15:0], expected(found, E_DELAY)[15:0]);
            errors++;
          end
          if (expected(found, E_DEADLINE) != 0 && (resets_done > int'(expected(found, E_DEADLINE)) ||
              (resets_done == int'(expected(found, E_DEADLINE)) && edges_since_release > RECOVERY_EDGES))) begin
            $display("ERROR east: correction from visit %0d after the reset that aborted it", found);
            errors++;
          end
          if (expected(found, E_CLASS) == CLASS_MUST) musts_missing--;
          matched[found] = 1'b1;
          next_visit = found + 1;
          // Only words that were due count towards the latency.
          if (expected(found, E_CLASS) == CLASS_MUST || expected(found, E_CLASS) == CLASS_MAYBE) begin
            latency = int'(core_cycle - closed_cycle[found]);
            latency_last = latency;
            if (latency > latency_max) latency_max = latency;
          end
          if (!timed_run || (expected(found, E_FLAGS) & EXPECT_TIMED) != 0) begin
            if (timed_words == 0) begin
              first_word_cycle = core_cycle;
              first_word_visit = found;
            end
            last_word_cycle = core_cycle;
            last_word_visit = found;
            timed_words++;
          end
          words_seen++;

          // bars of this visit
          for (int b = 0; b < bar_count; b++) begin
            if (int'(bar(b, B_VISIT)) == found) begin
              if ((bar(b, B_KIND) & BAR_NO_WORD) != 0) ratio = 999.0;
              else ratio = bar_ratio(b);
              bars_held++;
              if (ratio > bar_ratio_max) bar_ratio_max = ratio;
              if ((bar(b, B_KIND) & BAR_NO_WORD) != 0) begin
                $display("ERROR east: visit %0d sent a correction that its bar %0d forbids", found, b);
                errors++;
              end else if (ratio > 1.0) begin
                $display("ERROR east: visit %0d misses its bar %0d by a ratio of %0.3f", found, b, ratio);
                errors++;
              end
            end
          end
        end
      end
    end
  end

endmodule
