// ------------------------------------------------------------------------------
// rbe_sram_sp.sv    Single-port 256x64 SRAM wrapper
// ------------------------------------------------------------------------------

module rbe_sram_sp #(
  parameter string GATE_CELL = "ICGx5_ASAP7_75t_SL"
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro is clocked only in cycles with an access. It is on no scan
  // chain, so its gate stays closed while the chains shift.
  rbe_clock_gate #(
    .CELL (GATE_CELL)
  ) u_gate (
    .clk         (clk),
    .enable      (enable && !scan_en),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
