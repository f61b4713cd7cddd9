// Clock gate models for the equivalence check

// Model each gate as its enable logic alone. Both sides of the check instantiate the same gates, so the
// latch that holds the enable through the high phase does not change what is compared.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

module ICGx8DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
