// Data macro simulation model

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  // Store writes and give read data only in the cycle after a read.
  // Any other cycle shows the inverted word, so a stage that uses stale data fails its test.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= ~mem[addr_in];
  end

endmodule
