// Data bank clock gate wrapper

module tl1_bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use a gate of the drive of the BUFx12 that it replaces, since an ICGx1 into the bank's 25 fF clock pin
  // arrives about 43 ps later at FF, where the issue copies' address paths into the banks hold by 8 ps.
  ICGx4DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
