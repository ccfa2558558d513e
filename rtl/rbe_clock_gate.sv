// ------------------------------------------------------------------------------
// rbe_clock_gate.sv    Integrated clock gate wrapper
// ------------------------------------------------------------------------------

module rbe_clock_gate #(
  parameter string CELL = "ICGx1_ASAP7_75t_R"
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Cell by load
  if (CELL == "ICGx5_ASAP7_75t_SL") begin : g_x5
    ICGx5_ASAP7_75t_SL u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else if (CELL == "ICGx1_ASAP7_75t_R") begin : g_x1
    ICGx1_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_unknown
    $error("rbe_clock_gate: no cell %s", CELL);
  end

endmodule
