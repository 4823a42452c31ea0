// One-step delay for proofs

module step_hold (
  input  wire d,
  output reg  q
);

  always @($global_clock)
    q <= d;

endmodule
