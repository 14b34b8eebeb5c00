// Filter visit sequencer

module ekf_sequencer
  import ekf_pkg::*;
#(
  parameter int TO_FIXED_LATENCY = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          abort,
  input  logic          visit_ready,
  input  logic [5:0]    visit_chain,
  input  logic [31:0]   visit_time,
  input  logic [31:0]   visit_epoch,
  input  logic [15:0]   visit_dropped,
  output logic          visit_take,
  input  logic [63:0]   chain_valid,
  input  logic [64*CHAIN_STATE_BITS-1:0] chain_state,
  output logic          valid_write,
  output logic [CHAIN_STATE_BITS-1:0] state_value,
  output logic          config_load,
  input  logic [31:0]   init_delay,
  input  logic [1023:0] registers,
  output logic          record_load,
  output logic          convert_valid,
  output logic [31:0]   convert_value,
  input  logic [31:0]   convert_result,
  output logic          corr_start,
  output logic [7:0]    corr_delay_int,
  output logic [15:0]   corr_delay_frac,
  output logic [31:0]   corr_delay,
  input  logic          corr_done,
  output logic          program_start,
  output logic          acc_ready,
  input  logic          end_pulse,
  input  logic          restart,
  input  logic          low,
  input  logic          raised,
  input  logic          outside,
  input  logic          mismatch,
  input  logic          unsettled,
  input  logic          close,
  input  logic          still,
  input  logic          gate_off,
  input  logic          acquire,
  input  logic          result_valid,
  input  logic [1:0]    result_dest,
  input  logic [31:0]   result_data,
  output logic          ram_read,
  output logic          ram_write,
  output logic [5:0]    chain,
  output logic [31:0]   time_word,
  output logic [31:0]   epoch_word,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [15:0]   out_gain_i,
  output logic [15:0]   out_gain_q,
  output logic [15:0]   out_delay,
  output logic [31:0]   out_time,
  output logic [31:0]   visits,
  output logic [31:0]   rejected,
  output logic [15:0]   dropped,
  output logic          engine_idle
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    LOAD,
    CONVERT,
    RUN,
    FINISH,
    OUTPUT
  } state_t;

  localparam logic signed [31:0] DELAY_LOW = -32'sd2097152;
  localparam logic signed [31:0] DELAY_HIGH = 32'sd2097151;

  state_t state;
  logic [3:0] wait_count;
  logic was_valid;
  logic [CHAIN_STATE_BITS-1:0] was_state;
  logic settled;
  logic reject;
  logic rejecting;
  logic sent;
  logic bad;
  logic keep;
  logic out_pending;
  logic signed [31:0] clamped;

  // Take a visit when idle
  assign ram_read = state == IDLE && visit_ready && !abort;
  assign record_load = state == LOAD;
  assign convert_valid = state == CONVERT && wait_count == 4'd0;
  assign convert_value = was_valid ? registers[R_DELAY*32 +: 32] : init_delay;
  assign engine_idle = state == IDLE;

  // Check the state, the covariance and the gain correction for infinity and NaN
  always_comb begin
    bad = 1'b0;
    for (int r = 0; r < 14; r++) begin
      bad = bad || registers[r*32 + 23 +: 8] == 8'hFF;
    end
    bad = bad || registers[R_GAIN_I*32 + 23 +: 8] == 8'hFF;
    bad = bad || registers[R_GAIN_Q*32 + 23 +: 8] == 8'hFF;
  end

  // A young chain is followed as with the gate off, and a checked chain (an acquired chain whose
  // next visit passed the check, but not close with a still delay) is judged by the check, until settled
  // visits confirm either: one for a checked chain, two in a row for a young one
  assign settled = !unsettled && !raised && !mismatch;

  // Reject a measured visit that the gate of its chain state does not pass
  always_comb begin
    if (restart || low || gate_off) begin
      reject = 1'b0;
    end else if (was_state == CHAIN_ACQUIRED || was_state == CHAIN_CHECKED) begin
      reject = mismatch;
    end else if (was_state == CHAIN_YOUNG || was_state == CHAIN_YOUNG_ONCE) begin
      reject = 1'b0;
    end else begin
      // The delay step test can raise p22 on a glitch too, and the raise shrinks n, so a raised
      // visit is judged by the check against the predicted response alone
      reject = raised ? mismatch : outside;
    end
  end

  // Drop the record of a restart without power, of a rejection, and every non-finite one
  assign keep = !bad && !(restart && low) && !reject;
  assign valid_write = state == FINISH;
  assign ram_write = state == FINISH && keep && !abort;

  // Next chain state, whose code holds the valid bit. A rejection after an acquisition leaves code 3,
  // so that the next acquisition of the chain is followed as a young chain and not checked again
  // against a response taken as far from the chain's delay as before.
  always_comb begin
    if (reject) begin
      if (was_state == CHAIN_CONFIRMED || was_state == CHAIN_CHECKED) begin
        state_value = CHAIN_SUSPECT;
      end else if (was_state == CHAIN_ACQUIRED) begin
        state_value = CHAIN_RETRY;
      end else begin
        state_value = CHAIN_INVALID;
      end
    end else if (!keep) begin
      state_value = CHAIN_INVALID;
    end else if (restart) begin
      state_value = acquire && was_state != CHAIN_RETRY ? CHAIN_ACQUIRED : CHAIN_YOUNG;
    end else if (low) begin
      state_value = was_state;
    end else if (was_state == CHAIN_ACQUIRED) begin
      // P after an acquisition is too wide for n to mean anything yet. A check value under 1/32 of
      // its limit and a delay innovation within three standard deviations of the delay noise show a
      // chain near the delay it was acquired at, which is confirmed at once.
      state_value = close && still ? CHAIN_CONFIRMED : CHAIN_CHECKED;
    end else if (was_state == CHAIN_CHECKED) begin
      state_value = settled ? CHAIN_CONFIRMED : CHAIN_CHECKED;
    end else if (was_state == CHAIN_YOUNG) begin
      state_value = settled ? CHAIN_YOUNG_ONCE : CHAIN_YOUNG;
    end else if (was_state == CHAIN_YOUNG_ONCE) begin
      state_value = settled ? CHAIN_CONFIRMED : CHAIN_YOUNG;
    end else begin
      state_value = CHAIN_CONFIRMED;
    end
  end

  // Clamp the correlator delay to [-32, 32) sample periods
  always_comb begin
    if ($signed(convert_result) < DELAY_LOW) begin
      clamped = DELAY_LOW;
    end else if ($signed(convert_result) > DELAY_HIGH) begin
      clamped = DELAY_HIGH;
    end else begin
      clamped = $signed(convert_result);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      wait_count <= '0;
      visit_take <= 1'b0;
      config_load <= 1'b0;
      corr_start <= 1'b0;
      program_start <= 1'b0;
      acc_ready <= 1'b0;
      out_pending <= 1'b0;
    end else begin
      visit_take <= 1'b0;
      config_load <= 1'b0;
      corr_start <= 1'b0;
      program_start <= 1'b0;
      if (corr_done) begin
        acc_ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (visit_ready) begin
            visit_take <= 1'b1;
            config_load <= 1'b1;
            acc_ready <= 1'b0;
            state <= TAKE;
          end
        end
        TAKE: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= CONVERT;
        end
        CONVERT: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(TO_FIXED_LATENCY)) begin
            wait_count <= '0;
            corr_start <= 1'b1;
            program_start <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (end_pulse) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= keep ? OUTPUT : IDLE;
        end
        default: begin
          if (out_ready) begin
            out_pending <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
      if (out_pending) begin
        out_pending <= 1'b0;
      end
    end
  end

  // Send the correction one cycle after the FIFO shows room
  assign out_valid = out_pending && !abort;

  // Descriptor copy
  always_ff @(posedge clk) begin
    if (visit_take) begin
      chain <= visit_chain;
      time_word <= visit_time;
      epoch_word <= visit_epoch;
      was_valid <= chain_valid[visit_chain];
      was_state <= chain_state[visit_chain*CHAIN_STATE_BITS +: CHAIN_STATE_BITS];
    end
    if (state == CONVERT && wait_count == 4'(TO_FIXED_LATENCY)) begin
      corr_delay_int <= clamped[23:16];
      corr_delay_frac <= clamped[15:0];
      corr_delay <= clamped;
    end
  end

  // Correction word fields from the program
  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_dest)
        2'd0: out_gain_i <= result_data[15:0];
        2'd1: out_gain_q <= result_data[15:0];
        2'd2: out_delay <= result_data[15:0];
        default: out_time <= result_data;
      endcase
    end
  end

  // Count a sent correction or a rejection one cycle later, to keep the abort out of the counters' carry
  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
      visits <= '0;
      rejecting <= 1'b0;
      rejected <= '0;
      dropped <= '0;
    end else begin
      sent <= out_valid;
      if (sent) begin
        visits <= visits + 32'd1;
      end
      rejecting <= state == FINISH && reject && !abort;
      if (rejecting) begin
        rejected <= rejected + 32'd1;
      end
      if (visit_take) begin
        dropped <= visit_dropped;
      end
    end
  end

endmodule
