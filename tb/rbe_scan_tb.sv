// ------------------------------------------------------------------------------
// rbe_scan_tb.sv    Scan port retiming bench on the RTL
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module rbe_scan_tb;

  // Shift clock and tester delay after each rising edge
  localparam real PERIOD_NS = 5.0;
  localparam real STROBE_NS = 4.0;
  localparam int  SHIFTS    = 256;

  // ------------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] n_tdata = '0;
  logic [7:0]  n_tuser = '0;
  logic        n_tlast = 1'b0;
  logic        n_tvalid = 1'b0;
  logic        n_tready;
  logic [63:0] s_tdata;
  logic [7:0]  s_tuser;
  logic        s_tlast;
  logic        s_tvalid;
  logic        s_tready = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rbe dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .n_tdata  (n_tdata),
    .n_tuser  (n_tuser),
    .n_tlast  (n_tlast),
    .n_tvalid (n_tvalid),
    .n_tready (n_tready),
    .s_tdata  (s_tdata),
    .s_tuser  (s_tuser),
    .s_tlast  (s_tlast),
    .s_tvalid (s_tvalid),
    .s_tready (s_tready),
    .pclk     (pclk),
    .presetn  (presetn),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .irq      (irq),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ------------------------------------------------------------------------------
  // Clocks, both at the shift period and in phase
  // ------------------------------------------------------------------------------

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL scan: %s (%0t ps)", message, $time);
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ------------------------------------------------------------------------------
  // Shift: a bit driven after rising edge e is strobed after edge e+2
  // ------------------------------------------------------------------------------

  logic [15:0] driven [$];
  logic [31:0] random_state = 32'h2468_ACE1;
  int          seed = 1;

  task automatic shift(input bit mode, input int count);
    logic [15:0] expected;
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #(STROBE_NS);
      if (!mode && scan_out !== 16'h0000)
        fail($sformatf("scan_out %h in mode func", scan_out));
      if (mode && driven.size() >= 2) begin
        expected = driven[driven.size() - 2];
        if (scan_out !== expected)
          fail($sformatf("scan_out %h, expected %h driven two edges earlier", scan_out, expected));
      end
      random_state = next_random(random_state);
      scan_in = random_state[23:8];
      driven.push_back(mode ? scan_in : 16'h0000);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = next_random(random_state ^ 32'(seed));

    // Both resets once, in mode func
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Mode func: scan_in toggles, scan_out stays 0
    shift(1'b0, 32);

    // Mode shift, then back to func
    @(posedge clk);
    #1.0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    driven.delete();
    shift(1'b1, SHIFTS);
    @(posedge clk);
    #1.0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    shift(1'b0, 32);

    $display("scan: %0d shifts on 16 chains", SHIFTS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
