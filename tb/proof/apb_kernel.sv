// ------------------------------------------------------------------------------
// apb_kernel.sv    Kernel of every configuration the APB side offers
// ------------------------------------------------------------------------------

// The ping-pong proof assumes that no configuration offered to the core has
// a kernel of 1. START is accepted only with a kernel of 3, 5 or 7, and a
// reset leaves the held copy and the core's copy at 0.
module apb_kernel (
  input  logic                 clk,
  input  logic                 pclk,
  input  logic                 preset,
  input  logic                 pgate_n,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  input  logic                 rst_n,
  input  logic                 reset,
  input  logic                 cfg_take,
  input  logic                 busy,
  input  logic                 done,
  input  logic                 load_in_strip,
  input  logic                 malformed,
  input  logic                 reserved_kind,
  input  logic                 dw_saturated,
  input  logic                 pw_saturated
);

  import rbe_pkg::*;

  // ------------------------------------------------------------------------------
  // Both resets before the first edge of their clocks
  // ------------------------------------------------------------------------------

  logic started = 1'b0;
  logic pstarted = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    pstarted <= 1'b1;
  end

  // pclk runs free, but starts low so that its first edge is a real one.
  // The core stays in reset until the APB side has taken its own, as at
  // power-on, where both resets are asserted.
  always_comb begin
    if (!started) assume (reset && !pclk);
    if (!pstarted) assume (preset && reset);
  end

  // ------------------------------------------------------------------------------
  // Design, mode func
  // ------------------------------------------------------------------------------

  cfg_t cfg;
  logic cfg_valid;

  rbe_apb u_apb (
    .pclk          (pclk),
    .preset        (preset),
    .pgate_n       (pgate_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .irq           (),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .clk           (clk),
    .reset         (reset),
    .id_known      (),
    .id_valid      (),
    .instance_id   (),
    .out_dest      (),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_take      (cfg_take),
    .busy          (busy),
    .done          (done),
    .load_in_strip (load_in_strip),
    .malformed     (malformed),
    .reserved_kind (reserved_kind),
    .dw_saturated  (dw_saturated),
    .pw_saturated  (pw_saturated)
  );

  // ------------------------------------------------------------------------------
  // Kernel never 1
  // ------------------------------------------------------------------------------

  function automatic logic kernel_held(input logic [2:0] kernel);
    return kernel == 3'd0 || kernel == 3'd3 || kernel == 3'd5 || kernel == 3'd7;
  endfunction

  always_comb begin
    if (started && pstarted) begin
      if (u_apb.start_accept) assert (u_apb.kernel_ok);
      assert (kernel_held(u_apb.cfg_hold.kernel));
      assert (kernel_held(cfg.kernel));
      if (cfg_valid) assert (cfg.kernel != 3'd1);
    end
  end

endmodule
