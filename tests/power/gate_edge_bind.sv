// Edge counters on the SRAM clock gates

// Count the window from the testbench's release of the power-on reset to the end of the run
bind cal_gate_check gate_edge_counter u_edge_counter (
  .clk     (clk),
  .gclk    (gclk),
  .counting(cal_tracker_tb.power_on_done)
);
