// Clock-gate cell for proofs

// The latch is written as a flop on the proof's own time step, which keeps the gated clock out of a loop through
// the enable logic. It opens exactly when the cell model's latch does.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg open;

  always @($global_clock)
    open <= CLK ? open : ENA | SE;

  assign GCLK = CLK & open;

endmodule
