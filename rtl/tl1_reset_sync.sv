// Reset synchronizer

module tl1_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;

  // Both edges of the reset pass through two flops, so no running register sees the pin change mid-cycle.
  always_ff @(posedge clk) begin
    stage_first <= reset_in_n;
    stage_second <= stage_first;
  end

  // Bypass the flops in test mode so that the pin controls the reset directly
  assign reset_out = scan_mode ? ~reset_in_n : ~stage_second;

endmodule
