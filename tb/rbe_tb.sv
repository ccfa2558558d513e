// ------------------------------------------------------------------------------
// rbe_tb.sv    Self-checking top-level testbench of the block engine
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module rbe_tb;

  // Lane count, taken from the vectors, which are cut for the lane count of rbe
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
  localparam logic [31:0] SHAPE_BITS     = 32'hFF07_7F7F;
  localparam logic [31:0] CTRL_BITS      = 32'hFFFF_0007;
  localparam logic [31:0] STATUS_BITS    = 32'h0000_FF07;
  localparam logic [31:0] ENABLE_BITS    = 32'h0000_FF00;

  localparam logic [31:0] BUSY           = 32'h0000_0001;
  localparam logic [31:0] PENDING        = 32'h0000_0002;
  localparam logic [31:0] CORE_RESET     = 32'h0000_0004;
  localparam logic [31:0] DONE           = 32'h0000_0100;
  localparam logic [31:0] TAKEN          = 32'h0000_0200;
  localparam logic [31:0] ABORTED        = 32'h0000_0400;
  localparam logic [31:0] LOAD_IN_STRIP  = 32'h0000_0800;
  localparam logic [31:0] RESERVED_KIND  = 32'h0000_1000;
  localparam logic [31:0] MALFORMED      = 32'h0000_2000;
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

  string test_name = "workload";
  string case_root = "tests/cases";
  real   clk_period = 0.714;
  int    seed = 1;
  int    cycle = 0;
  int    pclk_cycle = 0;
  int    watchdog_cycles = 200000;
  bit    shifting = 1'b0;

  task automatic fail(input string message);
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

  logic [31:0] main_random = 32'h1F2E_3D4C;
  logic [31:0] north_random = 32'h5A6B_7C8D;
  logic [31:0] south_random = 32'h9EAF_B0C1;
  logic [31:0] apb_random = 32'hD2E3_F405;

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

  initial begin
    #2.9;
    forever #5.0 pclk = ~pclk;
  end

  // Watchdog, counted in clk cycles so that it scales with +period_ns
  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

  // ------------------------------------------------------------------------------
  // Model of the core's ID copy and the expected traffic
  // ------------------------------------------------------------------------------

  bit          reset_seen = 1'b0;
  bit          apb_reset_seen = 1'b0;
  bit          id_valid = 1'b0;
  logic [3:0]  id_value = '0;
  logic [3:0]  out_dest = '0;

  beat_t       north_queue [$];
  beat_t       own_expect [$];
  bit          own_full [$];
  beat_t       pass_expect [$];
  int          pass_time [$];
  int          pass_sequence [$];
  int          deadline_time [$];
  int          deadline_sequence [$];
  int          deadline_after [$];
  int          own_packet_edges [$];

  int          pass_pushed = 0;
  int          pass_departed = 0;
  int          depart_edge [0:63];
  int          own_beats_seen = 0;
  int          own_packets_seen = 0;
  int          north_beats = 0;
  int          own_north_beats = 0;
  int          south_beats = 0;

  // North driver state
  bit          north_enable = 1'b1;
  bit          north_taken = 1'b0;
  int          north_wait = 0;
  int          north_pace_min = 0;
  int          north_pace_max = 0;
  bit          north_first = 1'b1;
  bit          north_own = 1'b0;
  int          north_previous = 0;
  int          north_offer = 0;
  bit          retarget = 1'b0;
  int          north_wait_limit = 0;

  // South monitor state
  int          ready_mode = 0;
  int          ready_percent = 100;
  int          ready_run = 0;
  bit          south_in_packet = 1'b0;
  bit          south_own = 1'b0;
  bit          south_hold = 1'b0;
  beat_t       south_held;
  bit          last_source_valid = 1'b0;
  bit          last_source_own = 1'b0;
  int          round_robin_edge = 0;
  int          south_last_edge = 0;
  int          south_penultimate_edge = 0;
  bit          round_robin_check = 1'b0;
  int          own_waiting = 0;
  int          own_waiting_since = 0;
  bit          ready_history [0:15];
  bit          own_history [0:15];
  int          release_edges = 1000;

  function automatic logic [7:0] own_user();
    return {4'b0000, out_dest};
  endfunction

  task automatic flush_chain();
    north_queue.delete();
    own_expect.delete();
    own_full.delete();
    pass_expect.delete();
    pass_time.delete();
    pass_sequence.delete();
    deadline_time.delete();
    deadline_sequence.delete();
    deadline_after.delete();
    north_previous = 0;
    north_taken = 1'b0;
    north_wait = 0;
    north_first = 1'b1;
    depart_edge[(pass_pushed + 63) % 64] = cycle;
    pass_departed = pass_pushed;
    south_in_packet = 1'b0;
    south_hold = 1'b0;
    last_source_valid = 1'b0;
    n_tvalid = 1'b0;
  endtask

  // ------------------------------------------------------------------------------
  // North driver: inputs change at the falling edge
  // ------------------------------------------------------------------------------

  function automatic int north_gap();
    if (north_pace_max == 0)
      return 0;
    north_random = next_random(north_random);
    return north_pace_min + north_random % (north_pace_max - north_pace_min + 1);
  endfunction

  always @(negedge clk) begin
    beat_t beat;
    if (north_taken) begin
      north_taken = 1'b0;
      n_tvalid = 1'b0;
      north_wait = north_gap();
    end
    if (!n_tvalid) begin
      if (north_wait > 0)
        north_wait--;
      else if (rst_n && north_enable && north_queue.size() > 0) begin
        beat = north_queue.pop_front();
        {n_tlast, n_tuser, n_tdata} = beat[72:0];
        n_tvalid = 1'b1;
        north_offer = cycle;
      end
    end
    if (!n_tvalid) begin
      north_random = next_random(north_random);
      n_tdata = {north_random, ~north_random};
      n_tuser = north_random[15:8];
      n_tlast = north_random[3];
    end
  end

  // ------------------------------------------------------------------------------
  // South ready driver
  // ------------------------------------------------------------------------------

  // scan_in toggles in mode func, where scan_mode must block it
  always @(negedge clk) begin
    south_random = next_random(south_random);
    if (!shifting)
      scan_in = south_random[31:16];
    case (ready_mode)
      0: s_tready = 1'b1;
      1: s_tready = (south_random % 100) < ready_percent;
      3: s_tready = 1'b0;
      default: begin
        // Bursts: long stalls, short open windows
        if (ready_run > 0)
          ready_run--;
        else begin
          s_tready = ~s_tready;
          ready_run = s_tready ? 4 + south_random % 36 : 20 + south_random % 180;
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------------
  // Chain monitor and scoreboard
  // ------------------------------------------------------------------------------

  task automatic south_transfer(input beat_t beat);
    beat_t expected;
    bit    full;
    int    north_edge;
    int    order;

    if (!south_in_packet) begin
      south_own = beat[71:64] == own_user() && own_expect.size() > 0;
      if (round_robin_check && last_source_valid) begin
        if (south_own && last_source_own && pass_time.size() > 0
            && pass_time[0] + 4 <= round_robin_edge)
          fail($sformatf("own packet sent while a pass-through packet waited since edge %0d",
                         pass_time[0]));
        if (!south_own && !last_source_own && own_waiting > 0
            && round_robin_edge >= own_waiting_since)
          fail("pass-through packet sent while an own packet waited");
      end
      if (south_own) begin
        own_packet_edges.push_back(cycle);
        if (own_waiting > 0)
          own_waiting--;
      end
    end
    south_penultimate_edge = south_last_edge;
    south_last_edge = cycle;

    if (south_own) begin
      expected = own_expect.pop_front();
      full = own_full.pop_front();
      if (full ? beat !== expected : beat[72:64] !== expected[72:64])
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
      order = pass_sequence.pop_front();
      if (beat !== expected)
        fail($sformatf("pass-through beat %0d changed: expected %0b %02h %016h, seen %0b %02h %016h",
                       order, expected[72], expected[71:64], expected[63:0],
                       beat[72], beat[71:64], beat[63:0]));
      if (cycle < north_edge + 3)
        fail($sformatf("pass-through beat from edge %0d left at edge %0d, before n+3",
                       north_edge, cycle));
      depart_edge[order % 64] = cycle;
      pass_departed++;
    end

    // The next packet may be chosen once the last beat but one has left
    if (beat[72]) begin
      last_source_valid = 1'b1;
      last_source_own = south_own;
      round_robin_edge = south_penultimate_edge;
    end
    south_in_packet = !beat[72];
    south_beats++;
  endtask

  // A pass-through beat that met no contention must have left at edge n+3.
  // Own beats ahead of it can wait unseen in the north stage, so the beat ahead
  // must be a pass-through beat that has left, or there must be none.
  task automatic check_deadlines();
    int  north_edge;
    int  order;
    int  after;
    bit  clear;
    while (deadline_time.size() > 0 && deadline_time[0] + 4 <= cycle) begin
      north_edge = deadline_time.pop_front();
      order = deadline_sequence.pop_front();
      after = deadline_after.pop_front();
      if (north_edge + 4 == cycle && pass_departed <= order) begin
        clear = after == 0 || (after == 1 && pass_departed >= order
                               && depart_edge[(order - 1) % 64] <= north_edge + 2);
        for (int t = north_edge + 1; t <= north_edge + 4; t++) begin
          if (own_history[t % 16])
            clear = 1'b0;
          if (t <= north_edge + 3 && !ready_history[t % 16])
            clear = 1'b0;
        end
        if (clear)
          fail($sformatf("uncontended pass-through beat from edge %0d not out at edge %0d",
                         north_edge, north_edge + 3));
      end
    end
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

      // Contention history for the pass-through deadline
      ready_history[cycle % 16] = s_tready;
      own_history[cycle % 16] = (s_tvalid && (south_in_packet ? south_own
                                 : s_tuser == own_user() && own_expect.size() > 0))
                                || (south_in_packet && south_own);
      check_deadlines();
      if (pass_pushed - pass_departed > 6)
        fail($sformatf("%0d pass-through beats inside, more than three two-entry stages hold",
                       pass_pushed - pass_departed));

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
          pass_sequence.push_back(pass_pushed);
          deadline_time.push_back(cycle);
          deadline_sequence.push_back(pass_pushed);
          deadline_after.push_back(north_previous);
          pass_pushed++;
        end
        north_previous = north_own ? 2 : 1;
        if (north_wait_limit > 0 && cycle - north_offer > north_wait_limit)
          fail($sformatf("north beat waited %0d cycles, limit %0d", cycle - north_offer,
                         north_wait_limit));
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
  bit          apb_keep = 1'b0;
  bit          apb_at_edge = 1'b0;

  // The saturation bits travel with DONE, so while every W1C of DONE also
  // clears both of them, neither may read 1 without DONE
  bit          sat_with_done = 1'b1;

  // Setup edges of the last write and of the last W1C of the saturation
  // bits, and the edge at which irq last rose
  int          write_edge = 0;
  int          sat_clear_edge = 0;
  int          irq_rise_edge = 0;
  bit          irq_level = 1'b0;

  always @(posedge pclk) begin
    pclk_cycle++;
    enable_age++;
    if (psel && !penable && pwrite) begin
      write_edge = pclk_cycle;
      if (paddr[11:2] == REG_STATUS[11:2] && (pwdata & SATURATED) != 0)
        sat_clear_edge = pclk_cycle;
    end
    if (apb_reset_seen) begin
      if (!presetn) begin
        // irq is a register, reset from the third edge of the APB reset on
        apb_release_edges = 0;
        apb_reset_edges++;
        if (pready !== 1'b0)
          fail($sformatf("pready %b while presetn is low", pready));
        if (apb_reset_edges >= 4 && !shifting && irq !== 1'b0)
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
    if (!scan_mode && scan_out !== 16'h0000 && apb_reset_seen)
      fail($sformatf("scan_out %h in mode func", scan_out));
  end

  always @(negedge pclk) begin
    if (irq === 1'b1 && !irq_level)
      irq_rise_edge = pclk_cycle;
    irq_level = irq === 1'b1;
  end

  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    int waits;
    waits = 0;
    if (!apb_at_edge)
      @(negedge pclk);
    apb_at_edge = 1'b0;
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
    if (!write && error && read_data !== 32'h0)
      fail($sformatf("read of %03h with pslverr returned %h", address, read_data));
    @(negedge pclk);
    if (apb_keep) begin
      apb_at_edge = 1'b1;
    end else begin
      psel = 1'b0;
      penable = 1'b0;
      apb_random = next_random(apb_random);
      pwrite = apb_random[0];
      paddr = apb_random[27:16];
      pwdata = ~apb_random;
    end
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
    if (address[11:2] == REG_STATUS[11:2]) begin
      if ((data & SATURATED) == SATURATED)
        sat_with_done = 1'b1;
      else if ((data & DONE) != 0)
        sat_with_done = 1'b0;
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %03h: pslverr", address));
    if (address[11:2] == REG_STATUS[11:2] && (data & ~STATUS_BITS) != 0)
      fail($sformatf("STATUS %h has unused bits set", data));
    if (address[11:2] == REG_STATUS[11:2] && sat_with_done && (data & SATURATED) != 0
        && (data & DONE) == 0)
      fail($sformatf("STATUS %h: saturation event without DONE", data));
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

  // Poll STATUS until the masked bits match, within a budget of pclk cycles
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

  // irq between two equal reads of STATUS follows the enabled events
  task automatic check_irq();
    logic [31:0] first;
    logic [31:0] second;
    logic        level;
    int          tries;
    tries = 0;
    forever begin
      read_reg(REG_STATUS, first);
      wait_pclk(2);
      level = irq;
      read_reg(REG_STATUS, second);
      if (first == second)
        break;
      tries++;
      if (tries > 8)
        fail("STATUS never settles for the irq check");
    end
    if (level !== |(first & enable_shadow & EVENTS))
      fail($sformatf("irq %b with STATUS %h and IRQ_ENABLE %h", level, first, enable_shadow));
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
    sat_with_done = 1'b1;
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
    id_valid = 1'b0;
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
  task automatic push_pass_packet(input int length);
    logic [7:0] user;
    logic [3:0] destination;
    do begin
      destination = main_pick(0, 15);
    end while ((id_valid && destination == id_value) || destination == out_dest);
    user = {main_pick(0, 3) == 0 ? 2'(main_pick(1, 3)) : 2'b00, 2'(main_pick(0, 3)),
            destination};
    for (int i = 0; i < length; i++) begin
      north_queue.push_back({3'b000, i == length - 1,
                             i == 0 ? user : 8'(main_pick(0, 255)),
                             32'(main_pick(0, 32'hFFFF_FFFE)), 32'(main_pick(0, 32'hFFFF_FFFE))});
    end
  endtask

  // Push a file's packets, with pass-through packets between them and, when
  // scrambled, own packets whose later beats and reserved bits carry junk
  task automatic push_file(input string name, input string file, input int count,
                           input int pass_percent = 0, input bit scramble = 1'b0);
    bit first;
    beat_t beat;
    read_beats(name, file, count);
    first = 1'b1;
    for (int i = 0; i < count; i++) begin
      beat = scratch[i];
      if (retarget && first)
        beat[67:64] = id_value;
      if (scramble && !first)
        beat[71:64] = 8'(main_pick(0, 255));
      else if (scramble)
        beat[71:70] = 2'(main_pick(0, 3));
      north_queue.push_back(beat);
      first = beat[72];
      if (beat[72] && main_pick(1, 100) <= pass_percent)
        push_pass_packet(main_pick(1, 6));
    end
  endtask

  task automatic expect_file(input string name, input int count, input bit full = 1'b1);
    read_beats(name, "out", count);
    for (int i = 0; i < count; i++) begin
      if (retarget)
        scratch[i][71:64] = own_user();
      own_expect.push_back(scratch[i]);
      own_full.push_back(full);
    end
  endtask

  // Push the first weight-load packet of a case
  task automatic push_first_packet(input string name, input int count);
    read_beats(name, "weights", count);
    for (int i = 0; i < count; i++) begin
      north_queue.push_back(scratch[i]);
      if (scratch[i][72])
        break;
    end
  endtask

  // Push every weight-load packet of one kind from a case
  task automatic push_kind(input string name, input int count, input logic [1:0] kind);
    bit first;
    bit keep;
    read_beats(name, "weights", count);
    first = 1'b1;
    keep = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (first)
        keep = scratch[i][69:68] == kind;
      if (keep)
        north_queue.push_back(scratch[i]);
      first = scratch[i][72];
    end
  endtask

  // Index of the last beat of the packet that holds beat index
  function automatic int packet_end(input int index);
    int last;
    last = index;
    while (scratch[last][75:73] == 3'b000 && !scratch[last][72])
      last++;
    return last;
  endfunction

  task automatic push_reserved_packet(input int length);
    for (int i = 0; i < length; i++)
      north_queue.push_back({3'b000, i == length - 1, 2'b00, 2'b11, id_value,
                             32'(main_pick(0, 32'hFFFF_FFFE)), 32'(i)});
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

  task automatic wait_outputs(input int budget, input int leave = 0);
    int count;
    count = 0;
    while (own_expect.size() > leave || (leave == 0 && pass_expect.size() > 0)) begin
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

  task automatic load_weights(input string name, input case_t info, input int pass_percent = 0);
    push_file(name, "weights", info.weights, pass_percent);
    wait_north_drained(20 * info.weights + 200);
    repeat (16) @(posedge clk);
  endtask

  task automatic start_strip(input case_t info, input bit expect_error = 1'b0);
    write_reg(REG_SHAPE, info.shape);
    write_reg(REG_CTRL, info.ctrl);
    write_reg(REG_START, 32'h1, expect_error);
  endtask

  // BUSY holds and DONE stays clear while more than the south stage's beats
  // of a single strip are still to come, and BUSY never falls before DONE
  task automatic watch_status(input int leave);
    logic [31:0] status;
    while (own_expect.size() > 0) begin
      read_reg(REG_STATUS, status);
      if (own_expect.size() > leave && (status & DONE) != 0)
        fail($sformatf("DONE with %0d output beats still to come", own_expect.size()));
      if (own_expect.size() > leave && !status[0])
        fail($sformatf("BUSY low with %0d output beats still to come", own_expect.size()));
      if (!status[0] && (status & DONE) == 0)
        fail("BUSY fell before DONE set");
    end
  endtask

  // Poll for DONE; the read that first shows it must show the strip's
  // saturation events, which come in the same snapshot
  task automatic wait_done(input logic [31:0] sat, input logic [31:0] allowed, input int budget,
                           input string what);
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
    if ((data & SATURATED & ~allowed) != (sat & ~allowed))
      fail($sformatf("%s: STATUS %h at DONE, saturation events %h expected", what, data, sat));
  endtask

  // STATUS after the strip's last output: DONE, TAKEN and the strip's
  // saturation events, no core left busy
  task automatic finish_strip(input logic [31:0] allowed, input bit need_taken = 1'b1,
                              input logic [31:0] sat = 32'h0);
    wait_done(sat, allowed, 40, "DONE after the last output beat");
    wait_status(BUSY | PENDING | CORE_RESET, 0, 40, "BUSY after DONE");
    check_reg(REG_STATUS, DONE | TAKEN | sat,
              DONE | (need_taken ? TAKEN : 32'h0) | (EVENTS & ~allowed & ~TAKEN));
    write_reg(REG_STATUS, EVENTS);
    check_reg(REG_STATUS, 32'h0, EVENTS & ~allowed);
  endtask

  // P = Cin * max(k, Cout/8) in half cycles
  function automatic int group_period(input logic [31:0] shape);
    int cin;
    int cout;
    int kernel;
    cin = shape[6:0];
    cout = shape[14:8];
    kernel = shape[18:16];
    return 2 * cin * (kernel > cout / 8 ? kernel : cout / 8);
  endfunction

  task automatic run_case(input string name, input int pass_percent = 0,
                          input bit scramble = 1'b0, input int pace_min = 0,
                          input int pace_max = 0);
    case_t info;
    int    first_packet;
    int    rows;
    int    groups;
    int    period;
    int    span;
    read_case(name, info);
    if (!id_valid || info.chain[11:0] != {out_dest, 4'h0, id_value})
      set_chain(info.chain);
    if (info.weights > 0) begin
      load_weights(name, info, pass_percent);
      wait_status(info.weight_events, info.weight_events, 40, "weight-load events");
      check_reg(REG_STATUS, info.weight_events, EVENTS);
      write_reg(REG_STATUS, EVENTS);
    end
    start_strip(info);
    expect_file(name, info.outs);
    north_pace_min = pace_min;
    north_pace_max = pace_max;
    first_packet = own_packet_edges.size();
    push_file(name, "acts", info.acts, pass_percent, scramble);
    wait_own_beats(own_beats_seen + 1, watchdog_cycles);
    fork
      watch_status(4);
      wait_outputs(watchdog_cycles);
    join
    north_pace_max = 0;

    // One pixel group every P cycles from the second row to the last
    rows = info.shape[31:24];
    if (ready_mode == 0 && pace_max == 0 && pass_percent == 0 && rows >= 3) begin
      groups = 32 / lanes;
      period = group_period(info.shape);
      span = own_packet_edges[first_packet + (rows - 1) * groups]
             - own_packet_edges[first_packet + groups];
      $display("%s: %0d cycles for %0d pixel groups, %0.1f allowed per group", name, span,
               (rows - 2) * groups, period / 2.0);
      if (2 * span > (rows - 2) * groups * period)
        fail($sformatf("%s: pixel groups slower than one every %0.1f cycles", name,
                       period / 2.0));
    end
    finish_strip(info.act_events | LOAD_IN_STRIP, 1'b1, info.sat);
  endtask

  // ------------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------------

  // Sustained 64/64 7x7 strip with residual and ReLU, south always ready
  task automatic run_workload();
    case_t info;
    int groups;
    int span;
    int figure;
    watchdog_cycles = 30000;
    read_case("workload", info);
    set_chain(info.chain);
    load_weights("workload", info);
    start_strip(info);
    expect_file("workload", info.outs);
    push_file("workload", "acts", info.acts);
    wait_outputs(25000);
    finish_strip(0, 1'b1, info.sat);

    // Steady state over the middle row of three
    groups = 32 / lanes;
    if (own_packet_edges.size() != 3 * groups)
      fail($sformatf("%0d output packets, expected %0d", own_packet_edges.size(), 3 * groups));
    span = own_packet_edges[2 * groups - 1] - own_packet_edges[groups];
    figure = (span + groups - 2) / (groups - 1);
    $display("FIGURE lane_cycles_per_pixel %0d", figure);
    if (figure > 512)
      fail($sformatf("%0d cycles per pixel group, above 512", figure));
  endtask

  // k = 3, 5, 7, Cin != Cout with the residual off over six rows, strips long
  // enough to turn every line-buffer and residual bank over, and shapes whose
  // depthwise and pointwise steps are equal or nearly so
  task automatic run_shapes();
    watchdog_cycles = 60000;
    run_case("shape_8x8k3");
    run_case("shape_8x8k7");
    run_case("shape_16x64k3");
    run_case("shape_64x56k7");
    run_case("shape_8x16k3");
    run_case("shape_16x24k3");
    run_case("shape_8x24k3");
    run_case("shape_8x40k5");
    run_case("shape_24x40k5");
  endtask

  // Input slower than the compute, random back-pressure
  task automatic run_paced();
    watchdog_cycles = 50000;
    ready_mode = 1;
    ready_percent = 70;
    run_case("paced_32x32k7", 0, 1'b0, 12, 30);

    // Beats slower than the window fetch moves across the channel groups, so
    // a group issued one pixel early reads a pixel that has not arrived
    run_case("paced_16x16k3", 0, 1'b0, 30, 60);
  endtask

  // Long south stalls that fill the output buffer
  task automatic run_stall();
    watchdog_cycles = 30000;
    ready_mode = 2;
    run_case("stall_16x32k3");
  endtask

  task automatic run_passthru();
    case_t info;
    watchdog_cycles = 30000;

    // Every packet passes while CHAIN was never written, whatever its destination
    id_value = 4'd5;
    out_dest = 4'd12;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 2; j++)
        north_queue.push_back({3'b000, j == 1, 2'b00, 2'(i), 4'(i), 32'(i), 32'(main_pick(0, 1000))});
    for (int i = 0; i < 12; i++)
      push_pass_packet(main_pick(1, 6));
    wait_north_drained(500);
    wait_outputs(200);

    // Uncontended pass-through with gaps
    read_case("pass_8x16k3", info);
    set_chain(info.chain);
    north_pace_min = 0;
    north_pace_max = 3;
    for (int i = 0; i < 10; i++)
      push_pass_packet(main_pick(1, 8));
    wait_north_drained(500);
    wait_outputs(200);
    north_pace_max = 0;

    // Own strip mixed with pass-through and random back-pressure
    ready_mode = 1;
    ready_percent = 60;
    run_case("pass_8x16k3", 60, 1'b1);

    // Both sources backed up behind a long stall: the whole strip fits the
    // line buffer, so no own beat can hold the pass-through packets
    write_reg(REG_START, 32'h1);
    expect_file("pass_8x16k3", info.outs);
    ready_mode = 3;
    push_file("pass_8x16k3", "acts", info.acts);
    wait_north_drained(2000);
    for (int i = 0; i < 10; i++)
      push_pass_packet(main_pick(1, 6));
    repeat (400) @(posedge clk);
    round_robin_check = 1'b1;
    own_waiting = 2;
    own_waiting_since = cycle + 1;
    ready_mode = 0;
    wait_outputs(20000);
    round_robin_check = 1'b0;
    finish_strip(0, 1'b1, info.sat);

    // A new ID and OUT_DEST: the old ID passes, the vectors are readdressed
    set_chain(32'h0000_030A);
    retarget = 1'b1;
    ready_mode = 1;
    ready_percent = 75;
    write_reg(REG_START, 32'h1);
    expect_file("pass_8x16k3", info.outs);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 3; j++)
        north_queue.push_back({3'b000, j == 2, 2'b00, 2'(i), 4'd5, 64'(main_pick(0, 9999))});
    push_file("pass_8x16k3", "acts", info.acts, 30);
    wait_outputs(20000);
    finish_strip(0, 1'b1, info.sat);
    retarget = 1'b0;
  endtask

  // Three strips back to back, each of another height, ReLU and residual
  task automatic run_b2b();
    case_t first;
    case_t second;
    case_t third;
    logic [31:0] status;
    logic [31:0] sat [0:1];
    int dones;
    watchdog_cycles = 30000;
    read_case("b2b_a", first);
    read_case("b2b_b", second);
    read_case("b2b_c", third);
    set_chain(first.chain);
    load_weights("b2b_a", first);

    start_strip(first);
    wait_status(TAKEN | PENDING, TAKEN, 40, "first strip taken");
    write_reg(REG_STATUS, TAKEN);
    start_strip(second);
    check_reg(REG_STATUS, PENDING | BUSY, PENDING | BUSY);
    write_reg(REG_START, 32'h1, 1'b1);
    write_reg(REG_SHAPE, third.shape);
    write_reg(REG_CTRL, third.ctrl);
    expect_file("b2b_a", first.outs);
    expect_file("b2b_b", second.outs);
    push_file("b2b_a", "acts", first.acts);
    push_file("b2b_b", "acts", second.acts);

    wait_status(TAKEN | PENDING, TAKEN, 3000, "second strip taken");
    write_reg(REG_STATUS, TAKEN);
    write_reg(REG_START, 32'h1);
    expect_file("b2b_c", third.outs);
    push_file("b2b_c", "acts", third.acts);
    wait_status(TAKEN | PENDING, TAKEN, 3000, "third strip taken");

    // BUSY holds across the strips until the last output leaves. Each DONE
    // brings its own strip's saturation events and is cleared with them.
    sat = '{first.sat, second.sat};
    dones = 0;
    while (own_expect.size() > 16) begin
      read_reg(REG_STATUS, status);
      if (!status[0])
        fail($sformatf("BUSY low with %0d output beats to come", own_expect.size()));
      if ((status & DONE) != 0) begin
        if (dones > 1 || (status & SATURATED) != sat[dones])
          fail($sformatf("STATUS %h at DONE %0d of three strips", status, dones + 1));
        write_reg(REG_STATUS, DONE | SATURATED);
        dones++;
      end
    end
    if (dones != 2)
      fail($sformatf("%0d DONE seen before the third strip's last outputs", dones));
    wait_outputs(20000);
    finish_strip(0, 1'b1, third.sat);
    run_b2b_saturation();
  endtask

  // Two strips back to back, where only the second saturates, in its first
  // pixel group. South stalls once the first strip has a pixel group left,
  // so its DONE waits while the second strip's first group is computed.
  task automatic run_b2b_saturation();
    case_t weights;
    case_t clean;
    case_t clipped;
    int    group_beats;
    read_case("sat_edge", weights);
    read_case("sat_none", clean);
    read_case("sat_first", clipped);
    set_chain(weights.chain);
    load_weights("sat_edge", weights);
    write_reg(REG_STATUS, EVENTS);

    start_strip(clean);
    wait_status(TAKEN | PENDING, TAKEN, 40, "clean strip taken");
    write_reg(REG_STATUS, TAKEN);
    start_strip(clipped);
    expect_file("sat_none", clean.outs);
    expect_file("sat_first", clipped.outs);
    push_file("sat_none", "acts", clean.acts);
    push_file("sat_first", "acts", clipped.acts);

    group_beats = lanes * clean.shape[14:8] / 8;
    wait_own_beats(own_beats_seen + clean.outs - group_beats, 6000);
    ready_mode = 3;
    repeat (300) @(posedge clk);
    ready_mode = 0;

    wait_done(clean.sat, 0, 400, "DONE of the strip without saturation");
    write_reg(REG_STATUS, DONE | SATURATED);
    wait_outputs(6000);
    finish_strip(0, 1'b1, clipped.sat);
  endtask

  task automatic run_corereset();
    case_t first;
    case_t second;
    logic [31:0] status;
    bit accepted;
    logic [31:0] unused;
    watchdog_cycles = 40000;
    read_case("reset_a", first);
    read_case("reset_b", second);
    set_chain(first.chain);
    load_weights("reset_a", first);

    // Core reset in mid-traffic, with a START pending just before it
    start_strip(first);
    expect_file("reset_a", first.outs);
    ready_mode = 1;
    ready_percent = 80;
    // An odd number of beats leaves the ingress inside a pixel at the reset
    push_file("reset_a", "acts", 101, 50);
    wait_own_beats(24, 6000);
    wait_north_drained(2000);
    write_reg(REG_START, 32'h1);
    wait_pclk(1);
    @(posedge clk);
    #(clk_period * 0.3);
    core_reset_assert();
    wait_pclk(3);
    check_reg(REG_STATUS, CORE_RESET, CORE_RESET);
    write_reg(REG_START, 32'h1, 1'b1);
    check_reg(REG_STATUS, ABORTED | CORE_RESET, PENDING | ABORTED | CORE_RESET);

    // An own weight load offered in the first cycle after the release
    push_file("reset_b", "weights", second.weights);
    repeat (3) @(posedge clk);
    #(clk_period * 0.3);
    core_reset_release();
    fork
      wait_north_ready(82);
      check_reg(REG_STATUS, ABORTED, BUSY | PENDING | ABORTED);
    join
    wait_north_drained(2000);
    wait_status(CORE_RESET, 0, 10, "CORE_RESET after the release");
    check_reg(REG_STATUS, ABORTED, BUSY | PENDING | ABORTED | LOAD_IN_STRIP);
    write_reg(REG_STATUS, EVENTS);
    ready_mode = 0;

    // The strip sees the pointwise weights loaded after the reset
    start_strip(second);
    expect_file("reset_b", second.outs);
    push_file("reset_b", "acts", second.acts, 30);
    wait_outputs(8000);
    finish_strip(0, 1'b1, second.sat);

    // START around the release of a reset: either outcome, then consistent
    @(posedge pclk);
    #2.0;
    core_reset_assert();
    wait_pclk(2);
    #1.0;
    fork
      core_reset_release();
      begin
        apb_access(1'b1, REG_START, 32'h1, unused, accepted);
        accepted = !accepted;
      end
    join
    wait_north_ready(82);
    wait_pclk(10);

    // An accepted START can still be dropped while CORE_RESET is set
    read_reg(REG_STATUS, status);
    if (!accepted && (status & (TAKEN | PENDING | BUSY)) != 0)
      fail($sformatf("refused START left STATUS %h", status));
    if ((status & (TAKEN | PENDING | BUSY)) == 0)
      write_reg(REG_START, 32'h1);
    wait_status(TAKEN | PENDING, TAKEN, 40, "START after the release taken");
    expect_file("reset_b", second.outs);
    push_file("reset_b", "acts", second.acts, 30);
    wait_outputs(8000);
    finish_strip(ABORTED, 1'b1, second.sat);

    // CORE_RESET sets at the first pclk edge after rst_n falls and clears at
    // the third after it rises; a read returns it from before its setup edge
    @(posedge pclk);
    #0.5;
    core_reset_assert();
    @(posedge pclk);
    #0.1;
    check_reg(REG_STATUS, CORE_RESET, CORE_RESET);
    @(posedge pclk);
    #0.5;
    core_reset_release();
    repeat (2) @(posedge pclk);
    #0.1;
    check_reg(REG_STATUS, CORE_RESET, CORE_RESET);
    @(posedge pclk);
    #0.5;
    core_reset_assert();
    wait_pclk(2);
    #0.4;
    core_reset_release();
    repeat (3) @(posedge pclk);
    #0.1;
    check_reg(REG_STATUS, 32'h0, CORE_RESET);
    wait_north_ready(82);
    wait_pclk(4);
    check_reg(REG_STATUS, 32'h0, STATUS_BITS & ~(DONE | TAKEN | ABORTED));
    write_reg(REG_STATUS, EVENTS);

    // Short pulse during a strip. A START whose setup phase ends at the edge
    // at which CORE_RESET sets completes without error and is dropped; the
    // next one, back to back, is refused.
    write_reg(REG_START, 32'h1);
    push_file("reset_b", "acts", second.acts);
    expect_file("reset_b", second.outs);
    wait_own_beats(own_beats_seen + 16, 6000);
    check_reg(REG_STATUS, BUSY, BUSY | PENDING);
    write_reg(REG_STATUS, EVENTS);
    @(posedge pclk);
    #1.0;
    fork
      begin
        core_reset_assert();
        #1.5;
        core_reset_release();
      end
      begin
        apb_keep = 1'b1;
        write_reg(REG_START, 32'h1, 1'b0);
        apb_keep = 1'b0;
        write_reg(REG_START, 32'h1, 1'b1);
      end
    join
    check_reg(REG_STATUS, ABORTED, PENDING | ABORTED);
    wait_north_ready(82);
    wait_pclk(4);
    check_reg(REG_STATUS, ABORTED, BUSY | PENDING | CORE_RESET | ABORTED);
    repeat (300) @(posedge clk);
    check_reg(REG_STATUS, ABORTED, STATUS_BITS);
    write_reg(REG_STATUS, EVENTS);
    run_reset_saturation();
  endtask

  // A core reset in mid-strip discards the saturation flags of the strip,
  // while bits already in STATUS stay set. Two strips without saturation
  // after it, one on each configuration bank, must finish without events.
  task automatic run_reset_saturation();
    case_t weights;
    case_t earlier;
    case_t clipped;
    case_t clean;
    logic [31:0] status;
    read_case("sat_edge", weights);
    read_case("sat_pw_high", earlier);
    read_case("sat_first", clipped);
    read_case("sat_none", clean);
    set_chain(weights.chain);
    load_weights("sat_edge", weights);
    write_reg(REG_STATUS, EVENTS);

    start_strip(earlier);
    expect_file("sat_pw_high", earlier.outs);
    push_file("sat_pw_high", "acts", earlier.acts);
    wait_outputs(4000);
    wait_done(earlier.sat, 0, 40, "DONE before the core reset");

    // Reset once the saturating first pixel group has left
    start_strip(clipped);
    expect_file("sat_first", clipped.outs);
    push_file("sat_first", "acts", clipped.acts);
    wait_own_beats(own_beats_seen + 2 * lanes, 4000);
    core_reset(6);
    read_reg(REG_STATUS, status);
    if ((status & (DONE | SATURATED | CORE_RESET)) != (DONE | earlier.sat | CORE_RESET))
      fail($sformatf("STATUS %h in the first cycle after the core reset", status));
    wait_north_ready(82);
    wait_status(CORE_RESET, 0, 10, "CORE_RESET after the release");
    write_reg(REG_STATUS, EVENTS);

    start_strip(clean);
    wait_status(TAKEN | PENDING, TAKEN, 40, "first strip after the reset taken");
    write_reg(REG_STATUS, TAKEN);
    start_strip(clean);
    expect_file("sat_none", clean.outs);
    expect_file("sat_none", clean.outs);
    push_file("sat_none", "acts", clean.acts);
    push_file("sat_none", "acts", clean.acts);
    wait_outputs(8000);
    finish_strip(0, 1'b1, clean.sat);
  endtask

  task automatic run_apbreset();
    case_t first;
    case_t second;
    logic [31:0] status;
    watchdog_cycles = 40000;
    read_case("apbreset_a", first);
    read_case("apbreset_b", second);
    set_chain(first.chain);
    load_weights("apbreset_a", first);
    write_reg(REG_IRQ_ENABLE, EVENTS);

    // A finished strip leaves DONE and its saturation event for the APB reset
    start_strip(second);
    expect_file("apbreset_b", second.outs);
    push_file("apbreset_b", "acts", second.acts);
    wait_outputs(10000);
    wait_done(second.sat, 0, 40, "DONE before the APB reset");

    // Paced input keeps the first strip's ingress open, so that the second
    // START still waits in the core when the APB reset withdraws it
    start_strip(first);
    expect_file("apbreset_a", first.outs);
    ready_mode = 1;
    ready_percent = 85;
    north_pace_min = 6;
    north_pace_max = 14;
    push_file("apbreset_a", "acts", first.acts, 40);
    wait_own_beats(12, 6000);
    write_reg(REG_SHAPE, second.shape);
    write_reg(REG_CTRL, second.ctrl);
    write_reg(REG_START, 32'h1);

    // APB reset alone in mid-traffic, START in flight
    @(posedge pclk);
    #3.7;
    apb_reset_assert();
    wait_pclk(4);
    #2.2;
    presetn = 1'b1;

    // First transfer after the release waits for pready and takes effect
    write_reg(REG_IRQ_ENABLE, MALFORMED);
    write_reg(REG_START, 32'h1, 1'b1);
    check_reg(REG_IRQ_ENABLE, MALFORMED);
    check_reg(REG_VERSION, VERSION_VALUE);
    check_reg(REG_CHAIN, 32'h0);
    check_reg(REG_SHAPE, 32'h0);
    check_reg(REG_CTRL, 32'h0);
    check_reg(REG_STATUS, 32'h0, STATUS_BITS & ~(BUSY | DONE | TAKEN | SATURATED));
    check_irq();

    // The strip finishes on its copy, and its saturation events come with its DONE
    wait_outputs(20000);
    north_pace_max = 0;
    wait_done(first.sat, 0, 40, "DONE after the APB reset");
    wait_pclk(20);
    read_reg(REG_STATUS, status);
    if (status[0] && (status & TAKEN) != 0)
      fail("TAKEN reported after the APB reset for a START taken before it");
    write_reg(REG_STATUS, EVENTS);
    if (!status[0]) begin
      write_reg(REG_SHAPE, second.shape);
      write_reg(REG_CTRL, second.ctrl);
      write_reg(REG_START, 32'h1);
    end

    // The core kept its ID copy: own packets are still consumed
    expect_file("apbreset_b", second.outs);
    push_file("apbreset_b", "acts", second.acts, 40);
    wait_outputs(10000);
    finish_strip(0, !status[0], second.sat);
    check_irq();

    // A core reset now fetches an ID that was not written since the APB
    // reset, so packets for the old ID and for every other pass
    core_reset(12);
    id_valid = 1'b0;
    for (int i = 0; i < 16; i++)
      north_queue.push_back({3'b000, 1'b1, 2'b00, 2'(i), 4'(i), 64'(main_pick(0, 9999))});
    wait_north_ready(82);
    wait_north_drained(200);
    wait_outputs(200);
    write_reg(REG_STATUS, EVENTS);
    set_chain(first.chain);
  endtask

  task automatic run_errors();
    case_t bad;
    case_t loaded;
    case_t other;
    int beats_before;
    int split;
    watchdog_cycles = 40000;
    read_case("error_64x8k3", bad);
    read_case("load_16x16k3", loaded);
    set_chain(bad.chain);
    write_reg(REG_IRQ_ENABLE, MALFORMED | RESERVED_KIND | LOAD_IN_STRIP);

    // Load with words past 511 and a header-only packet
    load_weights("error_64x8k3", bad);
    wait_status(MALFORMED, MALFORMED, 40, "MALFORMED from the load past 511");
    check_reg(REG_STATUS, MALFORMED, EVENTS);
    check_irq();
    write_reg(REG_STATUS, MALFORMED);
    check_reg(REG_STATUS, 32'h0, EVENTS);
    check_irq();

    // Reserved kind for this instance is dropped
    push_reserved_packet(3);
    wait_north_drained(200);
    wait_status(RESERVED_KIND, RESERVED_KIND, 40, "RESERVED_KIND");
    check_irq();
    write_reg(REG_STATUS, RESERVED_KIND);

    // Own activations wait while no strip is configured
    expect_file("error_64x8k3", bad.outs);
    read_beats("error_64x8k3", "acts", bad.acts);
    split = packet_end(63);
    beats_before = north_beats;
    for (int i = 0; i <= split; i++)
      north_queue.push_back(scratch[i]);
    repeat (300) @(posedge clk);
    if (north_beats - beats_before > 6)
      fail($sformatf("%0d activation beats taken with no strip", north_beats - beats_before));
    push_reserved_packet(2);
    for (int i = split + 1; i < bad.acts; i++)
      north_queue.push_back(scratch[i]);
    start_strip(bad);
    wait_outputs(20000);
    wait_status(MALFORMED | RESERVED_KIND, MALFORMED | RESERVED_KIND, 40,
                "MALFORMED and RESERVED_KIND in the strip");
    finish_strip(MALFORMED | RESERVED_KIND, 1'b1, bad.sat);
    check_reg(REG_STATUS, 32'h0, EVENTS);

    // Weight load during a strip: packets keep their number and format. The
    // pointwise words are first overwritten with another case's, so every
    // word of the load during the strip must land for the next strip.
    read_case("reset_b", other);
    set_chain(loaded.chain);
    load_weights("load_16x16k3", loaded);
    push_file("reset_b", "weights", other.weights);
    wait_north_drained(2000);
    check_reg(REG_STATUS, 32'h0, EVENTS);
    start_strip(loaded);
    expect_file("load_16x16k3", loaded.outs, 1'b0);
    push_file("load_16x16k3", "acts", loaded.acts);
    wait_own_beats(own_beats_seen + 32, 6000);
    wait_north_drained(2000);

    // Each load word is written within eight cycles, and two beats can be
    // ahead of it in the north stage
    north_wait_limit = 3 * 8;
    push_first_packet("load_16x16k3", loaded.weights);
    push_kind("load_16x16k3", loaded.weights, 2'd2);
    wait_north_drained(4000);
    north_wait_limit = 0;
    wait_outputs(10000);
    wait_status(LOAD_IN_STRIP, LOAD_IN_STRIP, 40, "LOAD_IN_STRIP");
    check_irq();
    finish_strip(LOAD_IN_STRIP | SATURATED);

    // The weights loaded during the strip serve the next one exactly
    run_case("load_16x16k3");
    run_bank_load();
  endtask

  // Pointwise load into bank 1 while the pointwise stage runs without a gap:
  // the whole strip has arrived, south is always ready and Cout/8 > k. Bank 1
  // is read in turns of Cin cycles, so in every 2 Cin cycles at most Cin
  // words land in free cycles and Cin/8 by force, about 1.8 cycles a word.
  // The bound of 1.5 leaves room for the turns at either end.
  task automatic run_bank_load();
    case_t info;
    int    words;
    int    start;
    int    span;
    read_case("load_32x32k3", info);
    if (!id_valid || info.chain[11:0] != {out_dest, 4'h0, id_value})
      set_chain(info.chain);
    load_weights("load_32x32k3", info);
    write_reg(REG_STATUS, EVENTS);
    start_strip(info);
    expect_file("load_32x32k3", info.outs, 1'b0);
    push_file("load_32x32k3", "acts", info.acts);
    wait_north_drained(4000);
    wait_own_beats(own_beats_seen + 16, 4000);

    // Three packets over all of bank 1
    words = 0;
    for (int packet = 0; packet < 3; packet++) begin
      north_queue.push_back({3'b000, 1'b0, 2'b00, 2'd2, id_value, 64'd256});
      for (int i = 0; i < 256; i++) begin
        north_queue.push_back({3'b000, i == 255, 2'b00, 2'd2, id_value,
                               32'(main_pick(0, 32'hFFFF_FFFE)), 32'(i)});
        words++;
      end
    end
    north_wait_limit = 3 * 8;
    start = cycle;
    wait_north_drained(4000);
    north_wait_limit = 0;
    span = cycle - 4 - start;
    $display("bank 1 load: %0d words in %0d cycles", words, span);
    if (own_expect.size() == 0)
      fail("strip ended before the bank 1 load did, so its bound does not apply");
    if (2 * span < 3 * words)
      fail($sformatf("bank 1 load of %0d words in %0d cycles, below 1.5 cycles a word while the pointwise stage reads it",
                     words, span));
    wait_outputs(20000);
    wait_status(LOAD_IN_STRIP, LOAD_IN_STRIP, 40, "LOAD_IN_STRIP");
    finish_strip(LOAD_IN_STRIP | SATURATED);
  endtask

  task automatic run_arith();
    watchdog_cycles = 20000;
    run_case("arith_16x16k3");
    run_case("arith_8x16k5");

    // Saturation events: each end of the range in each stage, ReLU, the
    // residual add and the last pixel of a strip
    run_case("sat_edge");
    run_case("sat_dw_high");
    run_case("sat_dw_low");
    run_case("sat_pw_high");
    run_case("sat_pw_low");
    run_case("sat_relu_high");
    run_case("sat_relu_low");
    run_case("sat_residual");
    run_case("sat_last_pw");
    run_case("sat_last_dw");
  endtask

  // Register reset values, access types, errors, W1C and the interrupt
  task automatic run_apb();
    case_t info;
    logic [31:0] patterns [0:3];
    logic [11:0] unmapped [0:5];
    logic [31:0] invalid [0:13];
    logic [31:0] data;
    bit          error;
    int          split;
    watchdog_cycles = 40000;
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h100, 12'h800, 12'hFFF};

    // Reset values
    check_reg(REG_VERSION, VERSION_VALUE);
    check_reg(REG_CHAIN, 32'h0);
    check_reg(REG_SHAPE, 32'h0);
    check_reg(REG_CTRL, 32'h0);
    check_reg(REG_START, 32'h0);
    check_reg(REG_STATUS, 32'h0);
    check_reg(REG_IRQ_ENABLE, 32'h0);
    if (irq !== 1'b0)
      fail("irq after reset");

    // Access types, bit by bit
    foreach (patterns[i]) begin
      write_reg(REG_VERSION, patterns[i]);
      write_reg(REG_SHAPE, patterns[i]);
      write_reg(REG_CTRL, patterns[i]);
      write_reg(REG_IRQ_ENABLE, patterns[i]);
      write_reg(REG_STATUS, patterns[i]);
      write_reg(REG_START, patterns[i] & ~32'h1);
      check_reg(REG_VERSION, VERSION_VALUE);
      check_reg(REG_SHAPE, patterns[i] & SHAPE_BITS);
      check_reg(REG_CTRL, patterns[i] & CTRL_BITS);
      check_reg(REG_IRQ_ENABLE, patterns[i] & ENABLE_BITS);
      check_reg(REG_STATUS, 32'h0);
      check_reg(REG_START, 32'h0);
      check_reg(REG_CHAIN, 32'h0);
    end
    foreach (patterns[i]) begin
      write_reg(REG_CHAIN, patterns[i]);
      check_reg(REG_CHAIN, (patterns[i] & CHAIN_BITS) | 32'h8000_0000);
    end

    // Address bits 1:0 are ignored
    write_reg(REG_CTRL | 12'h003, 32'h1234_0005);
    check_reg(REG_CTRL | 12'h001, 32'h1234_0005);
    write_reg(REG_SHAPE | 12'h002, 32'h0000_0000);

    // Unmapped addresses answer with an error, read 0 and write nothing
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, data, error);
      if (error !== 1'b1)
        fail($sformatf("read of unmapped %03h without pslverr", unmapped[i]));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1)
        fail($sformatf("write of unmapped %03h without pslverr", unmapped[i]));
    end
    check_reg(REG_CTRL, 32'h1234_0005);
    check_reg(REG_SHAPE, 32'h0);
    check_reg(REG_IRQ_ENABLE, 32'h0);
    check_reg(REG_CHAIN, 32'h8000_0000);
    check_reg(REG_STATUS, 32'h0);

    // Back-to-back transfers, each setup phase right after an access phase
    apb_keep = 1'b1;
    write_reg(REG_CTRL, 32'h00AB_0003);
    check_reg(REG_CTRL, 32'h00AB_0003);
    write_reg(REG_IRQ_ENABLE, 32'h0000_1500);
    check_reg(REG_IRQ_ENABLE, 32'h0000_1500);
    check_reg(REG_VERSION, VERSION_VALUE);
    apb_access(1'b0, 12'h024, 32'h0, data, error);
    if (error !== 1'b1)
      fail("back-to-back read of unmapped 024 without pslverr");
    write_reg(REG_SHAPE, 32'h0503_1818);
    check_reg(REG_SHAPE, 32'h0503_1818);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    apb_keep = 1'b0;
    check_reg(REG_STATUS, 32'h0);

    // START refused for every invalid SHAPE or CTRL
    invalid = '{32'h0307_0808 & ~32'h7F, 32'h0307_0804, 32'h0307_080F, 32'h0307_0848,
                32'h0307_0878, 32'h0307_0008, 32'h0307_4808, 32'h0307_7F08,
                32'h0300_0808, 32'h0301_0808, 32'h0304_0808, 32'h0306_0808,
                32'h0007_0808, 32'h0303_1008};
    foreach (invalid[i]) begin
      write_reg(REG_SHAPE, invalid[i]);
      write_reg(REG_CTRL, i == 13 ? 32'h0001_0004 : 32'h0);
      write_reg(REG_START, 32'h1, 1'b1);
      check_reg(REG_STATUS, 32'h0);
    end
    write_reg(REG_SHAPE, 32'h0303_1010);
    write_reg(REG_CTRL, 32'h0001_0004);
    write_reg(REG_START, 32'h0);
    check_reg(REG_STATUS, 32'h0);

    run_clear_on_arrival();

    // Two strips: one running, one pending, a third START refused
    read_case("apb_8x8k3", info);
    set_chain(info.chain);
    load_weights("apb_8x8k3", info);
    write_reg(REG_IRQ_ENABLE, TAKEN);
    start_strip(info);
    wait_status(TAKEN | PENDING | BUSY, TAKEN | BUSY, 40, "strip taken");
    check_irq();
    write_reg(REG_START, 32'h1);
    check_reg(REG_STATUS, PENDING | BUSY | TAKEN, PENDING | BUSY | TAKEN);
    write_reg(REG_START, 32'h1, 1'b1);
    write_reg(REG_STATUS, TAKEN);
    check_reg(REG_STATUS, PENDING | BUSY, PENDING | BUSY | TAKEN);
    check_irq();
    expect_file("apb_8x8k3", info.outs);
    expect_file("apb_8x8k3", info.outs, 1'b0);
    push_file("apb_8x8k3", "acts", info.acts);
    wait_outputs(5000, info.outs);
    read_beats("apb_8x8k3", "acts", info.acts);
    split = packet_end(info.acts / 2);
    for (int i = 0; i <= split; i++)
      north_queue.push_back(scratch[i]);

    // A load past 511 during the second strip sets two events
    wait_north_drained(2000);
    north_wait_limit = 3 * 8;
    north_queue.push_back({3'b000, 1'b0, 2'b00, 2'b10, id_value, 64'h1FF});
    north_queue.push_back({3'b000, 1'b0, 2'b00, 2'b10, id_value, 64'h0});
    north_queue.push_back({3'b000, 1'b1, 2'b00, 2'b10, id_value, 64'h0});
    wait_north_drained(200);
    north_wait_limit = 0;
    for (int i = split + 1; i < info.acts; i++)
      north_queue.push_back(scratch[i]);
    wait_outputs(5000);
    wait_status(DONE | BUSY, DONE, 40, "both strips done");
    push_reserved_packet(1);
    wait_north_drained(200);

    // A core reset with a strip pending sets ABORTED
    start_strip(info);
    core_reset(10);
    wait_north_ready(82);
    wait_status(EVENTS | PENDING | BUSY | CORE_RESET, EVENTS, 40, "all eight events");

    // Each enable alone, then W1C of its bit alone
    for (int i = 8; i < 16; i++) begin
      write_reg(REG_IRQ_ENABLE, 32'h1 << i);
      check_irq();
      if (irq !== 1'b1)
        fail($sformatf("irq low with STATUS bit %0d enabled", i));
      write_reg(REG_STATUS, 32'h1 << i);
      check_reg(REG_STATUS, EVENTS & ~((32'h2 << i) - 32'h100), EVENTS);
      check_irq();
      if (irq !== 1'b0)
        fail($sformatf("irq high after clearing STATUS bit %0d", i));
    end
    write_reg(REG_IRQ_ENABLE, 32'h0);
    check_reg(REG_STATUS, 32'h0);

    // Scan mode with scan_en low: the reset outputs follow their pins
    @(negedge clk);
    scan_mode = 1'b1;
    wait_pclk(2);
    @(posedge pclk);
    #1.0;
    core_reset_assert();
    check_reg(REG_STATUS, CORE_RESET, CORE_RESET);
    core_reset_release();
    check_reg(REG_STATUS, 32'h0, CORE_RESET);
    write_reg(REG_IRQ_ENABLE, ENABLE_BITS);
    @(posedge pclk);
    #1.0;
    apb_reset_assert();
    wait_pclk(2);
    #1.0;
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    #0.1;
    if (pready !== 1'b1)
      fail("pready low two edges after presetn rises in scan mode");
    check_reg(REG_CHAIN, 32'h0);
    check_reg(REG_IRQ_ENABLE, 32'h0);
    @(negedge clk);
    scan_mode = 1'b0;
    wait_north_ready(150);
    check_reg(REG_STATUS, 32'h0);
  endtask

  // W1C of both saturation bits at the pclk edge at which they arrive must
  // leave them set. irq, enabled for DONE alone, tells that edge. A write
  // raises irq a fixed number of edges after its setup edge, measured here
  // with IRQ_ENABLE, so a W1C lands on the arrival exactly when irq rises
  // that many edges after its setup edge. Writes alternate with reads of
  // STATUS, so the train stops before the next W1C once irq has risen, and
  // the strip is repeated with the train shifted until one W1C lands.
  task automatic run_clear_on_arrival();
    case_t weights;
    case_t both;
    logic [31:0] status;
    int latency;
    int start;
    bit hit;
    read_case("sat_edge", weights);
    read_case("sat_relu_high", both);
    set_chain(weights.chain);
    load_weights("sat_edge", weights);
    write_reg(REG_STATUS, EVENTS);
    start_strip(both);
    expect_file("sat_relu_high", both.outs);
    push_file("sat_relu_high", "acts", both.acts);
    wait_outputs(4000);
    wait_done(both.sat, 0, 40, "DONE before the enable");
    irq_rise_edge = 0;
    write_reg(REG_IRQ_ENABLE, DONE);
    wait_pclk(4);
    latency = irq_rise_edge - write_edge;
    if (latency < 1 || latency > 2)
      fail($sformatf("irq rose %0d edges after the setup edge of its enable", latency));

    hit = 1'b0;
    for (int attempt = 0; attempt < 12 && !hit; attempt++) begin
      write_reg(REG_STATUS, EVENTS);
      check_irq();
      start_strip(both);
      expect_file("sat_relu_high", both.outs);
      push_file("sat_relu_high", "acts", both.acts);
      wait_outputs(4000);
      wait_pclk(attempt % 4);
      irq_rise_edge = 0;
      start = pclk_cycle;
      apb_keep = 1'b1;
      while (irq !== 1'b1) begin
        write_reg(REG_STATUS, SATURATED);
        read_reg(REG_STATUS, status);
        if (pclk_cycle - start > 40)
          fail("no DONE within 40 pclk cycles of the last output");
      end
      apb_keep = 1'b0;
      read_reg(REG_STATUS, status);
      if ((status & DONE) == 0)
        fail($sformatf("irq high with STATUS %h", status));
      hit = irq_rise_edge == sat_clear_edge + latency;
      if (hit)
        $display("W1C at the arrival edge of the saturation events in attempt %0d", attempt);
      if (irq_rise_edge >= sat_clear_edge + latency ? (status & SATURATED) != both.sat
                                                    : (status & SATURATED) != 0)
        fail($sformatf("STATUS %h, irq rose %0d edges after the setup edge of the last W1C",
                       status, irq_rise_edge - sat_clear_edge));
    end
    if (!hit)
      fail("no W1C landed on the edge at which the saturation events arrived");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_STATUS, EVENTS);
  endtask

  // Shift through every chain with both resets held. Stitched chains are
  // longer than the RTL's two retiming flops and their links may invert, so
  // each chain's delay and polarity are searched, and must be found.
  localparam int CORE_SHIFTS = 4096;
  localparam int APB_SHIFTS  = 768;
  localparam int WINDOW      = 128;

  logic [14:0] core_driven [0:CORE_SHIFTS-1];
  logic [14:0] core_seen [0:CORE_SHIFTS-1];
  logic        apb_driven [0:APB_SHIFTS-1];
  logic        apb_seen [0:APB_SHIFTS-1];

  function automatic int chain_delay(input int chain, input int shifts);
    bit same;
    bit inverse;
    logic driven;
    logic seen;
    for (int delay = 1; delay < shifts - WINDOW; delay++) begin
      same = 1'b1;
      inverse = 1'b1;
      for (int t = shifts - WINDOW; t < shifts && (same || inverse); t++) begin
        driven = chain == 15 ? apb_driven[t - delay] : core_driven[t - delay][chain];
        seen = chain == 15 ? apb_seen[t] : core_seen[t][chain];
        same &= seen === driven;
        inverse &= seen === !driven;
      end
      if (same || inverse)
        return delay;
    end
    return 0;
  endfunction

  task automatic run_scan();
    int delay;
    watchdog_cycles = 30000;
    @(posedge clk);
    #(clk_period * 0.3);
    core_reset_assert();
    apb_reset_assert();
    shifting = 1'b1;
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    fork
      for (int t = 0; t < CORE_SHIFTS; t++) begin
        @(negedge clk);
        #(clk_period * 0.2);
        core_seen[t] = scan_out[14:0];
        main_random = next_random(main_random);
        scan_in[14:0] = main_random[22:8];
        core_driven[t] = scan_in[14:0];
      end
      for (int t = 0; t < APB_SHIFTS; t++) begin
        @(negedge pclk);
        #1.0;
        apb_seen[t] = scan_out[15];
        apb_random = next_random(apb_random);
        scan_in[15] = apb_random[12];
        apb_driven[t] = scan_in[15];
      end
    join
    for (int chain = 0; chain < 16; chain++) begin
      delay = chain_delay(chain, chain == 15 ? APB_SHIFTS : CORE_SHIFTS);
      if (delay < 2)
        fail($sformatf("scan chain %0d returns no driven bit sequence", chain));
      $display("scan chain %0d: %0d shift cycles", chain, delay);
    end

    // Back to mode func, then both resets released as at power-on
    @(negedge clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (4) @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    core_reset_release();
    shifting = 1'b0;
    wait_north_ready(150);
    wait_pclk(7);
    check_reg(REG_VERSION, VERSION_VALUE);
    check_reg(REG_CHAIN, 32'h0);
    check_reg(REG_STATUS, 32'h0);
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
    end
    for (int i = 0; i < 16; i++) begin
      ready_history[i] = 1'b0;
      own_history[i] = 1'b0;
    end

    power_on_reset();
    case (test_name)
      "workload":  run_workload();
      "shapes":    run_shapes();
      "paced":     run_paced();
      "stall":     run_stall();
      "passthru":  run_passthru();
      "b2b":       run_b2b();
      "corereset": run_corereset();
      "apbreset":  run_apbreset();
      "errors":    run_errors();
      "arith":     run_arith();
      "apb":       run_apb();
      "scan":      run_scan();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may be left in flight
    ready_mode = 0;
    wait_outputs(2000);
    repeat (20) @(posedge clk);
    if (north_queue.size() != 0 || own_expect.size() != 0 || pass_expect.size() != 0)
      fail("traffic left at the end of the run");
    $display("%s: %0d north beats (%0d own), %0d south beats, %0d own output beats in %0d packets, %0d cycles",
             test_name, north_beats, own_north_beats, south_beats, own_beats_seen,
             own_packets_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
