// Integrated clock gate

module cal_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Instantiate the kit's gate, because a behavioural latch and AND synthesize to a plain
  // latch and gate that neither timing nor the gate-level simulation treat as a clock gate
  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
