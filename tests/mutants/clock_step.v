// Core clock for proofs

// The clock toggles on every step of the proof, so that k steps hold k / 2 clock cycles and no step stutters.
module clock_step (
  output reg clk
);

  always @($global_clock)
    clk <= !clk;

endmodule
