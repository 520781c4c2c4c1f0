// -----------------------------------------------------------------------------
// clock_gate_cell.v
// Behavioural latch clock gate for long RTL runs
// -----------------------------------------------------------------------------
// Stands in for the kit's scan clock gate cell, whose primitive latch model
// slows a release 2.0 RTL run about tenfold. Place it ahead of the kit's
// library in a file list. The latch is open while CLK is low, as the cell's.
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
