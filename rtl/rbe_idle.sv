// ------------------------------------------------------------------------------
// rbe_idle.sv    Idle clock gate of the strip units
// ------------------------------------------------------------------------------

module rbe_idle #(
  parameter int    HOLD_OFF  = 8,
  parameter string GATE_CELL = "ICGx5_ASAP7_75t_SL"
) (
  input  logic clk,
  input  logic reset_gate_n,
  input  logic reset,
  input  logic presetn,
  input  logic scan_en,

  // Activity
  input  logic cfg_valid,
  input  logic busy,
  input  logic in_valid,
  input  logic obuf_empty,
  input  logic weights_quiet,

  output logic gate_open,
  output logic gated_clk
);

  // APB reset seen from the core clock
  logic apb_reset;

  rbe_sync u_apb_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (!presetn),
    .sync_out (apb_reset)
  );

  // Open condition
  logic                        active;
  logic [$clog2(HOLD_OFF+1)-1:0] hold_count;

  assign active = !reset_gate_n || reset || apb_reset || cfg_valid || busy || in_valid || !obuf_empty || !weights_quiet;

  // The gated registers are reset synchronously, so the branch opens with the
  // asynchronous reset stage, one edge before the reset itself, and stays open
  // through either reset and for the hold-off after the release.
  always_ff @(posedge clk) begin
    if (active) begin
      hold_count <= ($clog2(HOLD_OFF+1))'(HOLD_OFF);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Enable register straight into the gate
  always_ff @(posedge clk) begin
    gate_open <= active || hold_count != '0;
  end

  rbe_clock_gate #(
    .CELL (GATE_CELL)
  ) u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
