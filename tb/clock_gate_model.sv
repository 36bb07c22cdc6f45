// behavioural model of the kit's clock-gate cell, for builds outside sign-off
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input wire CLK,
  input wire ENA,
  input wire SE
);

  logic open_gate;

  always_latch if (!CLK) open_gate = ENA | SE;

  assign GCLK = CLK & open_gate;

endmodule
