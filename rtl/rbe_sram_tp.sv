// ------------------------------------------------------------------------------
// rbe_sram_tp.sv    Two-port 64x64 register file wrapper with bit mask
// ------------------------------------------------------------------------------

module rbe_sram_tp #(
  parameter string GATE_CELL = "ICGx5_ASAP7_75t_SL"
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // One gate a port, each closed while the chains shift
  rbe_clock_gate #(
    .CELL (GATE_CELL)
  ) u_write_gate (
    .clk         (clk),
    .enable      (write && !scan_en),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  rbe_clock_gate #(
    .CELL (GATE_CELL)
  ) u_read_gate (
    .clk         (clk),
    .enable      (read && !scan_en),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
