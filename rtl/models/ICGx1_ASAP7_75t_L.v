// Behavioural model of the integrated clock gate for the project's own simulations.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  // enable latch, transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
