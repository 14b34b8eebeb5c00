// Clock gate edge counter

module gate_edge_counter (
  input logic clk,
  input logic gclk,
  input logic counting
);

  timeunit 1ns;
  timeprecision 1ps;

  longint clock_edges = 0;
  longint gated_edges = 0;
  longint clock_window = 0;
  longint gated_window = 0;
  realtime window_start = 0;

  // Count only edges that end high, so that a gate whose enable is still unknown before reset
  // adds no edge on its way from 0 to x.
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      clock_edges++;
      if (counting === 1'b1) clock_window++;
    end
  end

  always @(posedge counting) window_start = $realtime;

  always @(posedge gclk) begin
    if (gclk === 1'b1) begin
      gated_edges++;
      if (counting === 1'b1) gated_window++;
    end
  end

  final begin
    $display("gate_share: %m %0d %0d %0d %0d %0.3f %0.3f", clock_edges, gated_edges, clock_window, gated_window,
             window_start, $realtime);
  end

endmodule
