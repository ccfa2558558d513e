// ------------------------------------------------------------------------------
// rbe.sv    Fused reparameterized block engine, top level
// ------------------------------------------------------------------------------

module rbe #(
  parameter int LANES = 4
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Chain in, north
  input  logic [63:0] n_tdata,
  input  logic [7:0]  n_tuser,
  input  logic        n_tlast,
  input  logic        n_tvalid,
  output logic        n_tready,

  // Chain out, south
  output logic [63:0] s_tdata,
  output logic [7:0]  s_tuser,
  output logic        s_tlast,
  output logic        s_tvalid,
  input  logic        s_tready,

  // APB slave
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
