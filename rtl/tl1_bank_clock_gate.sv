// Data bank clock gate wrapper

module tl1_bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the 8x gate. Behind the flow's feed buffer it reaches the bank's 25 fF clock pin within 3 ps of the
  // BUFx12 that it replaces at SS and 1 ps at FF, where the 4x gate arrives 6 to 12 ps later with twice the
  // slew, and a late bank clock costs hold on the issue copies' address paths into the banks.
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
