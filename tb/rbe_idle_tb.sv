// ------------------------------------------------------------------------------
// rbe_idle_tb.sv    Testbench of the idle clock gate at the ports
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module rbe_idle_tb;

  int lanes = 0;

  // ------------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------------

  localparam logic [11:0] REG_VERSION    = 12'h000;
  localparam logic [11:0] REG_CHAIN      = 12'h004;
  localparam logic [11:0] REG_SHAPE      = 12'h008;
  localparam logic [11:0] REG_CTRL       = 12'h00C;
  localparam logic [11:0] REG_START      = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;

  localparam logic [31:0] VERSION_VALUE  = 32'h5242_0102;
  localparam logic [31:0] CHAIN_BITS     = 32'h8000_0F0F;
  localparam logic [31:0] STATUS_BITS    = 32'h0000_FF07;
  localparam logic [31:0] ENABLE_BITS    = 32'h0000_FF00;

  localparam logic [31:0] BUSY           = 32'h0000_0001;
  localparam logic [31:0] PENDING        = 32'h0000_0002;
  localparam logic [31:0] CORE_RESET     = 32'h0000_0004;
  localparam logic [31:0] DONE           = 32'h0000_0100;
  localparam logic [31:0] TAKEN          = 32'h0000_0200;
  localparam logic [31:0] ABORTED        = 32'h0000_0400;
  localparam logic [31:0] SATURATED      = 32'h0000_C000;
  localparam logic [31:0] EVENTS         = 32'h0000_FF00;

  // Chain beat as stored in the vectors: {3'b000, tlast, tuser, tdata}
  typedef logic [75:0] beat_t;

  typedef struct packed {
    logic [31:0] chain;
    logic [31:0] shape;
    logic [31:0] ctrl;
    logic [31:0] weights;
    logic [31:0] acts;
    logic [31:0] outs;
    logic [31:0] weight_events;
    logic [31:0] act_events;
    logic [31:0] sat;
  } case_t;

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
  // Run control
  // ------------------------------------------------------------------------------

  string test_name = "start";
  string case_root = "tests/idle";
  string case_name = "setup";
  real   clk_period = 0.714;
  int    cycle = 0;
  int    pclk_cycle = 0;
  int    watchdog_cycles = 40000;
  int    seed = 1;

  task automatic fail(input string message);
    $display("CASE %s FAIL: %s", case_name, message);
    $display("BENCH FAIL %s: %s (clk cycle %0d, pclk cycle %0d, %0t ps)",
             test_name, message, cycle, pclk_cycle, $time);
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

  logic [31:0] main_random = 32'h3C4D_5E6F;
  logic [31:0] north_random = 32'h7A8B_9CAD;
  logic [31:0] south_random = 32'hBECF_D0E1;
  logic [31:0] apb_random = 32'hF203_1425;

  function automatic int unsigned main_pick(input int unsigned low, input int unsigned high);
    main_random = next_random(main_random);
    return low + main_random % (high - low + 1);
  endfunction

  // ------------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  localparam int PCLK_PERIOD_PS = 10000;

  // A seed moves pclk by up to one period against clk
  longint pclk_start_ps = 2900;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      pclk_start_ps += next_random(32'(seed) ^ 32'h9E37_79B9) % PCLK_PERIOD_PS;
    #(pclk_start_ps / 1000.0);
    forever #(PCLK_PERIOD_PS / 2000.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

  // Value of cycle at time t, given in ps. clk rises at odd multiples of its
  // half period, which the simulator rounds to whole ps.
  function automatic int cycle_at(input longint t);
    longint half;
    half = longint'(clk_period * 500.0);
    return t < half ? 0 : int'((t - half) / (2 * half) + 1);
  endfunction

  // The product is taken from a real variable, because Verilator rounds
  // $realtime to the time unit inside an expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ------------------------------------------------------------------------------
  // Gate monitor
  // ------------------------------------------------------------------------------

  // Every figure below is taken at the falling edge of clk, in the middle of
  // the cycle that ends at the next rising edge, and labelled with the value
  // of cycle there. The gate is closed in a cycle when gate_open and scan_en
  // are both 0 in it.
  int closed_total = 0;
  int case_closed = 0;
  int case_cycles = 0;
  int closed_streak = 0;
  bit closed_now = 1'b0;
  bit idle_seen = 1'b0;
  bit window_on = 1'b0;
  int window_open = 0;
  int gate_falls [$];
  int cfg_rises [$];
  int in_rises [$];
  int kernel_writes [$];

`ifdef RBE_INTERNAL
  localparam bit INTERNAL = 1'b1;
  localparam int HOLD_OFF = 8;
  logic gate_before = 1'b1;
  logic cfg_before = 1'b0;
  logic in_before = 1'b0;
  int   last_request = -1000;

  always @(negedge clk) begin
    logic gate;
    logic cfg;
    logic in;
    gate = dut.u_idle.gate_open;
    cfg = dut.cfg_valid;
    in = dut.in_valid;
    case_cycles++;
    if (rst_n && presetn && $isunknown(gate))
      fail("gate_open unknown out of reset");
    closed_now = gate === 1'b0 && !scan_en;

    // A cycle with cfg_valid or in_valid opens the gate for the next
    // HOLD_OFF cycles at least, whatever else is idle
    if (closed_now && cycle - last_request <= HOLD_OFF)
      fail($sformatf("gate closed %0d cycles after cfg_valid or in_valid", cycle - last_request));
    if (cfg === 1'b1 || in === 1'b1)
      last_request = cycle;

    if (closed_now) begin
      closed_total++;
      case_closed++;
      closed_streak++;
      idle_seen = 1'b1;
      if (gate_before === 1'b1)
        gate_falls.push_back(cycle);
    end else begin
      closed_streak = 0;
      if (window_on)
        window_open++;
    end
    if (cfg === 1'b1 && cfg_before !== 1'b1)
      cfg_rises.push_back(cycle);
    if (dut.dwk_write !== 2'b00)
      kernel_writes.push_back(cycle);
    if (in === 1'b1 && in_before !== 1'b1)
      in_rises.push_back(cycle);
    gate_before = gate;
    cfg_before = cfg;
    in_before = in;
  end
`else
  localparam bit INTERNAL = 1'b0;

  always @(negedge clk)
    case_cycles++;
`endif

  task automatic case_begin(input string name);
    case_name = name;
    case_closed = 0;
    case_cycles = 0;
    idle_seen = 1'b0;
    $display("case %s: begin at clk cycle %0d", name, cycle);
  endtask

  task automatic case_end();
    if (INTERNAL && !idle_seen)
      fail("the block never went idle");
    if (INTERNAL)
      $display("CASE %s PASS: gate closed %0d of %0d cycles", case_name, case_closed,
               case_cycles);
    else
      $display("CASE %s PASS: gate not observed in the port-only build", case_name);
  endtask

  // Wait until the gate is closed, or a fixed time where it cannot be seen
  task automatic wait_idle(input int budget, input string what);
    int count;
    count = 0;
    if (!INTERNAL) begin
      repeat (64) @(posedge clk);
      return;
    end
    while (!closed_now) begin
      @(posedge clk);
      count++;
      if (count > budget)
        fail($sformatf("%s: gate still open after %0d cycles", what, budget));
    end
  endtask

  // Wait until the gate has been closed for a number of cycles in a row
  task automatic wait_closed(input int streak, input int budget, input string what);
    int count;
    count = 0;
    if (!INTERNAL) begin
      repeat (streak + 200) @(posedge clk);
      return;
    end
    while (closed_streak < streak) begin
      @(posedge clk);
      count++;
      if (count > budget)
        fail($sformatf("%s: gate not closed for %0d cycles in a row within %0d", what,
                       streak, budget));
    end
  endtask

  // ------------------------------------------------------------------------------
  // Expected traffic
  // ------------------------------------------------------------------------------

  bit          reset_seen = 1'b0;
  bit          apb_reset_seen = 1'b0;
  bit          id_valid = 1'b0;
  logic [3:0]  id_value = '0;
  logic [3:0]  out_dest = '0;
  bit          retarget = 1'b0;

  beat_t       north_queue [$];
  beat_t       own_expect [$];
  beat_t       pass_expect [$];
  int          pass_time [$];

  int          own_beats_seen = 0;
  int          own_packets_seen = 0;
  int          north_beats = 0;
  int          own_north_beats = 0;
  int          south_beats = 0;
  int          pass_beats_seen = 0;

  // North driver
  bit          north_taken = 1'b0;
  bit          north_first = 1'b1;
  bit          north_own = 1'b0;
  int          north_release = 0;
  int          north_offer = 0;
  int          north_wait = 0;
  int          north_pace_min = 0;
  int          north_pace_max = 0;

  // South monitor
  int          ready_percent = 100;
  bit          south_in_packet = 1'b0;
  bit          south_own = 1'b0;
  bit          south_hold = 1'b0;
  beat_t       south_held;
  bit          exact_latency = 1'b0;
  int          release_edges = 1000;

  function automatic logic [7:0] own_user();
    return {4'b0000, out_dest};
  endfunction

  task automatic flush_chain();
    north_queue.delete();
    own_expect.delete();
    pass_expect.delete();
    pass_time.delete();
    north_taken = 1'b0;
    north_first = 1'b1;
    north_wait = 0;
    south_in_packet = 1'b0;
    south_hold = 1'b0;
    n_tvalid = 1'b0;
  endtask

  // ------------------------------------------------------------------------------
  // North driver: inputs change at the falling edge
  // ------------------------------------------------------------------------------

  // A beat is offered at the first falling edge at which cycle has reached
  // north_release, so that a packet can be placed on an exact cycle. Bits
  // 75:73 of a queued beat hold the idle cycles that come before it.
  always @(negedge clk) begin
    beat_t beat;
    if (north_taken) begin
      north_taken = 1'b0;
      n_tvalid = 1'b0;
      if (north_pace_max > 0) begin
        north_random = next_random(north_random);
        north_wait = north_pace_min + north_random % (north_pace_max - north_pace_min + 1);
      end
    end
    if (!n_tvalid) begin
      if (north_wait > 0)
        north_wait--;
      else if (rst_n && cycle >= north_release && north_queue.size() > 0) begin
        beat = north_queue.pop_front();
        if (beat[75:73] != 3'b000) begin
          north_wait = int'(beat[75:73]) - 1;
          beat[75:73] = 3'b000;
          north_queue.push_front(beat);
        end else begin
          {n_tlast, n_tuser, n_tdata} = beat[72:0];
          n_tvalid = 1'b1;
          north_offer = cycle;
        end
      end
    end
    if (!n_tvalid) begin
      north_random = next_random(north_random);
      n_tdata = {north_random, ~north_random};
      n_tuser = north_random[15:8];
      n_tlast = north_random[3];
    end
  end

  always @(negedge clk) begin
    south_random = next_random(south_random);
    scan_in = south_random[31:16];
    s_tready = ready_percent >= 100 || (south_random % 100) < ready_percent;
  end

  // ------------------------------------------------------------------------------
  // Chain monitor and scoreboard
  // ------------------------------------------------------------------------------

  task automatic south_transfer(input beat_t beat);
    beat_t expected;
    int    north_edge;
    if (!south_in_packet)
      south_own = beat[71:64] == own_user() && own_expect.size() > 0;
    if (south_own) begin
      expected = own_expect.pop_front();
      if (beat !== expected)
        fail($sformatf("own beat %0d: expected tlast %0b tuser %02h tdata %016h, seen %0b %02h %016h",
                       own_beats_seen, expected[72], expected[71:64], expected[63:0],
                       beat[72], beat[71:64], beat[63:0]));
      own_beats_seen++;
      if (beat[72])
        own_packets_seen++;
    end else begin
      if (pass_expect.size() == 0)
        fail($sformatf("unexpected south beat tuser %02h tdata %016h", beat[71:64], beat[63:0]));
      expected = pass_expect.pop_front();
      north_edge = pass_time.pop_front();
      if (beat !== expected)
        fail($sformatf("pass-through beat %0d changed: expected %0b %02h %016h, seen %0b %02h %016h",
                       pass_beats_seen, expected[72], expected[71:64], expected[63:0],
                       beat[72], beat[71:64], beat[63:0]));
      if (cycle < north_edge + 3)
        fail($sformatf("pass-through beat from edge %0d left at edge %0d, before n+3",
                       north_edge, cycle));
      if (exact_latency && cycle != north_edge + 3)
        fail($sformatf("pass-through beat from edge %0d left at edge %0d, not at n+3",
                       north_edge, cycle));
      pass_beats_seen++;
    end
    south_in_packet = !beat[72];
    south_beats++;
  endtask

  always @(posedge clk) begin
    beat_t beat;
    cycle++;
    release_edges++;

    if (reset_seen) begin
      if (!rst_n && (n_tready !== 1'b0 || s_tvalid !== 1'b0))
        fail($sformatf("n_tready %b s_tvalid %b while rst_n is low", n_tready, s_tvalid));
      if (rst_n && release_edges <= 2 && n_tready !== 1'b0)
        fail("n_tready high within two edges of the core reset release");
      if ($isunknown({n_tready, s_tvalid}))
        fail($sformatf("unknown n_tready %b or s_tvalid %b", n_tready, s_tvalid));
      if (!scan_mode && scan_out !== 16'h0000)
        fail($sformatf("scan_out %h in mode func", scan_out));

      // South port
      if (south_hold && rst_n) begin
        if (s_tvalid !== 1'b1 || {3'b000, s_tlast, s_tuser, s_tdata} !== south_held)
          fail("south beat dropped or changed before its transfer");
      end
      south_hold = 1'b0;
      if (s_tvalid === 1'b1) begin
        beat = {3'b000, s_tlast, s_tuser, s_tdata};
        if (south_in_packet ? (south_own ? own_expect.size() == 0 : pass_expect.size() == 0)
                            : own_expect.size() == 0 && pass_expect.size() == 0)
          fail($sformatf("s_tvalid with nothing to send, tuser %02h tdata %016h",
                         s_tuser, s_tdata));
        if (s_tready)
          south_transfer(beat);
        else begin
          south_hold = 1'b1;
          south_held = beat;
        end
      end

      // North port
      if (n_tvalid && n_tready === 1'b1) begin
        beat = {3'b000, n_tlast, n_tuser, n_tdata};
        north_taken = 1'b1;
        if (north_first)
          north_own = id_valid && n_tuser[3:0] == id_value;
        if (north_own)
          own_north_beats++;
        else begin
          pass_expect.push_back(beat);
          pass_time.push_back(cycle);
        end
        north_first = n_tlast;
        north_beats++;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // APB master and monitor: inputs change at the falling edge
  // ------------------------------------------------------------------------------

  int          apb_release_edges = 1000;
  int          apb_reset_edges = 0;
  logic [31:0] enable_shadow = '0;
  int          enable_age = 0;
  int          start_setup_cycle = 0;
  longint      start_setup_time = 0;

  always @(posedge pclk) begin
    pclk_cycle++;
    enable_age++;
    if (psel && !penable && pwrite && paddr[11:2] == REG_START[11:2] && pwdata[0]) begin
      start_setup_cycle = cycle;
      start_setup_time = now_ps();
    end
    if (apb_reset_seen) begin
      if (!presetn) begin
        apb_release_edges = 0;
        apb_reset_edges++;
        if (pready !== 1'b0)
          fail($sformatf("pready %b while presetn is low", pready));
        if (apb_reset_edges >= 4 && irq !== 1'b0)
          fail($sformatf("irq %b while presetn is low", irq));
      end else begin
        apb_reset_edges = 0;
        apb_release_edges++;
        if (apb_release_edges >= 7 && pready !== 1'b1)
          fail($sformatf("pready %b out of reset", pready));
        if (!(psel && penable) && pslverr !== 1'b0)
          fail($sformatf("pslverr %b outside an access phase", pslverr));
        if (enable_shadow == 0 && enable_age >= 2 && irq !== 1'b0)
          fail("irq high with every interrupt disabled");
        if ($isunknown(irq))
          fail("unknown irq");
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    int waits;
    waits = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    apb_random = next_random(apb_random);
    pwdata = write ? data : apb_random;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (presetn && apb_release_edges >= 7)
        fail($sformatf("wait state on %s of %03h", write ? "write" : "read", address));
      if (waits > 64)
        fail($sformatf("APB transfer to %03h never completes", address));
    end
    read_data = prdata;
    error = pslverr;
    if ($isunknown(error))
      fail($sformatf("unknown pslverr on access to %03h", address));
    if (!write && $isunknown(read_data))
      fail($sformatf("unknown prdata %h from %03h", read_data, address));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_random = next_random(apb_random);
    pwrite = apb_random[0];
    paddr = apb_random[27:16];
    pwdata = ~apb_random;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write %h to %03h: pslverr %b, expected %b", data, address, error,
                     expect_error));
    if (address[11:2] == REG_IRQ_ENABLE[11:2] && !error) begin
      enable_shadow = data & ENABLE_BITS;
      enable_age = 0;
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %03h: pslverr", address));
    if (address[11:2] == REG_STATUS[11:2] && (data & ~STATUS_BITS) != 0)
      fail($sformatf("STATUS %h has unused bits set", data));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %h, expected %h under mask %h", address, data,
                     expected, mask));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int budget, input string what);
    logic [31:0] data;
    int start;
    start = pclk_cycle;
    forever begin
      read_reg(REG_STATUS, data);
      if ((data & mask) == value)
        break;
      if (pclk_cycle - start > budget)
        fail($sformatf("%s: STATUS %h after %0d pclk cycles", what, data, budget));
    end
  endtask

  // ------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_seen = 1'b1;
    flush_chain();
    #0.05;
    if (n_tready !== 1'b0 || s_tvalid !== 1'b0)
      fail("n_tready or s_tvalid not forced low at once by rst_n");
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    release_edges = 0;
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_reset_seen = 1'b1;
    enable_shadow = '0;
    enable_age = 0;
    #0.05;
    if (pready !== 1'b0)
      fail("pready not forced low at once by presetn");
  endtask

  // Reset edges come 0.3 periods after a rising edge, away from every clock edge
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.3);
    core_reset_release();
  endtask

  // APB reset edges come 3.7 ns and 2.2 ns after a rising edge of pclk
  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #3.7;
    apb_reset_assert();
    wait_pclk(cycles);
    #2.2;
    presetn = 1'b1;
  endtask

  task automatic wait_north_ready(input int budget);
    int count;
    count = 0;
    while (n_tready !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > budget)
        fail($sformatf("n_tready still low %0d cycles after the core reset", budget));
    end
  endtask

  task automatic power_on_reset();
    #1.3;
    presetn = 1'b0;
    apb_reset_seen = 1'b1;
    core_reset_assert();
    wait_pclk(3);
    #1.7;
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    core_reset_release();
    wait_north_ready(150);
    wait_pclk(7);
  endtask

  // ------------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------------

  beat_t       scratch [0:4095];
  logic [31:0] config_words [0:15];

  task automatic read_case(input string name, output case_t info);
    for (int i = 0; i < 16; i++)
      config_words[i] = 32'hFFFF_FFFF;
    $readmemh({case_root, "/", name, "/config.hex"}, config_words);
    if (config_words[8] !== 2 && config_words[8] !== 4)
      fail($sformatf("case %s: no config.hex or no lane count in it", name));
    if (lanes != 0 && config_words[8] != lanes)
      fail($sformatf("case %s: vectors for %0d lanes among vectors for %0d", name,
                     config_words[8], lanes));
    lanes = config_words[8];
    info.chain = config_words[0];
    info.shape = config_words[1];
    info.ctrl = config_words[2];
    info.weights = config_words[3];
    info.acts = config_words[4];
    info.outs = config_words[5];
    info.weight_events = config_words[6];
    info.act_events = config_words[7];
    info.sat = config_words[9];
    if ((info.sat & ~SATURATED) != 0)
      fail($sformatf("case %s: no strip events in config.hex", name));
  endtask

  task automatic read_beats(input string name, input string file, input int count);
    for (int i = 0; i < 4096; i++)
      scratch[i] = {3'b111, 73'h0};
    if (count > 4096)
      fail($sformatf("case %s: %s too long", name, file));
    if (count > 0)
      $readmemh({case_root, "/", name, "/", file, ".hex"}, scratch);
    for (int i = 0; i < count; i++)
      if (scratch[i][75:73] !== 3'b000)
        fail($sformatf("case %s: %s.hex has fewer than %0d beats", name, file, count));
  endtask

  // Random packet for another instance, with later beats carrying any tuser
  task automatic push_pass_packet(input int length, input bit any_destination = 1'b0);
    logic [7:0] user;
    logic [3:0] destination;
    do begin
      destination = main_pick(0, 15);
    end while (!any_destination && ((id_valid && destination == id_value)
                                    || destination == out_dest));
    user = {2'(main_pick(0, 3)), 2'(main_pick(0, 3)), destination};
    for (int i = 0; i < length; i++)
      north_queue.push_back({3'b000, i == length - 1, i == 0 ? user : 8'(main_pick(0, 255)),
                             32'(main_pick(0, 32'hFFFF_FFFE)), 32'(main_pick(0, 32'hFFFF_FFFE))});
  endtask

  // Push a file's packets, readdressed to the current ID when retarget is set
  task automatic push_file(input string name, input string file, input int count,
                           input int pass_percent = 0);
    bit first;
    beat_t beat;
    read_beats(name, file, count);
    first = 1'b1;
    for (int i = 0; i < count; i++) begin
      beat = scratch[i];
      if (retarget && first)
        beat[67:64] = id_value;
      north_queue.push_back(beat);
      first = beat[72];
      if (beat[72] && main_pick(1, 100) <= pass_percent)
        push_pass_packet(main_pick(1, 6));
    end
  endtask

  task automatic expect_file(input string name, input int count);
    read_beats(name, "out", count);
    for (int i = 0; i < count; i++) begin
      if (retarget)
        scratch[i][71:64] = own_user();
      own_expect.push_back(scratch[i]);
    end
  endtask

  // Header-only pointwise load, which writes nothing
  task automatic push_wake();
    north_queue.push_back({3'b000, 1'b1, 2'b00, 2'd2, id_value, 64'h0});
  endtask

  task automatic wait_north_drained(input int budget);
    int count;
    count = 0;
    while (north_queue.size() > 0 || n_tvalid) begin
      @(posedge clk);
      count++;
      if (count > budget)
        fail($sformatf("north traffic stuck, %0d beats left", north_queue.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_outputs(input int budget);
    int count;
    count = 0;
    while (own_expect.size() > 0 || pass_expect.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > budget)
        fail($sformatf("outputs stuck, %0d own and %0d pass-through beats missing",
                       own_expect.size(), pass_expect.size()));
    end
  endtask

  task automatic wait_own_beats(input int beats, input int budget);
    int count;
    count = 0;
    while (own_beats_seen < beats) begin
      @(posedge clk);
      count++;
      if (count > budget)
        fail($sformatf("only %0d own beats after %0d cycles", own_beats_seen, budget));
    end
  endtask

  // ------------------------------------------------------------------------------
  // Strip steps
  // ------------------------------------------------------------------------------

  task automatic set_chain(input logic [31:0] value);
    write_reg(REG_CHAIN, value);
    check_reg(REG_CHAIN, (value & CHAIN_BITS) | 32'h8000_0000);
    // Give the core time to take the new ID before any packet relies on it
    wait_pclk(20);
    id_valid = 1'b1;
    id_value = value[3:0];
    out_dest = value[11:8];
  endtask

  task automatic load_weights(input string name, input case_t info);
    push_file(name, "weights", info.weights);
    wait_north_drained(20 * info.weights + 200);
    repeat (16) @(posedge clk);
  endtask

  task automatic start_strip(input case_t info, input bit expect_error = 1'b0);
    write_reg(REG_SHAPE, info.shape);
    write_reg(REG_CTRL, info.ctrl);
    write_reg(REG_START, 32'h1, expect_error);
  endtask

  // The read that first shows DONE must show the strip's saturation events
  task automatic wait_done(input logic [31:0] sat, input int budget, input string what);
    logic [31:0] data;
    int start;
    start = pclk_cycle;
    forever begin
      read_reg(REG_STATUS, data);
      if ((data & DONE) != 0)
        break;
      if (pclk_cycle - start > budget)
        fail($sformatf("%s: STATUS %h after %0d pclk cycles", what, data, budget));
    end
    if ((data & SATURATED) != sat)
      fail($sformatf("%s: STATUS %h at DONE, saturation events %h expected", what, data, sat));
  endtask

  // STATUS after the strip's last output: DONE, TAKEN and the strip's
  // saturation events, nothing busy or pending, then every event cleared
  task automatic finish_strip(input logic [31:0] sat, input bit need_taken = 1'b1);
    wait_done(sat, 40, "DONE after the last output beat");
    wait_status(BUSY | PENDING | CORE_RESET, 0, 40, "BUSY after DONE");
    check_reg(REG_STATUS, DONE | TAKEN | sat,
              DONE | (need_taken ? TAKEN : 32'h0) | (EVENTS & ~TAKEN));
    write_reg(REG_STATUS, EVENTS);
    check_reg(REG_STATUS, 32'h0, EVENTS);
  endtask

  // Activations and outputs of a strip whose START has been written
  task automatic feed_strip(input string name, input case_t info, input int pass_percent = 0);
    expect_file(name, info.outs);
    push_file(name, "acts", info.acts, pass_percent);
    wait_outputs(watchdog_cycles);
    finish_strip(info.sat);
  endtask

  task automatic run_strip(input string name, input case_t info);
    start_strip(info);
    feed_strip(name, info);
  endtask

  // ------------------------------------------------------------------------------
  // Landing on the first closed cycle
  // ------------------------------------------------------------------------------

  // Cycles from the offer of an own beat to in_valid, from in_valid of a lone
  // beat to the fall of gate_open, and from the setup edge of START to
  // cfg_valid. The port-only build has no way to measure them and keeps the
  // values found with the internal checks.
  int offer_to_in = 2;
  int in_to_close = 10;
  int setup_to_cfg = 33;

  // A lone header-only packet while idle gives the first two figures
  task automatic calibrate();
    int offer;
    int budget;
    wait_idle(2000, "idle before the calibration");
    if (!INTERNAL)
      return;
    gate_falls.delete();
    in_rises.delete();
    offer = cycle + 2;
    north_release = offer;
    push_wake();
    budget = 0;
    while (in_rises.size() == 0 || gate_falls.size() == 0) begin
      @(posedge clk);
      budget++;
      if (budget > 400)
        fail("no gate fall after a lone header-only packet");
    end
    north_release = 0;
    offer_to_in = in_rises[0] - offer;
    in_to_close = gate_falls[0] - in_rises[0];
    $display("calibration: in_valid %0d cycles after the offer, gate closed %0d cycles after in_valid",
             offer_to_in, in_to_close);
  endtask

  // First gate fall after a given cycle, or -1
  function automatic int fall_after(input int after);
    foreach (gate_falls[i])
      if (gate_falls[i] > after)
        return gate_falls[i];
    return -1;
  endfunction

  // A header-only packet wakes the idle block, and the beats that the caller
  // put in landing are offered so that the first of them reaches in_valid in
  // the cycle in which the gate closes again
  beat_t landing [$];

  task automatic land_packets(input int attempt, output bit landed);
    int wake_offer;
    int wake_in;
    int target_offer;
    int fall;
    wait_idle(4000, "idle before the landing");
    gate_falls.delete();
    in_rises.delete();
    wake_offer = cycle + 2;
    north_release = wake_offer;
    push_wake();
    while (north_queue.size() > 0)
      @(posedge clk);
    target_offer = wake_offer + in_to_close;
    if (target_offer <= cycle)
      fail("landing planned in the past");
    north_release = target_offer;
    foreach (landing[i])
      north_queue.push_back(landing[i]);
    landing.delete();
    repeat (in_to_close + offer_to_in + 8) @(posedge clk);
    north_release = 0;
    landed = 1'b0;
    if (!INTERNAL)
      return;
    if (in_rises.size() < 2)
      fail($sformatf("%0d in_valid rises for the wake and the landing packet", in_rises.size()));
    wake_in = in_rises[0];
    fall = fall_after(wake_in);
    landed = fall == in_rises[1];
    $display("landing attempt %0d: wake in_valid at %0d, gate fell at %0d, packet in_valid at %0d, %s",
             attempt, wake_in, fall, in_rises[1], landed ? "landed" : "missed");
    if (fall > wake_in)
      in_to_close = fall - wake_in;
    offer_to_in = in_rises[1] - target_offer;
  endtask

  // A START whose cfg_valid rises in the cycle in which the gate closes after
  // a header-only packet. Its setup edge is fixed first, the wake is placed
  // from it.
  task automatic land_start(input int attempt, output bit landed);
    longint setup_time;
    int periods;
    int setup_cycle;
    int wake_offer;
    int wake_in;
    int fall;
    int budget;
    wait_idle(4000, "idle before the START");
    @(posedge pclk);
    periods = 2;
    do begin
      setup_time = now_ps() + periods * PCLK_PERIOD_PS;
      setup_cycle = cycle_at(setup_time);
      wake_offer = setup_cycle + setup_to_cfg - in_to_close - offer_to_in;
      periods++;
    end while (wake_offer <= cycle + 1);
    gate_falls.delete();
    in_rises.delete();
    cfg_rises.delete();
    north_release = wake_offer;
    push_wake();
    wait_pclk(periods - 2);
    write_reg(REG_START, 32'h1);
    if (start_setup_time != setup_time || start_setup_cycle != setup_cycle)
      fail($sformatf("START setup edge at %0d ps in cycle %0d, planned at %0d ps in cycle %0d",
                     start_setup_time, start_setup_cycle, setup_time, setup_cycle));
    wait_north_drained(200);
    north_release = 0;
    landed = 1'b0;
    if (!INTERNAL)
      return;
    budget = 0;
    while (cfg_rises.size() == 0 || in_rises.size() == 0) begin
      @(posedge clk);
      budget++;
      if (budget > 200)
        fail("no cfg_valid after START");
    end
    wake_in = in_rises[0];
    fall = fall_after(wake_in);
    landed = fall == cfg_rises[0];
    $display("START attempt %0d: setup edge in cycle %0d, wake in_valid at %0d, gate fell at %0d, cfg_valid at %0d, %s",
             attempt, setup_cycle, wake_in, fall, cfg_rises[0], landed ? "landed" : "missed");
    setup_to_cfg = cfg_rises[0] - setup_cycle;
    if (fall > wake_in)
      in_to_close = fall - wake_in;
    offer_to_in = wake_in - wake_offer;
  endtask

  // ------------------------------------------------------------------------------
  // Case 1: START and first row in the first closed cycle
  // ------------------------------------------------------------------------------

  localparam int ATTEMPTS = 6;

  task automatic run_start();
    case_t basic;
    bit    landed;
    read_case("small_8x8k3", basic);
    set_chain(basic.chain);
    load_weights("small_8x8k3", basic);
    run_strip("small_8x8k3", basic);

    case_begin("start_cfg");
    calibrate();
    landed = 1'b0;
    for (int attempt = 0; attempt < ATTEMPTS && !landed; attempt++) begin
      write_reg(REG_SHAPE, basic.shape);
      write_reg(REG_CTRL, basic.ctrl);
      land_start(attempt, landed);
      feed_strip("small_8x8k3", basic);
      if (!INTERNAL)
        break;
    end
    if (INTERNAL && !landed)
      fail($sformatf("cfg_valid never rose in the first closed cycle in %0d attempts", ATTEMPTS));
    case_end();

    // The beats wait at the core input for the START that follows
    case_begin("start_row");
    calibrate();
    landed = 1'b0;
    for (int attempt = 0; attempt < ATTEMPTS && !landed; attempt++) begin
      read_beats("small_8x8k3", "acts", basic.acts);
      for (int i = 0; i < basic.acts; i++)
        landing.push_back(scratch[i]);
      expect_file("small_8x8k3", basic.outs);
      land_packets(attempt, landed);
      start_strip(basic);
      wait_outputs(watchdog_cycles);
      finish_strip(basic.sat);
      if (!INTERNAL)
        break;
    end
    if (INTERNAL && !landed)
      fail($sformatf("first row never reached the core in the first closed cycle in %0d attempts",
                     ATTEMPTS));
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 2: weight load in the first closed cycle
  // ------------------------------------------------------------------------------

  task automatic run_load();
    case_t basic;
    case_t loaded;
    bit    landed;
    read_case("small_8x8k3", basic);
    read_case("load_16x16k5", loaded);
    set_chain(basic.chain);
    load_weights("small_8x8k3", basic);
    run_strip("small_8x8k3", basic);

    // Each attempt starts from the other case's weights
    case_begin("load_first_beat");
    calibrate();
    landed = 1'b0;
    for (int attempt = 0; attempt < ATTEMPTS && !landed; attempt++) begin
      if (attempt > 0)
        load_weights("small_8x8k3", basic);
      read_beats("load_16x16k5", "weights", loaded.weights);
      for (int i = 0; i < loaded.weights; i++)
        landing.push_back(scratch[i]);
      land_packets(attempt, landed);
      wait_north_drained(20 * loaded.weights + 200);
      run_strip("load_16x16k5", loaded);
      if (!INTERNAL)
        break;
    end
    if (INTERNAL && !landed)
      fail($sformatf("load never reached the core in the first closed cycle in %0d attempts",
                     ATTEMPTS));
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 3: new scale words, idle, then START
  // ------------------------------------------------------------------------------

  task automatic run_scales();
    case_t old;
    case_t renewed;
    bit    landed;
    read_case("scale_old", old);
    read_case("scale_new", renewed);
    set_chain(old.chain);

    // The old strip stages the old scales, the load ends with new ones
    case_begin("scale_refetch");
    load_weights("scale_old", old);
    run_strip("scale_old", old);
    push_file("scale_new", "weights", renewed.weights);
    wait_north_drained(2000);
    wait_closed(32, 4000, "idle after the scale load");
    run_strip("scale_new", renewed);
    case_end();

    // Same, with the scale load landing in the first closed cycle
    case_begin("scale_landed");
    calibrate();
    landed = 1'b0;
    for (int attempt = 0; attempt < ATTEMPTS && !landed; attempt++) begin
      load_weights("scale_old", old);
      run_strip("scale_old", old);
      read_beats("scale_new", "weights", renewed.weights);
      for (int i = 0; i < renewed.weights; i++)
        landing.push_back(scratch[i]);
      land_packets(attempt, landed);
      wait_north_drained(2000);
      wait_closed(32, 4000, "idle after the scale load");
      run_strip("scale_new", renewed);
      if (!INTERNAL)
        break;
    end
    if (INTERNAL && !landed)
      fail($sformatf("scale load never reached the core in the first closed cycle in %0d attempts",
                     ATTEMPTS));
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 4: pass-through while idle
  // ------------------------------------------------------------------------------

  // Every beat must leave at exactly n+3 while the gate stays closed
  task automatic pass_while_idle(input bit any_destination);
    wait_idle(4000, "idle before the pass-through traffic");
    window_open = 0;
    window_on = 1'b1;
    exact_latency = 1'b1;
    for (int i = 0; i < 24; i++) begin
      push_pass_packet(main_pick(1, 6), any_destination);
      if (i % 3 == 2) begin
        wait_north_drained(400);
        repeat (main_pick(0, 12)) @(posedge clk);
      end
    end
    wait_north_drained(2000);
    wait_outputs(200);
    repeat (4) @(posedge clk);
    window_on = 1'b0;
    exact_latency = 1'b0;
    if (INTERNAL && window_open != 0)
      fail($sformatf("gate open in %0d cycles of pass-through traffic", window_open));
  endtask

  task automatic run_passthru();
    case_t basic;
    read_case("small_8x8k3", basic);

    // CHAIN never written, so every destination passes
    case_begin("pass_unwritten");
    pass_while_idle(1'b1);
    case_end();

    // Other destinations pass and the gate stays closed, an own strip follows
    case_begin("pass_other");
    set_chain(basic.chain);
    pass_while_idle(1'b0);
    load_weights("small_8x8k3", basic);
    start_strip(basic);
    feed_strip("small_8x8k3", basic, 50);
    pass_while_idle(1'b0);
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 5: configuration written while idle
  // ------------------------------------------------------------------------------

  task automatic run_config();
    case_t basic;
    case_t target;
    read_case("small_8x8k3", basic);
    read_case("config_16x8k3", target);
    set_chain(basic.chain);

    // Weights loaded under the old ID
    retarget = 1'b1;
    load_weights("config_16x8k3", target);
    retarget = 1'b0;
    wait_idle(4000, "idle after the load");

    // CHAIN, SHAPE, CTRL and IRQ_ENABLE while idle, then packets for the old
    // ID pass and the strip runs on the new one
    case_begin("config_idle");
    wait_idle(4000, "idle before the writes");
    write_reg(REG_CHAIN, target.chain);
    write_reg(REG_SHAPE, target.shape);
    write_reg(REG_CTRL, target.ctrl);
    write_reg(REG_IRQ_ENABLE, DONE);
    check_reg(REG_CHAIN, (target.chain & CHAIN_BITS) | 32'h8000_0000);
    check_reg(REG_SHAPE, target.shape);
    check_reg(REG_CTRL, target.ctrl);
    wait_pclk(20);
    id_value = target.chain[3:0];
    out_dest = target.chain[11:8];
    wait_closed(16, 4000, "idle after the writes");
    for (int i = 0; i < 3; i++)
      north_queue.push_back({3'b000, i == 2, 2'b00, 2'd0, basic.chain[3:0],
                             64'(main_pick(0, 99999))});
    wait_north_drained(200);
    wait_outputs(200);
    write_reg(REG_START, 32'h1);
    expect_file("config_16x8k3", target.outs);
    push_file("config_16x8k3", "acts", target.acts);
    wait_outputs(watchdog_cycles);
    wait_done(target.sat, 40, "DONE of the strip on the new configuration");
    wait_pclk(3);
    if (irq !== 1'b1)
      fail("irq low after DONE with its enable written while idle");
    finish_strip(target.sat);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 6: core reset while idle and in mid-strip
  // ------------------------------------------------------------------------------

  task automatic run_corereset();
    case_t first;
    case_t second;
    read_case("reset_a", first);
    read_case("reset_b", second);
    set_chain(first.chain);
    load_weights("reset_a", first);
    run_strip("reset_a", first);

    // Idle reset: a load offered in the first cycle after the release waits
    // for the ID fetch, and a START there is refused while CORE_RESET is set
    case_begin("core_reset_idle");
    wait_idle(4000, "idle before the core reset");
    write_reg(REG_SHAPE, second.shape);
    write_reg(REG_CTRL, second.ctrl);
    core_reset(6);
    push_file("reset_b", "weights", second.weights);
    fork
      wait_north_ready(90);
      write_reg(REG_START, 32'h1, 1'b1);
    join
    wait_north_drained(2000);
    wait_status(CORE_RESET, 0, 10, "CORE_RESET after the release");
    check_reg(REG_STATUS, 32'h0, STATUS_BITS);
    write_reg(REG_START, 32'h1);
    feed_strip("reset_b", second);
    case_end();

    // Reset in mid-strip: the strip ends without DONE, ABORTED sets, and
    // the next strip's input offered in the first cycle after the release
    // waits for its START
    case_begin("core_reset_strip");
    wait_idle(4000, "idle before the strip");
    write_reg(REG_START, 32'h1);
    wait_status(TAKEN | PENDING, TAKEN, 40, "strip taken");
    write_reg(REG_STATUS, TAKEN);
    expect_file("reset_b", second.outs);
    push_file("reset_b", "acts", second.acts);
    wait_own_beats(own_beats_seen + 24, 4000);
    core_reset(6);
    push_file("reset_b", "acts", second.acts);
    fork
      wait_north_ready(90);
      write_reg(REG_START, 32'h1, 1'b1);
    join
    wait_status(CORE_RESET, 0, 10, "CORE_RESET after the release");
    check_reg(REG_STATUS, ABORTED, STATUS_BITS);
    write_reg(REG_STATUS, EVENTS);
    write_reg(REG_START, 32'h1);
    expect_file("reset_b", second.outs);
    wait_outputs(watchdog_cycles);
    finish_strip(second.sat);
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 7: APB reset while idle and in mid-strip
  // ------------------------------------------------------------------------------

  task automatic run_apbreset();
    case_t first;
    read_case("reset_a", first);
    set_chain(first.chain);
    load_weights("reset_a", first);
    run_strip("reset_a", first);

    // Idle reset: the first transfer after the release waits for pready and
    // takes effect, the registers read their reset values and the core keeps
    // its ID copy
    case_begin("apb_reset_idle");
    write_reg(REG_IRQ_ENABLE, EVENTS);
    write_reg(REG_CTRL, 32'hFFFF_0007);
    wait_idle(4000, "idle before the APB reset");
    apb_reset(4);
    write_reg(REG_SHAPE, first.shape);
    check_reg(REG_SHAPE, first.shape);
    check_reg(REG_CHAIN, 32'h0);
    check_reg(REG_CTRL, 32'h0);
    check_reg(REG_IRQ_ENABLE, 32'h0);
    check_reg(REG_STATUS, 32'h0, STATUS_BITS);
    if (irq !== 1'b0)
      fail("irq high after the APB reset");
    write_reg(REG_CTRL, first.ctrl);
    write_reg(REG_START, 32'h1);
    feed_strip("reset_a", first);
    case_end();

    // Reset in mid-strip: the strip finishes on its copy, and an enable
    // written in the first cycle after the release raises irq at its DONE
    case_begin("apb_reset_strip");
    wait_idle(4000, "idle before the strip");
    write_reg(REG_START, 32'h1);
    wait_status(TAKEN | PENDING, TAKEN, 40, "strip taken");
    expect_file("reset_a", first.outs);
    ready_percent = 80;
    north_pace_min = 4;
    north_pace_max = 10;
    push_file("reset_a", "acts", first.acts);
    wait_own_beats(own_beats_seen + 16, 6000);
    apb_reset(4);
    write_reg(REG_IRQ_ENABLE, DONE);
    check_reg(REG_IRQ_ENABLE, DONE);
    wait_status(BUSY | DONE, BUSY, 40, "BUSY after the APB reset");
    wait_outputs(watchdog_cycles);
    ready_percent = 100;
    north_pace_max = 0;
    wait_done(first.sat, 40, "DONE after the APB reset");
    wait_pclk(3);
    if (irq !== 1'b1)
      fail("irq low at DONE with the enable written after the APB reset");
    finish_strip(first.sat, 1'b0);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 8: core reset of a busy strip at random moments
  // ------------------------------------------------------------------------------

  localparam int RESET_TRIALS = 60;
  localparam int PARTIAL_BEATS = 10;

  // Reset edges are kept 20 ps or more from every clock edge, so that no port
  // check samples rst_n in the time step in which it changes
  function automatic longint off_edges(input longint t);
    longint half;
    longint clk_phase;
    longint pclk_phase;
    half = longint'(clk_period * 500.0);
    for (int i = 0; i < 8; i++) begin
      clk_phase = t % half;
      pclk_phase = (t - pclk_start_ps) % (PCLK_PERIOD_PS / 2);
      if (clk_phase >= 20 && clk_phase <= half - 20 && pclk_phase >= 20
          && pclk_phase <= PCLK_PERIOD_PS / 2 - 20)
        break;
      t += 41;
    end
    return t;
  endfunction

  longint reset_fall_ps;

  task automatic random_core_reset(input longint delay_ps, input longint width_ps);
    longint fall;
    longint rise;
    fall = off_edges(now_ps() + delay_ps);
    reset_fall_ps = fall;
    #((fall - now_ps()) / 1000.0);
    core_reset_assert();
    rise = off_edges(fall + width_ps);
    #((rise - now_ps()) / 1000.0);
    core_reset_release();
  endtask

  // Every trial is counted, and the case fails at its end if any missed
  task automatic run_statusreset();
    case_t       info;
    beat_t       partial [PARTIAL_BEATS];
    logic [31:0] data;
    bit          pending_trial;
    bit          busy_at_fall;
    bit          reading;
    longint      delay_ps;
    longint      width_ps;
    int          aborted_missed;
    int          reset_reads;
    int          busy_reads;
    int          busy_reset_reads;
    int          aborted_clear_reads;
    int          busy_trials;
    int          pending_trials;

    watchdog_cycles = 200000;
    read_case("abort_8x8k3", info);
    set_chain(info.chain);
    load_weights("abort_8x8k3", info);
    run_strip("abort_8x8k3", info);
    read_beats("abort_8x8k3", "acts", PARTIAL_BEATS);
    for (int i = 0; i < PARTIAL_BEATS; i++)
      partial[i] = scratch[i];

    // The last beat sent closes its packet
    partial[PARTIAL_BEATS - 1][72] = 1'b1;

    // A strip taken and waiting for its input, reset while STATUS is read
    // back to back
    case_begin("status_reset");
    aborted_missed = 0;
    reset_reads = 0;
    busy_reads = 0;
    busy_reset_reads = 0;
    aborted_clear_reads = 0;
    busy_trials = 0;
    pending_trials = 0;
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      pending_trial = trial % 2 == 1;
      start_strip(info);
      wait_status(TAKEN | PENDING, TAKEN, 40, "strip taken");
      foreach (partial[i])
        north_queue.push_back(partial[i]);
      wait_north_drained(200);
      check_reg(REG_STATUS, BUSY | TAKEN, STATUS_BITS);
      busy_at_fall = 1'b1;
      if (pending_trial) begin
        write_reg(REG_START, 32'h1);
        check_reg(REG_STATUS, BUSY | PENDING | TAKEN, STATUS_BITS);
        pending_trials++;
      end

      delay_ps = main_pick(0, 80000);
      width_ps = main_pick(5000, 155000);
      reading = 1'b1;
      reset_fall_ps = 64'h7FFF_FFFF_FFFF_FFFF;
      fork
        begin
          random_core_reset(delay_ps, width_ps);
          wait_north_ready(150);
          #150;
          reading = 1'b0;
        end
        while (reading) begin
          read_reg(REG_STATUS, data);

          // A read ended before rst_n fell tells whether the strip was busy
          if (now_ps() < reset_fall_ps)
            busy_at_fall = (data & (BUSY | PENDING)) != 0;
          if ((data & CORE_RESET) != 0) begin
            reset_reads++;
            if ((data & (BUSY | PENDING)) != 0) begin
              busy_reads++;
              $display("reset %0d: STATUS %h with CORE_RESET, rst_n low %0d ps", trial, data,
                       width_ps);
            end

            // STATUS events are cleared only after the read that follows the
            // release
            if (busy_at_fall) begin
              busy_reset_reads++;
              if ((data & ABORTED) == 0) begin
                aborted_clear_reads++;
                $display("reset %0d: STATUS %h with CORE_RESET, ABORTED clear, %s, rst_n low %0d ps",
                         trial, data, pending_trial ? "START pending" : "no START pending",
                         width_ps);
              end
            end
          end
        end
      join
      if (busy_at_fall)
        busy_trials++;

      read_reg(REG_STATUS, data);
      if ((data & STATUS_BITS & ~ABORTED) != TAKEN)
        fail($sformatf("reset %0d: STATUS %h after the release, expected %h under mask %h",
                       trial, data, TAKEN, STATUS_BITS & ~ABORTED));
      if ((data & ABORTED) == 0) begin
        aborted_missed++;
        $display("reset %0d: STATUS %h after the release, ABORTED clear, %s, rst_n low %0d ps",
                 trial, data, pending_trial ? "START pending" : "no START pending", width_ps);
      end
      write_reg(REG_STATUS, EVENTS);
    end
    $display("status_reset: %0d core resets (%0d with START pending), ABORTED clear after %0d, %0d reads with CORE_RESET, %0d of them with BUSY or PENDING",
             RESET_TRIALS, pending_trials, aborted_missed, reset_reads, busy_reads);
    $display("status_reset: %0d core resets of a busy strip, %0d reads with CORE_RESET after them, %0d of them with ABORTED clear",
             busy_trials, busy_reset_reads, aborted_clear_reads);
    if (reset_reads == 0)
      fail("no STATUS read showed CORE_RESET");
    if (aborted_missed != 0 || busy_reads != 0)
      fail($sformatf("ABORTED clear after %0d of %0d core resets, BUSY or PENDING in %0d of %0d reads with CORE_RESET",
                     aborted_missed, RESET_TRIALS, busy_reads, reset_reads));
    if (busy_reset_reads == 0)
      fail("no STATUS read showed CORE_RESET after a core reset of a busy strip");
    if (aborted_clear_reads != 0)
      fail($sformatf("ABORTED clear in %0d of %0d reads with CORE_RESET after a core reset of a busy strip",
                     aborted_clear_reads, busy_reset_reads));

    // The weights are kept and a whole strip follows
    wait_idle(4000, "idle after the core resets");
    run_strip("abort_8x8k3", info);
    case_end();
  endtask

  // ------------------------------------------------------------------------------
  // Case 9: scale words rewritten 2 to 4 cycles after a kernel write
  // ------------------------------------------------------------------------------

  // Form pair is two packets of one word, the word after the scale word first,
  // form run one packet over the bank up to the scale word. The idle cycles go
  // before the last packet's header or before the last word.
  task automatic rewrite_scale(input string form, input int address, input int spacing);
    case_t  info;
    string  name;
    beat_t  beat;
    int     gap_beat;
    int     gap;
    int     words;
    name = $sformatf("rewrite_%s%0d_%0d", form, address, spacing);
    read_case(name, info);
    wait_closed(16, 4000, "idle before the scale write");
    read_beats(name, "weights", info.weights);
    gap_beat = form == "pair" ? 2 : info.weights - 1;
    gap = form == "pair" ? spacing - 2 : spacing - 1;
    words = form == "pair" ? 2 : info.weights - 1;
    kernel_writes.delete();
    for (int i = 0; i < info.weights; i++) begin
      beat = scratch[i];
      if (i == gap_beat)
        beat[75:73] = 3'(gap);
      north_queue.push_back(beat);
    end
    wait_north_drained(2000);
    if (INTERNAL) begin
      if (kernel_writes.size() != words)
        fail($sformatf("%s: %0d kernel-store writes for %0d words", name, kernel_writes.size(),
                       words));
      if (kernel_writes[words - 1] - kernel_writes[words - 2] != spacing)
        fail($sformatf("%s: last two kernel-store writes in cycles %0d and %0d, not %0d apart",
                       name, kernel_writes[words - 2], kernel_writes[words - 1], spacing));
    end
    wait_closed(32, 4000, "idle after the scale write");
    run_strip(name, info);
  endtask

  task automatic run_scalewrite();
    case_t base;
    string forms [2] = '{"pair", "run"};
    int    addresses [2] = '{224, 480};
    watchdog_cycles = 200000;
    read_case("rewrite_64x64k3", base);
    set_chain(base.chain);
    load_weights("rewrite_64x64k3", base);
    run_strip("rewrite_64x64k3", base);

    foreach (forms[f])
      foreach (addresses[a]) begin
        case_begin($sformatf("scale_%s_%0d", forms[f], addresses[a]));
        for (int spacing = 2; spacing <= 4; spacing++)
          rewrite_scale(forms[f], addresses[a], spacing);
        case_end();
      end
  endtask

  // ------------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) begin
      main_random = next_random(main_random ^ 32'(seed));
      north_random = next_random(north_random ^ 32'(seed * 3));
      south_random = next_random(south_random ^ 32'(seed * 7));
      apb_random = next_random(apb_random ^ 32'(seed * 11));
    end

    power_on_reset();
    if ($test$plusargs("seed="))
      $display("seed %0d, first pclk rising edge at %0d ps", seed,
               pclk_start_ps + PCLK_PERIOD_PS / 2);
    case (test_name)
      "start":       run_start();
      "load":        run_load();
      "scales":      run_scales();
      "passthru":    run_passthru();
      "config":      run_config();
      "corereset":   run_corereset();
      "apbreset":    run_apbreset();
      "statusreset": run_statusreset();
      "scalewrite":  run_scalewrite();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may be left in flight
    case_name = "end of run";
    wait_outputs(2000);
    repeat (20) @(posedge clk);
    if (north_queue.size() != 0 || own_expect.size() != 0 || pass_expect.size() != 0)
      fail("traffic left at the end of the run");
    $display("%s: %0d north beats (%0d own), %0d south beats, %0d own output beats in %0d packets, %0d cycles, gate closed in %0d",
             test_name, north_beats, own_north_beats, south_beats, own_beats_seen,
             own_packets_seen, cycle, closed_total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
