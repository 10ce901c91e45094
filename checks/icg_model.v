// Integrated clock gate model
module ICG_MODEL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enabled;

  // Latch the enable while the clock is low
  always @(*)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
