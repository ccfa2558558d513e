// ------------------------------------------------------------------------------
// rbe_scan_ports.sv    Falling-edge retiming of the scan ports
// ------------------------------------------------------------------------------

module rbe_scan_ports (
  input  logic        clk,
  input  logic        pclk,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int CORE_CHAINS = 15;

  logic [15:0] scan_in_retime;
  logic [15:0] scan_out_retime;

  // Chains 0 to 14, core clock
  always_ff @(negedge clk) begin
    scan_in_retime[CORE_CHAINS-1:0] <= scan_in[CORE_CHAINS-1:0] & {CORE_CHAINS{scan_mode}};
    scan_out_retime[CORE_CHAINS-1:0] <= scan_in_retime[CORE_CHAINS-1:0];
  end

  // Chain 15, APB clock
  always_ff @(negedge pclk) begin
    scan_in_retime[15] <= scan_in[15] & scan_mode;
    scan_out_retime[15] <= scan_in_retime[15];
  end

  assign scan_out = scan_out_retime & {16{scan_mode}};

endmodule
