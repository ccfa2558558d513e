// ------------------------------------------------------------------------------
// clock_top.v    Free-running clock for the proofs
// ------------------------------------------------------------------------------

// One edge of clk every solver step, low in the first step, so that the
// clock gates of the design keep their latch behaviour.
module clock_top;

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  `PROOF_HARNESS harness (
    .clk (clk)
  );

endmodule
