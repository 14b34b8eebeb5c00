// Integrated clock gate

module cal_clock_gate #(
  // A gate that drives an SRAM clock pin alone takes the strong single-stage size, which is
  // about as fast as the clock buffer that it replaces and needs about 50 ps of enable setup
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Instantiate the kit's gate, because a behavioural latch and AND synthesize to a plain
  // latch and gate that neither timing nor the gate-level simulation treat as a clock gate
  if (STRONG) begin : g_cell
    ICGx4_ASAP7_75t_L u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gclk)
    );
  end else begin : g_cell
    ICGx1_ASAP7_75t_R u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gclk)
    );
  end

endmodule
