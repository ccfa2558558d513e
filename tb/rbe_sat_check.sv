// ------------------------------------------------------------------------------
// rbe_sat_check.sv    Saturation flags against each strip's DONE
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module rbe_sat_check (
  input logic       clk,
  input logic       rst_n,
  input logic       dw_valid,
  input logic       dw_clip,
  input logic       dw_clip_bank,
  input logic       pw_valid,
  input logic       pw_clip,
  input logic       pw_clip_bank,
  input logic [1:0] dw_saturated_bank,
  input logic [1:0] pw_saturated_bank,
  input logic       strip_done,
  input logic       strip_done_bank,
  input logic       dw_saturated,
  input logic       pw_saturated
);

  // Clips seen per bank since its last DONE
  logic [1:0] dw_seen = '0;
  logic [1:0] pw_seen = '0;

  // Set at a bank's DONE, cleared by its next depthwise result
  logic [1:0] finished = '0;

  int cycle = 0;
  bit reset_seen = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL saturation check: %s (clk cycle %0d, %0t ps)", message, cycle, $time);
    $error("%s", message);
    $finish;
  endtask

  always @(posedge clk) begin
    logic bank;
    cycle++;
    if (!rst_n || !reset_seen) begin
      reset_seen |= !rst_n;
      dw_seen = '0;
      pw_seen = '0;
      finished = '0;
    end else begin
      if ($isunknown({strip_done, dw_saturated, pw_saturated}))
        fail("unknown DONE or saturation pulse");

      // The flags must hold every clip of the strip, its last one included,
      // in the cycle in which DONE reads them
      if (strip_done) begin
        bank = strip_done_bank;
        if (pw_valid && pw_clip_bank == bank)
          fail($sformatf("pointwise output of bank %0d in the cycle of its DONE", bank));
        if (dw_saturated_bank[bank] !== dw_seen[bank] || pw_saturated_bank[bank] !== pw_seen[bank])
          fail($sformatf("DONE of bank %0d reads flags dw %b pw %b, clips seen dw %b pw %b",
                         bank, dw_saturated_bank[bank], pw_saturated_bank[bank],
                         dw_seen[bank], pw_seen[bank]));
        if (dw_saturated !== dw_seen[bank] || pw_saturated !== pw_seen[bank])
          fail($sformatf("DONE of bank %0d sends events dw %b pw %b, clips seen dw %b pw %b",
                         bank, dw_saturated, pw_saturated, dw_seen[bank], pw_seen[bank]));
        $display("saturation check: DONE of bank %0d, dw %b pw %b, other bank dw %b pw %b",
                 bank, dw_seen[bank], pw_seen[bank], dw_seen[!bank], pw_seen[!bank]);
        dw_seen[bank] = 1'b0;
        pw_seen[bank] = 1'b0;
        finished[bank] = 1'b1;
      end else if (dw_saturated || pw_saturated)
        fail("saturation event sent without DONE");

      if (pw_valid && finished[pw_clip_bank])
        fail($sformatf("pointwise output of bank %0d after its DONE", pw_clip_bank));
      if (dw_valid)
        finished[dw_clip_bank] = 1'b0;
      if (dw_valid && dw_clip)
        dw_seen[dw_clip_bank] = 1'b1;
      if (pw_valid && pw_clip)
        pw_seen[pw_clip_bank] = 1'b1;
    end
  end

endmodule

bind rbe rbe_sat_check u_sat_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .dw_valid          (dw_result_valid[0]),
  .dw_clip           (dw_clip),
  .dw_clip_bank      (dw_clip_bank),
  .pw_valid          (pw_clip_valid[0]),
  .pw_clip           (pw_clip_any),
  .pw_clip_bank      (pw_clip_bank),
  .dw_saturated_bank (dw_saturated_bank),
  .pw_saturated_bank (pw_saturated_bank),
  .strip_done        (strip_done),
  .strip_done_bank   (strip_done_bank),
  .dw_saturated      (dw_saturated),
  .pw_saturated      (pw_saturated)
);
