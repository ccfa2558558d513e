// ------------------------------------------------------------------------------
// skew_delay.v    Fixed delay in front of a flop's D pin
// ------------------------------------------------------------------------------

`timescale 1ps/1ps

module skew_delay #(
  parameter integer DELAY_PS = 0
) (
  input  wire a,
  output wire y
);

  generate
    if (DELAY_PS == 0) begin : g_wire
      assign y = a;
    end else begin : g_delay
      assign #(DELAY_PS) y = a;
    end
  endgenerate

endmodule
