// Crossing status of one domain

module cal_link_state (
  input  logic clk,
  input  logic rst,
  input  logic idle,
  input  logic other_ready,
  output logic ready,
  output logic link_abort,
  output logic link_clear
);

  typedef enum logic [1:0] {
    DOWN = 2'b00,
    UP   = 2'b10,
    RUN  = 2'b11
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        ready_next;
  logic        seen_down;
  logic [1:0]  hold;
  logic        settled;

  // Leave a down state only after the status has been low for four cycles, counted from
  // the first sight of the other side down. Four core cycles outlast a sample period at both
  // grades (4.0 ns at 1 GHz against 2.03 ns), so the other side cannot miss the low level, and
  // the pointers cleared by it (the commit count two edges after the clear level) are at zero
  // before the status rises.
  assign settled = !ready && hold == 2'd3;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      UP: begin
        if (other_ready) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!other_ready) begin
          state_next = DOWN;
        end
      end
      default: begin
        if (idle && settled) begin
          state_next = UP;
        end
      end
    endcase
    if (rst) begin
      state_next = DOWN;
    end
  end

  // Count the cycles of a reset. The status and its counter have no reset of their own,
  // because a reset must not cut a high level short; from the third reset cycle on the
  // level has been high for four cycles at least, so it is then cleared outright.
  logic [1:0] reset_run;
  logic       reset_long;

  always_ff @(posedge clk) begin
    reset_run <= rst ? {reset_run[0], 1'b1} : 2'b00;
  end

  assign reset_long = rst && reset_run == 2'b11;

  // Keep the status high for four cycles as well, even through a reset. A side that is
  // reset just after it rose is then still seen up and then down by the other side.
  assign ready_next = !reset_long && (state_next[1] || (ready && hold != 2'd3));

  // Register the status and the levels
  always_ff @(posedge clk) begin
    state <= state_next;
    ready <= ready_next;
    link_abort <= state_next != RUN;
    link_clear <= state_next != RUN && !other_ready;
  end

  // Count the cycles of the status level
  always_ff @(posedge clk) begin
    if (reset_long || ready_next != ready) begin
      hold <= 2'd0;
    end else if ((ready || seen_down) && hold != 2'd3) begin
      hold <= hold + 2'd1;
    end
  end

  // Track whether the other side has been down since this side last ran. Pointers that
  // cross are cleared only while the other side is down, so that it never sees them step
  // back while it runs.
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      seen_down <= 1'b0;
    end else if (!other_ready) begin
      seen_down <= 1'b1;
    end
  end

endmodule
