// ------------------------------------------------------------------------------
// apb_skew_tb.sv    APB reset cutting a START or CHAIN write
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module apb_skew_tb;

  import rbe_pkg::*;

  localparam int CLK_HALF_PS    = 333;
  localparam int PCLK_PERIOD_PS = 10000;
  localparam int DRIVE_PS       = 1000;    // APB inputs change this long after a pclk edge
  localparam int RESET_NS       = 100;     // both resets at power-on
  localparam int CUT_RESET_NS   = 50;      // presetn alone, through the cut access
  localparam int SETTLE_NS      = 500;     // after the cut transfer, for late requests
  localparam int READY_LIMIT    = 40;      // pclk edges that an access may wait
  localparam int CORE_LIMIT     = 2000;    // clk cycles for a handshake
  localparam int READ_LIMIT     = 20;      // STATUS reads until PENDING clears

  localparam logic [11:0] ADDRESS_CHAIN  = 12'h004;
  localparam logic [11:0] ADDRESS_SHAPE  = 12'h008;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h00C;
  localparam logic [11:0] ADDRESS_START  = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;

  // Strips A and B differ in every field
  localparam logic [31:0] SHAPE_A = {8'd4, 5'd0, 3'd7, 1'b0, 7'd64, 1'b0, 7'd64};
  localparam logic [31:0] CTRL_A  = {16'hEDCB, 13'd0, 1'b1, 1'b1, 1'b0};
  localparam logic [31:0] SHAPE_B = {8'd1, 5'd0, 3'd3, 1'b0, 7'd16, 1'b0, 7'd8};
  localparam logic [31:0] CTRL_B  = {16'h1234, 13'd0, 1'b0, 1'b0, 1'b1};

  // CHAIN values and the ID copies {ID_SET, INSTANCE_ID, OUT_DEST} they give
  localparam logic [31:0] CHAIN_OLD = 32'h0000_0A05;
  localparam logic [31:0] CHAIN_NEW = 32'h0000_050A;
  localparam logic [8:0]  ID_RESET  = 9'h000;
  localparam logic [8:0]  ID_OLD    = {1'b1, 4'h5, 4'hA};
  localparam logic [8:0]  ID_NEW    = {1'b1, 4'hA, 4'h5};

  function automatic cfg_t cfg_of(logic [31:0] shape, logic [31:0] ctrl);
    cfg_t value;
    value.cin_groups = shape[6:3];
    value.cout_groups = shape[14:11];
    value.kernel = shape[18:16];
    value.rows = shape[31:24];
    value.dw_relu = ctrl[0];
    value.pw_relu = ctrl[1];
    value.res_en = ctrl[2];
    value.res_scale = ctrl[31:16];
    return value;
  endfunction

  localparam cfg_t CFG_A = cfg_of(SHAPE_A, CTRL_A);
  localparam cfg_t CFG_B = cfg_of(SHAPE_B, CTRL_B);

  function automatic string cfg_text(cfg_t value);
    return $sformatf("CIN %0d COUT %0d K %0d ROWS %0d DW_RELU %0d PW_RELU %0d RES_EN %0d RES_SCALE 0x%04h",
                     value.cin_groups * 8, value.cout_groups * 8, value.kernel, value.rows,
                     value.dw_relu, value.pw_relu, value.res_en, value.res_scale);
  endfunction

  function automatic string id_text(logic [8:0] value);
    return $sformatf("ID_SET %0d INSTANCE_ID 0x%h OUT_DEST 0x%h", value[8], value[7:4], value[3:0]);
  endfunction

  // ------------------------------------------------------------------------------
  // Clocks, resets and the APB unit
  // ------------------------------------------------------------------------------

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_HALF_PS * 1ps) clk = ~clk;
  always #(PCLK_PERIOD_PS / 2 * 1ps) pclk = ~pclk;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  wire         apb_gate_n;
  wire         preset;
  wire         reset;
  wire         id_known;
  wire         id_valid;
  wire  [3:0]  instance_id;
  wire  [3:0]  out_dest;
  cfg_t        cfg;
  wire         cfg_valid;

  rbe_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (1'b0),
    .gate_n    (apb_gate_n),
    .reset     (preset)
  );

  rbe_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (1'b0),
    .gate_n    (),
    .reset     (reset)
  );

  // An idle core takes every configuration in the cycle it is offered
  rbe_apb u_apb (
    .pclk          (pclk),
    .preset        (preset),
    .pgate_n       (apb_gate_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .clk           (clk),
    .reset         (reset),
    .id_known      (id_known),
    .id_valid      (id_valid),
    .instance_id   (instance_id),
    .out_dest      (out_dest),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_take      (cfg_valid),
    .busy          (1'b0),
    .done          (1'b0),
    .load_in_strip (1'b0),
    .malformed     (1'b0),
    .reserved_kind (1'b0),
    .dw_saturated  (1'b0),
    .pw_saturated  (1'b0)
  );

  // ------------------------------------------------------------------------------
  // Core side monitors
  // ------------------------------------------------------------------------------

  string scenario = "";
  int    offset_ps = 0;
  logic  watching = 1'b0;
  logic  allow_a = 1'b0;
  logic  allow_b = 1'b0;
  logic  allow_ids = 1'b0;
  int    offers_a = 0;
  int    offers_b = 0;
  int    faults = 0;
  logic  offered = 1'b0;
  logic [8:0] id_last = 9'h000;
  logic [8:0] id_now;
  logic [8:0] id_values[$];
  realtime    id_times[$];
  realtime    b_times[$];
  realtime    cut_edge = 0.0;

  task automatic fault(string text);
    faults++;
    $display("skew: FAULT %s %0d ps: %s", scenario, offset_ps, text);
  endtask

  // Sampled at the falling edge of clk, after every D-pin delay has passed
  always @(negedge clk) begin
    if (watching) begin
      if (cfg_valid !== 1'b0 && cfg_valid !== 1'b1) begin
        fault("cfg_valid unknown");
      end else if (cfg_valid && !offered) begin
        if (cfg === CFG_A && allow_a) begin
          offers_a++;
          allow_a = 1'b0;
        end else if (cfg === CFG_B && allow_b) begin
          offers_b++;
          allow_b = 1'b0;
          b_times.push_back($realtime);
        end else if (cfg === CFG_A) begin
          fault($sformatf("configuration A offered again, not pending, at %0.1f ns: %s", $realtime - cut_edge, cfg_text(cfg)));
        end else if (cfg === CFG_B) begin
          fault($sformatf("configuration B offered out of turn at %0.1f ns: %s", $realtime - cut_edge, cfg_text(cfg)));
        end else begin
          fault($sformatf("mixed configuration offered at %0.1f ns: %s", $realtime - cut_edge, cfg_text(cfg)));
        end
      end
      offered = (cfg_valid === 1'b1);

      id_now = {id_valid, instance_id, out_dest};
      if (id_now !== id_last) begin
        if (!(id_now === ID_RESET || (allow_ids && (id_now === ID_OLD || id_now === ID_NEW)))) begin
          fault($sformatf("mixed ID copy received at %0.1f ns: %s", $realtime - cut_edge, id_text(id_now)));
        end
        id_values.push_back(id_now);
        id_times.push_back($realtime);
        id_last = id_now;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------------

  clocking apb_sample @(posedge pclk);
    default input #1step;
    input pready, prdata, pslverr;
  endclocking

  // A cut lets presetn fall cut_ps before the edge that ends the access phase
  // and holds it low for CUT_RESET_NS. The master then waits for pready.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input int cut_ps = -1);
    int waited;
    @(posedge pclk);
    #(DRIVE_PS * 1ps);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(DRIVE_PS * 1ps);
    penable = 1'b1;
    if (cut_ps >= 0) begin
      cut_edge = $realtime + (PCLK_PERIOD_PS - DRIVE_PS) * 1ps;
      fork
        begin
          #((PCLK_PERIOD_PS - DRIVE_PS - cut_ps) * 1ps);
          presetn = 1'b0;
          #(CUT_RESET_NS * 1ns);
          presetn = 1'b1;
        end
      join_none
    end
    waited = 0;
    forever begin
      @(apb_sample);
      if (apb_sample.pready === 1'b1) begin
        break;
      end
      if (apb_sample.pready !== 1'b0) begin
        fault("pready unknown");
      end
      waited++;
      if (waited > READY_LIMIT) begin
        fault($sformatf("pready low for %0d edges at 0x%03h", waited, address));
        $display("SKEW FAIL");
        $fatal(1, "access did not complete");
      end
    end
    read_data = apb_sample.prdata;
    error = apb_sample.pslverr;
    #(DRIVE_PS * 1ps);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fault($sformatf("write of 0x%08h to 0x%03h ended with pslverr %b", data, address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'd0, read_data, error);
    if (error !== 1'b0) begin
      fault($sformatf("read of 0x%03h ended with pslverr %b", address, error));
    end
  endtask

  // ------------------------------------------------------------------------------
  // Trial steps
  // ------------------------------------------------------------------------------

  task automatic wait_core(string what, ref logic done_flag);
    int cycles = 0;
    while (done_flag !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > CORE_LIMIT) begin
        fault($sformatf("time-out waiting for %s", what));
        $display("SKEW FAIL");
        $fatal(1, "core handshake did not complete");
      end
    end
  endtask

  logic a_taken;
  logic old_id_known;
  logic id_fetched;

  always @* begin
    a_taken = (offers_a > 0);
    old_id_known = (id_last === ID_OLD);
    id_fetched = (id_known === 1'b1);
  end

  // Both resets, then the ID fetch
  task automatic power_on();
    watching = 1'b0;
    allow_a = 1'b0;
    allow_b = 1'b0;
    allow_ids = 1'b0;
    offers_a = 0;
    offers_b = 0;
    id_values.delete();
    id_times.delete();
    b_times.delete();
    cut_edge = 0.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS * 1ns);
    watching = 1'b1;
    id_last = {id_valid, instance_id, out_dest};
    if (id_last !== ID_RESET) begin
      fault($sformatf("ID copy in reset is %s", id_text(id_last)));
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core("the ID fetch", id_fetched);
  endtask

  // Strip A taken, B written, then START B cut by presetn
  task automatic start_trial(int cut_ps);
    logic [31:0] read_data;
    logic        error;
    string       text;
    int          reads;
    scenario = "START";
    offset_ps = cut_ps;
    power_on();
    apb_write_ok(ADDRESS_SHAPE, SHAPE_A);
    apb_write_ok(ADDRESS_CTRL, CTRL_A);
    allow_a = 1'b1;
    apb_write_ok(ADDRESS_START, 32'd1);
    wait_core("configuration A", a_taken);
    reads = 0;
    do begin
      apb_read(ADDRESS_STATUS, read_data);
      reads++;
      if (reads > READ_LIMIT) begin
        fault($sformatf("PENDING still set after %0d reads of STATUS", reads));
        $display("SKEW FAIL");
        $fatal(1, "configuration A not taken");
      end
    end while (read_data[1] !== 1'b0);
    if (read_data[9] !== 1'b1) begin
      fault($sformatf("STATUS 0x%08h after configuration A, TAKEN clear", read_data));
    end
    apb_write_ok(ADDRESS_SHAPE, SHAPE_B);
    apb_write_ok(ADDRESS_CTRL, CTRL_B);
    #200ns;
    allow_b = 1'b1;
    apb_access(1'b1, ADDRESS_START, 32'd1, read_data, error, cut_ps);
    #(SETTLE_NS * 1ns);

    // Whether or not the core took B, the APB reset leaves no TAKEN or PENDING
    apb_read(ADDRESS_STATUS, read_data);
    if (read_data[1] !== 1'b0 || read_data[9] !== 1'b0) begin
      fault($sformatf("STATUS 0x%08h after the cut START, PENDING or TAKEN set", read_data));
    end
    text = "";
    foreach (b_times[i]) begin
      text = {text, $sformatf(" at %0.1f ns", b_times[i] - cut_edge)};
    end
    $display("skew: START %3d ps: B offered %0d times%s, START ended with pslverr %b", cut_ps, offers_b, text, error);
  endtask

  // ID copy of the old CHAIN received, then a CHAIN write of the new value cut
  task automatic chain_trial(int cut_ps);
    logic [31:0] read_data;
    logic        error;
    string       text;
    scenario = "CHAIN";
    offset_ps = cut_ps;
    power_on();
    allow_ids = 1'b1;
    apb_write_ok(ADDRESS_CHAIN, CHAIN_OLD);
    wait_core("the old ID copy", old_id_known);
    #200ns;
    apb_access(1'b1, ADDRESS_CHAIN, CHAIN_NEW, read_data, error, cut_ps);
    #(SETTLE_NS * 1ns);
    text = "";
    foreach (id_values[i]) begin
      text = {text, $sformatf(" %h at %0.1f ns", id_values[i], id_times[i] - cut_edge)};
    end
    $display("skew: CHAIN %3d ps: ID copies%s, write ended with pslverr %b", cut_ps, text, error);
  endtask

  // ------------------------------------------------------------------------------
  // Sweep
  // ------------------------------------------------------------------------------

  int    cut_first = 0;
  int    cut_last = 300;
  int    cut_step = 5;
  int    trials = 0;
  int    failing = 0;
  string start_failing = "";
  string chain_failing = "";

  initial begin
    int faults_before;
    void'($value$plusargs("cut_first_ps=%d", cut_first));
    void'($value$plusargs("cut_last_ps=%d", cut_last));
    void'($value$plusargs("cut_step_ps=%d", cut_step));
    if (cut_step <= 0 || cut_last < cut_first) begin
      $display("SKEW FAIL");
      $fatal(1, "bad sweep");
    end
    $display("skew: configuration A %s", cfg_text(CFG_A));
    $display("skew: configuration B %s", cfg_text(CFG_B));
    $display("skew: ID copies old %h, new %h, reset %h as {ID_SET, INSTANCE_ID, OUT_DEST}", ID_OLD, ID_NEW, ID_RESET);

    for (int cut = cut_first; cut <= cut_last; cut += cut_step) begin
      faults_before = faults;
      start_trial(cut);
      trials++;
      if (faults != faults_before) begin
        failing++;
        start_failing = {start_failing, $sformatf(" %0d", cut)};
      end
    end

    for (int cut = cut_first; cut <= cut_last; cut += cut_step) begin
      faults_before = faults;
      chain_trial(cut);
      trials++;
      if (faults != faults_before) begin
        failing++;
        chain_failing = {chain_failing, $sformatf(" %0d", cut)};
      end
    end

    $display("skew: %0d trials, %0d failing, %0d faults; START failing at [%s ] ps, CHAIN failing at [%s ] ps",
             trials, failing, faults, start_failing, chain_failing);
    if (faults == 0) begin
      $display("SKEW PASS");
    end else begin
      $display("SKEW FAIL");
    end
    $finish;
  end

endmodule
