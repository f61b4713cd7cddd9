// Tag macro simulation model

module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];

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
