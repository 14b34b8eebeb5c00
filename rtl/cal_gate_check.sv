// Clock gate check: a simulation assertion, with no logic

module cal_gate_check (
  input logic clk,
  input logic gclk,
  input logic access,
  input logic test_enable
);

  // The gate is open in exactly the cycles in which its macro is accessed. The check ticks on both
  // edges of the ungated clock: at a falling edge the gated clock has been high since the rising
  // edge before it if and only if the access (or the test enable) was present at that rising edge,
  // whose sampled value is the one of the previous tick.
  a_open_when_accessed : assert property (@(edge clk)
    clk && !$isunknown($past(access || test_enable)) |-> gclk == $past(access || test_enable));

endmodule
