// Behavioural model of the kit's clock gate for RTL simulation; the enable latch is open while CLK is low

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable;

  always_latch
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
