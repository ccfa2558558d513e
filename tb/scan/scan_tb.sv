// ------------------------------------------------------------------------------
// scan_tb.sv    Scan shift bench for the stitched netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS      = 16;
  localparam int CORE_CHAINS = 15;

  // Tester timing
  localparam real PERIOD       = 5.0;   // ns, clk and pclk in mode shift
  localparam real WINDOW_FIRST = 3.5;   // ns after a rising edge, half period plus 1.0 ns hold margin
  localparam real WINDOW_LAST  = 5.0;   // ns after a rising edge
  localparam real PCLK_LAG     = 1.0;   // ns, pclk edges after clk edges
  localparam real FIRST_EDGE   = 10.0;  // ns, rising edge 0 of clk
  localparam real PROBE_DELAY  = 1.25;  // ns after a rising edge, inside the high phase

  `include "scan_chains.svh"

  // ------------------------------------------------------------------------------
  // Design in mode shift
  // ------------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         n_tready;
  wire  [63:0] s_tdata;
  wire  [7:0]  s_tuser;
  wire         s_tlast;
  wire         s_tvalid;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  // Resets held inactive, as in the shift constraints
  rbe dut (
    .clk       (clk),
    .rst_n     (1'b1),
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
    .presetn   (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  wire [PROBES-1:0] probe;
  `include "scan_probes.svh"

  // ------------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------------

  initial begin
    #(FIRST_EDGE - PERIOD / 2);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(FIRST_EDGE + PCLK_LAG - PERIOD / 2);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  function automatic real edge_time(int domain, int edge_index);
    return FIRST_EDGE + (domain == 1 ? PCLK_LAG : 0.0) + edge_index * PERIOD;
  endfunction

  // ------------------------------------------------------------------------------
  // Tables and settings
  // ------------------------------------------------------------------------------

  logic [15:0] pattern [CYCLES];
  logic [27:0] probe_table [PROBES];
  real in_delay;
  real out_delay;
  int  errors;
  int  bits_checked;
  longint probes_checked;

  initial begin
    $readmemh("scan_pattern.mem", pattern);
    $readmemh("scan_probes.mem", probe_table);
    if ($isunknown(pattern[CYCLES-1]) || $isunknown(probe_table[PROBES-1])) begin
      $display("SCAN FAIL tables not read");
      $fatal(1);
    end
    if (!$value$plusargs("in_delay_ns=%f", in_delay) || !$value$plusargs("out_delay_ns=%f", out_delay)) begin
      $display("SCAN FAIL +in_delay_ns and +out_delay_ns are required");
      $fatal(1);
    end
    $display("tester: period %.1f ns, scan_in driven %.2f ns and scan_out strobed %.2f ns after each rising edge",
             PERIOD, in_delay, out_delay);
    $display("tester: window %.1f to %.1f ns, pclk %.1f ns behind clk, %0d shift cycles",
             WINDOW_FIRST, WINDOW_LAST, PCLK_LAG, CYCLES);
    if (in_delay < WINDOW_FIRST || in_delay > WINDOW_LAST || out_delay < WINDOW_FIRST || out_delay > WINDOW_LAST)
      $display("tester: delay outside the window");
  end

  function automatic chain_domain(int chain);
    return chain >= CORE_CHAINS;
  endfunction

  // ------------------------------------------------------------------------------
  // Tester, one process a domain
  // ------------------------------------------------------------------------------

  // A bit driven after rising edge e is strobed after edge e+L+1 for a chain
  // of L scan flip-flops.
  task automatic drive(int domain);
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      #(edge_time(domain, edge_index) + in_delay - $realtime);
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_domain(chain) == domain)
          scan_in[chain] = pattern[edge_index][chain];
    end
  endtask

  task automatic strobe(int domain);
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      #(edge_time(domain, edge_index) + out_delay - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        if (chain_domain(chain) != domain)
          continue;
        bit_index = edge_index - LENGTH[chain] - 1;
        if (bit_index < 0)
          continue;
        expected = pattern[bit_index][chain] ^ INVERT[chain];
        bits_checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("SCAN FAIL chain %0d strobe after edge %0d: scan_out %b, expected %b (bit %0d)",
                     chain, edge_index, scan_out[chain], expected, bit_index);
        end
      end
    end
  endtask

  // Every register of the chain order holds the bit that its position
  // implies, which ties the chain file to the netlist.
  task automatic probe_state(int domain);
    for (int edge_index = FULL_CYCLE; edge_index < CYCLES; edge_index++) begin
      #(edge_time(domain, edge_index) + PROBE_DELAY - $realtime);
      for (int index = 0; index < PROBES; index++) begin
        int chain;
        int age;
        logic expected;
        chain = probe_table[index][20:16];
        if (chain_domain(chain) != domain)
          continue;
        age = probe_table[index][15:0];
        expected = pattern[edge_index - age][chain] ^ probe_table[index][24];
        probes_checked++;
        if (probe[index] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("SCAN FAIL chain %0d register %0d after edge %0d: %b, expected %b",
                     chain, index, edge_index, probe[index], expected);
        end
      end
    end
  endtask

  initial begin
    #0;
    fork
      drive(0);
      drive(1);
      strobe(0);
      strobe(1);
      probe_state(0);
      probe_state(1);
    join

    $display("scan: %0d scan_out bits and %0d register states checked, %0d errors",
             bits_checked, probes_checked, errors);
    if (errors == 0 && bits_checked > 0 && probes_checked > 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

endmodule
