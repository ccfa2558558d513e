// ------------------------------------------------------------------------------
// rbe_flag_sync.sv    Asynchronously set flag with synchronized release
// ------------------------------------------------------------------------------

module rbe_flag_sync (
  input  logic clk,
  input  logic set_n,
  input  logic scan_mode,
  output logic flag
);

  logic first_stage;
  logic second_stage;
  logic timed_stage;

  // Asynchronous set, release through two flops
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // One plain flop after the chain, so that the readers see a timed assertion
  always_ff @(posedge clk) begin
    timed_stage <= second_stage;
  end

  assign flag = scan_mode ? !set_n : timed_stage;

endmodule
