// Simulation model of the kit clock gate, for the project's own runs outside signoff.
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule
