// ------------------------------------------------------------------------------
// rbe_reset_sync.sv    Reset synchronizer with timed release stages
// ------------------------------------------------------------------------------

module rbe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic gate_n,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;
  logic timed_stage_n;
  logic timed_out_n;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Two ordinary flops carry the synchronizer output, so that assertion is
  // timed as well as release for every synchronously reset register.
  always_ff @(posedge clk) begin
    timed_stage_n <= second_stage_n;
    timed_out_n <= timed_stage_n;
  end

  // Port gating asserts with the asynchronous stage and releases only once the
  // registers are out of reset, because a pulse shorter than a clock period
  // would otherwise open the ports one edge before the registers are reset.
  assign gate_n = scan_mode ? reset_n : second_stage_n & timed_out_n;
  assign reset = scan_mode ? !reset_n : !timed_out_n;

endmodule
