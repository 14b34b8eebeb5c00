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

  // Status level in bit 1, so that it leaves a flop straight into the other domain
  typedef enum logic [1:0] {
    INIT = 2'b00,
    ACK  = 2'b01,
    UP   = 2'b10,
    RUN  = 2'b11
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        seen_down;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (idle && (seen_down || !other_ready)) begin
          state_next = UP;
        end
      end
      UP: begin
        if (other_ready) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!other_ready) begin
          state_next = ACK;
        end
      end
      default: begin
        if (idle && other_ready) begin
          state_next = RUN;
        end
      end
    endcase
    if (rst) begin
      state_next = INIT;
    end
  end

  // Track whether the other side has been down since this side went down. Pointers that
  // cross are cleared only while the other side is down, so that it never sees them step
  // back while it runs.
  always_ff @(posedge clk) begin
    state <= state_next;
    link_abort <= state_next != RUN;
    link_clear <= state_next != RUN && !other_ready;
    if (state[1] && !rst) begin
      seen_down <= 1'b0;
    end else if (!other_ready) begin
      seen_down <= 1'b1;
    end
  end

  assign ready = state[1];

endmodule
