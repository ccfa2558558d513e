// ------------------------------------------------------------------------------
// xcheck_tb.sv    Four-state reset bench for a gate-level netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD  = 0.666;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_LAG    = 3.1;     // ns, keeps the two clocks apart
  localparam int  RUN_CYCLES  = 300;     // clk cycles after the release, past the ID fetch (80 at most)

  `include "xcheck_probes.svh"

  // ------------------------------------------------------------------------------
  // Design in mode func, idle ports
  // ------------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;

  wire         n_tready;
  wire  [63:0] s_tdata;
  wire  [7:0]  s_tuser;
  wire         s_tlast;
  wire         s_tvalid;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [15:0] scan_out;

  rbe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .n_tdata   (64'd0),
    .n_tuser   (8'd0),
    .n_tlast   (1'b0),
    .n_tvalid  (1'b0),
    .n_tready  (n_tready),
    .s_tdata   (s_tdata),
    .s_tuser   (s_tuser),
    .s_tlast   (s_tlast),
    .s_tvalid  (s_tvalid),
    .s_tready  (1'b0),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  wire [PROBES-1:0] probe;
  `include "xcheck_probe_pins.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #PCLK_LAG;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ------------------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------------------

  int  errors;
  int  samples;
  bit  checking;
  bit  in_access;
  real reset_ns;

  int  unknown_samples [string];

  task automatic output_error(string port, string value);
    errors++;
    unknown_samples[port]++;
    if (errors <= 20)
      $display("XCHECK FAIL %s is %s at %.3f ns", port, value, $realtime);
  endtask

  // Sampled in the low phase of each clock
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(n_tready)) output_error("n_tready", $sformatf("%b", n_tready));
      if ($isunknown(s_tvalid)) output_error("s_tvalid", $sformatf("%b", s_tvalid));
      if ($isunknown(s_tlast))  output_error("s_tlast", $sformatf("%b", s_tlast));
      if ($isunknown(s_tuser))  output_error("s_tuser", $sformatf("%b", s_tuser));
      if ($isunknown(scan_out)) output_error("scan_out", $sformatf("%b", scan_out));
    end
  end

  // prdata is defined only in the access phase of a read
  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(pready))  output_error("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) output_error("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(irq))     output_error("irq", $sformatf("%b", irq));
      if (in_access && $isunknown(prdata)) output_error("prdata", $sformatf("%h", prdata));
    end
  end

  // ------------------------------------------------------------------------------
  // APB reads of the reset values
  // ------------------------------------------------------------------------------

  task automatic apb_read(logic [11:0] address, logic [31:0] expected, logic expected_error);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    paddr = address;
    pwrite = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    in_access = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 16);
    if (pready !== 1'b1)
      output_error($sformatf("pready in the read of 0x%03h", address), $sformatf("%b", pready));
    else if (prdata !== expected || pslverr !== expected_error) begin
      errors++;
      $display("XCHECK FAIL read of 0x%03h gave %h pslverr %b, expected %h pslverr %b",
               address, prdata, pslverr, expected, expected_error);
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    in_access = 1'b0;
  endtask

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  logic [PROBES-1:0] snapshot;

  function automatic string state_letter(logic value);
    return value === 1'bx ? "x" : value === 1'bz ? "z" : "k";
  endfunction

  initial begin
    int report;

    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      $display("XCHECK FAIL +reset_ns is required");
      $fatal(1);
    end
    $display("xcheck: both resets asserted from 0 to %.1f ns, clk %.3f ns, pclk %.1f ns",
             reset_ns, CLK_PERIOD, PCLK_PERIOD);

    // Every output is checked from the last clk edge before the release on
    #(reset_ns - CLK_PERIOD);
    checking = 1'b1;
    #(CLK_PERIOD);
    snapshot = probe;
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    if (n_tready !== 1'b1) begin
      errors++;
      $display("XCHECK FAIL n_tready is %b %0d clk cycles after the release", n_tready, RUN_CYCLES);
    end

    apb_read(12'h000, 32'h5242_0102, 1'b0);
    apb_read(12'h004, 32'h0000_0000, 1'b0);
    apb_read(12'h008, 32'h0000_0000, 1'b0);
    apb_read(12'h00C, 32'h0000_0000, 1'b0);
    apb_read(12'h010, 32'h0000_0000, 1'b0);
    apb_read(12'h014, 32'h0000_0000, 1'b0);
    apb_read(12'h018, 32'h0000_0000, 1'b0);
    apb_read(12'h01C, 32'h0000_0000, 1'b1);
    repeat (4) @(posedge pclk);
    checking = 1'b0;

    // State of each probe at the release and at the end
    report = $fopen("xcheck_states.txt", "w");
    if (report == 0) begin
      $display("XCHECK FAIL cannot write xcheck_states.txt");
      $fatal(1);
    end
    for (int index = 0; index < PROBES; index++)
      $fdisplay(report, "%0d %s %s", index, state_letter(snapshot[index]), state_letter(probe[index]));
    $fclose(report);

    foreach (unknown_samples[port])
      $display("xcheck: %s unknown in %0d samples", port, unknown_samples[port]);
    $display("xcheck: %0d output samples, %0d errors", samples, errors);
    if (errors == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
