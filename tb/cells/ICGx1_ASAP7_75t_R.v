// Clock gate cell model

// The enable is latched with a nonblocking assignment while the clock is
// low, so that registers clocked by the gated clock, whose outputs may feed
// the enable, cannot change the latch in the time step of the rising edge.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable;

  // Follow the enables while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
