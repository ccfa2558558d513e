// ------------------------------------------------------------------------------
// rbe_apb.sv    APB registers, clock-domain crossings and interrupt
// ------------------------------------------------------------------------------

module rbe_apb (
  // APB clock domain
  input  logic          pclk,
  input  logic          preset,
  input  logic          pgate_n,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  output logic          irq,
  input  logic          rst_n,
  input  logic          scan_mode,

  // Core clock domain
  input  logic          clk,
  input  logic          reset,
  output logic          id_known,
  output logic          id_valid,
  output logic [3:0]    instance_id,
  output logic [3:0]    out_dest,
  output rbe_pkg::cfg_t cfg,
  output logic          cfg_valid,
  input  logic          cfg_take,
  input  logic          busy,
  input  logic          done,
  input  logic          load_in_strip,
  input  logic          malformed,
  input  logic          reserved_kind,
  input  logic          dw_saturated,
  input  logic          pw_saturated
);

  import rbe_pkg::*;

  localparam logic [31:0] VERSION = 32'h5242_0102;

  localparam logic [9:0] INDEX_VERSION    = 10'd0;
  localparam logic [9:0] INDEX_CHAIN      = 10'd1;
  localparam logic [9:0] INDEX_SHAPE      = 10'd2;
  localparam logic [9:0] INDEX_CTRL       = 10'd3;
  localparam logic [9:0] INDEX_START      = 10'd4;
  localparam logic [9:0] INDEX_STATUS     = 10'd5;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd6;

  // Snapshot carried from the core to the APB side. The saturation bits sit
  // above BUSY, so the earlier fields keep their bit positions.
  typedef struct packed {
    logic pw_saturated;
    logic dw_saturated;
    logic busy;
    logic malformed;
    logic reserved_kind;
    logic load_in_strip;
    logic done;
  } snapshot_t;

  // Held words and their handshake lines
  cfg_t      cfg_hold;
  logic      cfg_req;
  logic      cfg_ack;
  logic [8:0] id_hold;
  logic      id_req;
  logic      id_ack;
  logic      id_fetch;
  snapshot_t status_hold;
  logic      status_req;
  logic      status_ack;

  // ------------------------------------------------------------------------------
  // APB side: core reset flag and synchronizers
  // ------------------------------------------------------------------------------

  logic       core_reset;
  logic       cfg_ack_sync;
  logic       id_ack_sync;
  logic       id_fetch_sync;
  logic       status_req_sync;
  logic [1:0] apb_settle;
  logic       apb_settled;

  rbe_flag_sync u_core_reset_flag (
    .clk       (pclk),
    .set_n     (rst_n),
    .scan_mode (scan_mode),
    .flag      (core_reset)
  );

  rbe_sync u_cfg_ack_sync (
    .clk      (pclk),
    .reset    (preset),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  rbe_sync u_id_ack_sync (
    .clk      (pclk),
    .reset    (preset),
    .async_in (id_ack),
    .sync_out (id_ack_sync)
  );

  rbe_sync u_id_fetch_sync (
    .clk      (pclk),
    .reset    (preset),
    .async_in (id_fetch),
    .sync_out (id_fetch_sync)
  );

  rbe_sync u_status_req_sync (
    .clk      (pclk),
    .reset    (preset),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  // A synchronizer reads 0 out of reset before it has sampled its input, so
  // no request is raised until two clocks after the reset.
  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_settle <= '0;
    end else begin
      apb_settle <= {apb_settle[0], 1'b1};
    end
  end

  assign apb_settled = apb_settle[1];

  // ------------------------------------------------------------------------------
  // APB side: bus access
  // ------------------------------------------------------------------------------

  logic        bus_ready;
  logic        access_done;
  logic        access_wait;
  logic        write_done;
  logic [9:0]  index;
  logic        mapped;
  logic        start_request;
  logic        start_refused;
  logic        start_accept;
  logic        start_take;
  logic [31:0] read_value;

  // The asynchronous gate drives the pready port alone, and the registers take
  // the sampled copy. An access that an APB reset cuts then acts whole at one
  // edge or not at all, and a request follows it only while the copy is still
  // high.
  always_ff @(posedge pclk) begin
    if (preset) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= pgate_n;
    end
  end

  assign pready = pgate_n && bus_ready;
  assign access_done = psel && penable && bus_ready;
  assign access_wait = psel && !access_done;
  assign index = paddr[11:2];
  assign mapped = index <= INDEX_IRQ_ENABLE;
  assign write_done = access_done && pwrite && mapped;

  // ------------------------------------------------------------------------------
  // APB side: registers
  // ------------------------------------------------------------------------------

  logic [3:0]  chain_instance_id;
  logic [3:0]  chain_out_dest;
  logic        id_set;
  logic [6:0]  shape_cin;
  logic [6:0]  shape_cout;
  logic [2:0]  shape_kernel;
  logic [7:0]  shape_rows;
  logic        ctrl_dw_relu;
  logic        ctrl_pw_relu;
  logic        ctrl_res_en;
  logic [15:0] ctrl_res_scale;
  logic [7:0]  irq_enable;
  events_t     sticky;
  logic        pending;
  logic        busy_seen;
  logic [1:0]  busy_hint;
  logic        busy_view;

  always_ff @(posedge pclk) begin
    if (preset) begin
      chain_instance_id <= '0;
      chain_out_dest <= '0;
      id_set <= 1'b0;
      shape_cin <= '0;
      shape_cout <= '0;
      shape_kernel <= '0;
      shape_rows <= '0;
      ctrl_dw_relu <= 1'b0;
      ctrl_pw_relu <= 1'b0;
      ctrl_res_en <= 1'b0;
      ctrl_res_scale <= '0;
      irq_enable <= '0;
    end else if (write_done) begin
      case (index)
        INDEX_CHAIN: begin
          chain_instance_id <= pwdata[3:0];
          chain_out_dest <= pwdata[11:8];
          id_set <= 1'b1;
        end
        INDEX_SHAPE: begin
          shape_cin <= pwdata[6:0];
          shape_cout <= pwdata[14:8];
          shape_kernel <= pwdata[18:16];
          shape_rows <= pwdata[31:24];
        end
        INDEX_CTRL: begin
          ctrl_dw_relu <= pwdata[0];
          ctrl_pw_relu <= pwdata[1];
          ctrl_res_en <= pwdata[2];
          ctrl_res_scale <= pwdata[31:16];
        end
        INDEX_IRQ_ENABLE: begin
          irq_enable <= pwdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Strip configuration check
  logic cin_ok;
  logic cout_ok;
  logic kernel_ok;
  logic shape_ok;
  cfg_t cfg_next;

  assign cin_ok = (shape_cin[2:0] == 3'd0) && (shape_cin != 7'd0) && (shape_cin <= 7'd64);
  assign cout_ok = (shape_cout[2:0] == 3'd0) && (shape_cout != 7'd0) && (shape_cout <= 7'd64);
  assign kernel_ok = (shape_kernel == 3'd3) || (shape_kernel == 3'd5) || (shape_kernel == 3'd7);
  assign shape_ok = cin_ok && cout_ok && kernel_ok && (shape_rows != 8'd0) && (!ctrl_res_en || (shape_cin == shape_cout));

  assign cfg_next.cin_groups = shape_cin[6:3];
  assign cfg_next.cout_groups = shape_cout[6:3];
  assign cfg_next.kernel = shape_kernel;
  assign cfg_next.rows = shape_rows;
  assign cfg_next.dw_relu = ctrl_dw_relu;
  assign cfg_next.pw_relu = ctrl_pw_relu;
  assign cfg_next.res_en = ctrl_res_en;
  assign cfg_next.res_scale = ctrl_res_scale;

  // ABORTED sets one edge after CORE_RESET rises, as BUSY and PENDING clear,
  // so the read that first shows CORE_RESET takes it from the set condition.
  logic    aborting;
  events_t sticky_view;

  assign aborting = core_reset && (pending || busy_view || start_take);

  always_comb begin
    sticky_view = sticky;
    sticky_view.aborted = sticky.aborted || aborting;
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (index)
      INDEX_VERSION: begin
        read_value = VERSION;
      end
      INDEX_CHAIN: begin
        read_value[3:0] = chain_instance_id;
        read_value[11:8] = chain_out_dest;
        read_value[31] = id_set;
      end
      INDEX_SHAPE: begin
        read_value[6:0] = shape_cin;
        read_value[14:8] = shape_cout;
        read_value[18:16] = shape_kernel;
        read_value[31:24] = shape_rows;
      end
      INDEX_CTRL: begin
        read_value[0] = ctrl_dw_relu;
        read_value[1] = ctrl_pw_relu;
        read_value[2] = ctrl_res_en;
        read_value[31:16] = ctrl_res_scale;
      end
      INDEX_STATUS: begin
        read_value[0] = busy_view && !core_reset;
        read_value[1] = pending && !core_reset;
        read_value[2] = core_reset;
        read_value[15:8] = sticky_view;
      end
      INDEX_IRQ_ENABLE: begin
        read_value[15:8] = irq_enable;
      end
      default: begin
      end
    endcase
  end

  // Read data, error and the START decision are registered ahead of the
  // access phase, because the 5 ns port budgets leave no time for a path
  // from paddr to prdata within one cycle.
  assign start_request = pwrite && (index == INDEX_START) && pwdata[0];
  assign start_refused = pending || core_reset || !shape_ok;

  always_ff @(posedge pclk) begin
    if (preset) begin
      prdata <= '0;
      pslverr <= 1'b0;
      start_accept <= 1'b0;
    end else if (access_wait) begin
      prdata <= (pwrite || !mapped) ? 32'd0 : read_value;
      pslverr <= !mapped || (start_request && start_refused);
      start_accept <= start_request && !start_refused;
    end else if (access_done) begin
      pslverr <= 1'b0;
      start_accept <= 1'b0;
    end
  end

  assign start_take = access_done && start_accept;

  // ------------------------------------------------------------------------------
  // APB side: configuration request
  // ------------------------------------------------------------------------------

  logic cfg_taken;
  logic id_idle;

  assign cfg_taken = cfg_req && cfg_ack_sync;

  // A START accepted in the cycle that the core reset flag rises is dropped
  // at once and reported as aborted.
  always_ff @(posedge pclk) begin
    if (preset) begin
      cfg_hold <= '0;
      pending <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      if (start_take) begin
        cfg_hold <= cfg_next;
      end
      if (core_reset) begin
        pending <= 1'b0;
        cfg_req <= 1'b0;
      end else if (cfg_taken) begin
        pending <= 1'b0;
        cfg_req <= 1'b0;
      end else if (start_take) begin
        pending <= 1'b1;
      end else if (pending && !cfg_req && !cfg_ack_sync && id_idle && apb_settled && bus_ready) begin
        cfg_req <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // APB side: ID push
  // ------------------------------------------------------------------------------

  logic id_dirty;
  logic id_push;

  // The core asks for its ID with id_fetch after every core reset, and the
  // push waits for the core reset flag to clear. A request raised in the pclk
  // cycle before the flag is seen can still reach a core that is already out
  // of a short reset. The core therefore takes no configuration before its ID
  // has arrived, and a configuration request waits for the ID handshake.
  assign id_push = (id_dirty || id_fetch_sync) && !core_reset && !id_req && !id_ack_sync && apb_settled && bus_ready;
  assign id_idle = !id_dirty && !id_fetch_sync && !id_req && !id_ack_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      id_dirty <= 1'b0;
      id_req <= 1'b0;
      id_hold <= '0;
    end else begin
      if (write_done && (index == INDEX_CHAIN)) begin
        id_dirty <= 1'b1;
      end else if (id_push) begin
        id_dirty <= 1'b0;
      end
      if (core_reset) begin
        id_req <= 1'b0;
      end else if (id_req && id_ack_sync) begin
        id_req <= 1'b0;
      end else if (id_push) begin
        id_req <= 1'b1;
        id_hold <= {id_set, chain_instance_id, chain_out_dest};
      end
    end
  end

  // ------------------------------------------------------------------------------
  // APB side: status receiver
  // ------------------------------------------------------------------------------

  logic      status_capture;
  logic      status_taken;
  snapshot_t status_word;
  logic      status_apply;
  logic      status_write;

  // The receiver takes a request that is already high after its own reset,
  // because the core holds the request until it is acknowledged. The core
  // answers a dropped acknowledge within a few clk cycles, long before the
  // first synchronized sample after the shortest APB reset, so the snapshot
  // is stable when it is taken.
  assign status_capture = status_req_sync && !status_ack;
  assign status_write = write_done && (index == INDEX_STATUS);

  // A core reset clears the held snapshot within three clk cycles of the fall
  // of rst_n, while its request can still be seen here. The core reset flag
  // rises at the first pclk edge after the fall, so a snapshot acts one edge
  // after its capture and is dropped if the flag has risen by then.
  always_ff @(posedge pclk) begin
    if (preset) begin
      status_taken <= 1'b0;
      status_word <= '0;
    end else begin
      status_taken <= status_capture;
      if (status_capture) begin
        status_word <= status_hold;
      end
    end
  end

  assign status_apply = status_taken && !core_reset;

  always_ff @(posedge pclk) begin
    if (preset) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  // BUSY is held high from TAKEN until a snapshot sent after the take has
  // arrived, which is the second snapshot after it at the latest.
  always_ff @(posedge pclk) begin
    if (preset) begin
      busy_seen <= 1'b0;
      busy_hint <= '0;
    end else if (core_reset) begin
      busy_seen <= 1'b0;
      busy_hint <= '0;
    end else begin
      if (status_apply) begin
        busy_seen <= status_word.busy;
      end
      if (cfg_taken) begin
        busy_hint <= 2'd2;
      end else if (status_apply && (busy_hint != 2'd0)) begin
        busy_hint <= busy_hint - 2'd1;
      end
    end
  end

  assign busy_view = busy_seen || (busy_hint != 2'd0);

  // Sticky events, a new event wins over its clear
  events_t sticky_set;

  always_comb begin
    sticky_set = '0;
    sticky_set.done = status_apply && status_word.done;
    sticky_set.taken = cfg_taken;
    sticky_set.aborted = aborting;
    sticky_set.load_in_strip = status_apply && status_word.load_in_strip;
    sticky_set.reserved_kind = status_apply && status_word.reserved_kind;
    sticky_set.malformed = status_apply && status_word.malformed;
    sticky_set.dw_saturated = status_apply && status_word.dw_saturated;
    sticky_set.pw_saturated = status_apply && status_word.pw_saturated;
  end

  // irq falls with the sampled gate, so a write that acts at the edge before
  // an APB reset cannot raise it while the reset lasts.
  always_ff @(posedge pclk) begin
    if (preset) begin
      sticky <= '0;
      irq <= 1'b0;
    end else begin
      if (status_write) begin
        sticky <= (sticky & ~pwdata[15:8]) | sticky_set;
      end else begin
        sticky <= sticky | sticky_set;
      end
      irq <= bus_ready && |(sticky & irq_enable);
    end
  end

  // ------------------------------------------------------------------------------
  // Core side: synchronizers
  // ------------------------------------------------------------------------------

  logic       cfg_req_sync;
  logic       id_req_sync;
  logic       status_ack_sync;
  logic [1:0] core_settle;
  logic       core_settled;

  rbe_sync u_cfg_req_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  rbe_sync u_id_req_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (id_req),
    .sync_out (id_req_sync)
  );

  rbe_sync u_status_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // A request is taken as seen low only after the synchronizers have sampled
  // it, because their reset value would otherwise pass for a low request.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_settle <= '0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
    end
  end

  assign core_settled = core_settle[1];

  // ------------------------------------------------------------------------------
  // Core side: configuration receiver
  // ------------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CFG_WAIT_LOW,
    CFG_IDLE,
    CFG_HOLD,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t cfg_state;

  // The acknowledge rises when the core takes the configuration, so it also
  // reports TAKEN. A request that falls while the configuration still waits
  // was withdrawn by an APB reset, and the configuration is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_state <= CFG_WAIT_LOW;
      cfg <= '0;
      cfg_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_WAIT_LOW: begin
          if (core_settled && id_known && !cfg_req_sync) begin
            cfg_state <= CFG_IDLE;
          end
        end
        CFG_IDLE: begin
          if (cfg_req_sync) begin
            cfg <= cfg_hold;
            cfg_valid <= 1'b1;
            cfg_state <= CFG_HOLD;
          end
        end
        CFG_HOLD: begin
          if (!cfg_req_sync) begin
            cfg_valid <= 1'b0;
            cfg_state <= CFG_IDLE;
          end else if (cfg_take) begin
            cfg_valid <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_state <= CFG_ACK;
          end
        end
        default: begin
          if (!cfg_req_sync) begin
            cfg_ack <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Core side: ID receiver
  // ------------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ID_WAIT_LOW,
    ID_IDLE,
    ID_ACK
  } id_state_t;

  id_state_t id_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      id_state <= ID_WAIT_LOW;
      id_valid <= 1'b0;
      instance_id <= '0;
      out_dest <= '0;
      id_fetch <= 1'b1;
      id_ack <= 1'b0;
    end else begin
      case (id_state)
        ID_WAIT_LOW: begin
          if (core_settled && !id_req_sync) begin
            id_state <= ID_IDLE;
          end
        end
        ID_IDLE: begin
          if (id_req_sync) begin
            {id_valid, instance_id, out_dest} <= id_hold;
            id_fetch <= 1'b0;
            id_ack <= 1'b1;
            id_state <= ID_ACK;
          end
        end
        default: begin
          if (!id_req_sync) begin
            id_ack <= 1'b0;
            id_state <= ID_IDLE;
          end
        end
      endcase
    end
  end

  // id_known follows id_fetch one cycle later, which keeps the two registers
  // apart for synthesis.
  always_ff @(posedge clk) begin
    if (reset) begin
      id_known <= 1'b0;
    end else begin
      id_known <= !id_fetch;
    end
  end

  // ------------------------------------------------------------------------------
  // Core side: status sender
  // ------------------------------------------------------------------------------

  logic [5:0] events;
  logic [5:0] pulses;

  assign pulses = {pw_saturated, dw_saturated, malformed, reserved_kind, load_in_strip, done};

  // Snapshots go back to back, so BUSY and the events resynchronize after
  // either reset without a trigger.
  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
      status_hold <= '0;
      status_req <= 1'b0;
    end else begin
      if (!status_req && !status_ack_sync && core_settled) begin
        status_hold <= {events[5:4] | pulses[5:4], busy, events[3:0] | pulses[3:0]};
        events <= '0;
        status_req <= 1'b1;
      end else begin
        events <= events | pulses;
        if (status_req && status_ack_sync) begin
          status_req <= 1'b0;
        end
      end
    end
  end

endmodule
