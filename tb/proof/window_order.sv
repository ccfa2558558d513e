// ------------------------------------------------------------------------------
// window_order.sv    Order of the windows offered to the depthwise stage
// ------------------------------------------------------------------------------

// The window offered to the depthwise stage after the first window of a
// pixel group is never the first window of another group, because every
// taken kernel gives a group at least two windows. The issue-order run
// proves this for the jobs that the issue hands to the line buffer, and the
// window-order run, with WINDOW_ORDER defined and the jobs left free but for
// that order, for the windows that reach the depthwise stage. The ping-pong
// proof takes the second as its assumption on the windows.
module window_order (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 cfg_valid,
  input  rbe_pkg::cfg_t        cfg,
  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic                 in_last,
  input  logic                 load_ready,
  input  logic                 load_start,
  input  logic                 load_overflow,
  input  logic [3:0]           res_busy,
  input  logic                 scale_held,
  input  logic [2:0]           scale_held_group,
  input  logic                 group_written,
  input  logic                 group_written_bank,
  input  logic                 s2_ready,
  input  logic                 obuf_room,
  input  logic                 strip_done,
  input  logic                 strip_done_bank,
  input  logic [63:0]          in_data,
  input  logic [7:0][63:0]     lb_read_data
);

  import rbe_pkg::*;

  localparam int LANES = 4;
  localparam int WORDS = LANES + 6;

  // ------------------------------------------------------------------------------
  // Reset before the first edge
  // ------------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // ------------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------------

  logic                     cfg_take;
  logic                     busy;
  logic                     done;
  logic                     load_in_strip;
  logic                     malformed;
  logic                     in_ready;
  logic                     act_write;
  logic [2:0]               act_bank;
  logic [7:0]               act_address;
  logic                     job_valid;
  window_t                  job;
  logic [2:0]               job_bank;
  logic                     job_row_valid;
  logic                     step_valid;
  logic                     step_start;
  logic [2:0]               step_channel;
  logic                     kernel_read;
  logic                     kernel_bank;
  logic [7:0]               kernel_address;
  logic                     scale_read;
  logic                     scale_bank;
  logic [7:0]               scale_address;
  logic [2:0]               scale_entry;
  logic [2:0]               scale_group;
  logic                     dw_mac_valid;
  logic                     dw_mac_first;
  logic                     dw_mac_last;
  logic [2:0]               dw_mac_channel;
  logic                     dw_mac_relu;
  logic [7:0]               dw_mac_tag;
  logic                     weight_read;
  logic                     weight_bank;
  logic [7:0]               weight_address;
  logic                     s2_advance;
  logic                     s2_running;
  logic [2:0]               s2_group;
  logic [2:0]               s2_next;
  logic                     pp_read;
  logic [5:0]               pp_address;
  logic                     pp_step;
  logic                     pp_odd;
  logic                     res_read;
  logic [1:0]               res_bank;
  logic [7:0]               res_address;
  logic [1:0]               res_lane;
  logic                     pw_mac_valid;
  logic                     pw_mac_first;
  logic                     pw_mac_last;
  logic                     pw_mac_res_en;
  logic [15:0]              pw_mac_res_scale;
  logic                     pw_mac_relu;
  logic [7:0]               pw_mac_tag;
  logic                     obuf_alloc;
  logic [3:0]               obuf_cout_groups;
  logic                     obuf_strip_last;
  logic                     obuf_bank;
  logic [1:0]               pp_cfg_bank;
  logic [7:0]               lb_busy;
  logic                     job_ready;
  logic                     window_ready;
  window_t                  window;

  rbe_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .strip_clk          (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .cfg_valid          (cfg_valid),
    .cfg                (cfg),
    .cfg_take           (cfg_take),
    .busy               (busy),
    .done               (done),
    .load_in_strip      (load_in_strip),
    .malformed          (malformed),
    .in_valid           (in_valid),
    .in_kind            (in_kind),
    .in_last            (in_last),
    .in_ready           (in_ready),
    .load_ready         (load_ready),
    .load_start         (load_start),
    .load_overflow      (load_overflow),
    .act_write          (act_write),
    .act_bank           (act_bank),
    .act_address        (act_address),
    .lb_busy            (lb_busy),
    .res_busy           (res_busy),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job                (job),
    .job_bank           (job_bank),
    .job_row_valid      (job_row_valid),
    .window_ready       (window_ready),
    .window             (window),
    .step_valid         (step_valid),
    .step_start         (step_start),
    .step_channel       (step_channel),
    .kernel_read        (kernel_read),
    .kernel_bank        (kernel_bank),
    .kernel_address     (kernel_address),
    .scale_read         (scale_read),
    .scale_bank         (scale_bank),
    .scale_address      (scale_address),
    .scale_entry        (scale_entry),
    .scale_group        (scale_group),
    .scale_held         (scale_held),
    .scale_held_group   (scale_held_group),
    .dw_mac_valid       (dw_mac_valid),
    .dw_mac_first       (dw_mac_first),
    .dw_mac_last        (dw_mac_last),
    .dw_mac_channel     (dw_mac_channel),
    .dw_mac_relu        (dw_mac_relu),
    .dw_mac_tag         (dw_mac_tag),
    .group_written      (group_written),
    .group_written_bank (group_written_bank),
    .weight_read        (weight_read),
    .weight_bank        (weight_bank),
    .weight_address     (weight_address),
    .s2_advance         (s2_advance),
    .s2_running         (s2_running),
    .s2_group           (s2_group),
    .s2_next            (s2_next),
    .s2_ready           (s2_ready),
    .pp_read            (pp_read),
    .pp_address         (pp_address),
    .pp_step            (pp_step),
    .pp_odd             (pp_odd),
    .res_read           (res_read),
    .res_bank           (res_bank),
    .res_address        (res_address),
    .res_lane           (res_lane),
    .pw_mac_valid       (pw_mac_valid),
    .pw_mac_first       (pw_mac_first),
    .pw_mac_last        (pw_mac_last),
    .pw_mac_res_en      (pw_mac_res_en),
    .pw_mac_res_scale   (pw_mac_res_scale),
    .pw_mac_relu        (pw_mac_relu),
    .pw_mac_tag         (pw_mac_tag),
    .obuf_room          (obuf_room),
    .obuf_alloc         (obuf_alloc),
    .obuf_cout_groups   (obuf_cout_groups),
    .obuf_strip_last    (obuf_strip_last),
    .obuf_bank          (obuf_bank),
    .strip_done         (strip_done),
    .strip_done_bank    (strip_done_bank),
    .pp_cfg_bank        (pp_cfg_bank)
  );

  rbe_lbuf #(
    .LANES (LANES)
  ) u_lbuf (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .act_write     (act_write),
    .act_bank      (act_bank),
    .act_address   (act_address),
    .act_data      (in_data),
    .bank_busy     (lb_busy),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .job_bank      (job_bank),
    .job_row_valid (job_row_valid),
    .window_ready  (window_ready),
    .window        (window),
    .step_valid    (step_valid),
    .step_start    (step_start),
    .step_channel  (step_channel),
    .window_bytes  (),
    .lb_enable     (),
    .lb_write      (),
    .lb_address    (),
    .lb_write_data (),
    .lb_read_data  (lb_read_data)
  );

  // ------------------------------------------------------------------------------
  // Environment
  // ------------------------------------------------------------------------------

  // No configuration offered to the core has a kernel of 1, as the APB-kernel
  // run proves. The take is left free, so this is held wherever one is taken.
  always_comb begin
    if (!started) assume (reset);
    if (u_seq.take) assume (cfg.kernel != 3'd1);
  end

  // ------------------------------------------------------------------------------
  // Job and window order
  // ------------------------------------------------------------------------------

  logic taken_first;
  logic last_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_first <= 1'b0;
      last_first <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        taken_first <= job.group_first;
      end
      if (u_seq.u_dw_seq.start) begin
        last_first <= window.group_first;
      end
    end
  end

`ifdef WINDOW_ORDER
  // The job after the first window of a group is never the first window of
  // another group, as the issue-order run proves.
  always_comb begin
    if (job_valid && taken_first) assume (!job.group_first);
  end

  always_comb begin
    if (started && last_first && u_seq.u_dw_seq.boundary && window_ready) assert (!window.group_first);
  end

  // Line-buffer engines as a queue of two, the older at use_engine
  logic [1:0] held;
  logic       head;
  logic       copy_pending;

  always_comb begin
    held = u_lbuf.filling | u_lbuf.full;
    head = u_lbuf.use_engine;
    copy_pending = (u_seq.u_dw_seq.running && u_seq.u_dw_seq.channel == 3'd0) || u_lbuf.stage1_start;
  end

  always_comb begin
    if (started) begin
      assert (last_first == u_seq.u_dw_seq.current.group_first);
      for (int e = 0; e < 2; e++) begin
        assert (!(u_lbuf.filling[e] && u_lbuf.full[e]));
        if (u_lbuf.request_valid[e] || u_lbuf.first_valid[e] || u_lbuf.second_valid[e]) assert (u_lbuf.filling[e]);
      end
      if (!held[head]) assert (!held[!head] && u_lbuf.accept_engine == head);
      if (held[head] && !held[!head]) assert (u_lbuf.accept_engine == !head);
      if (held[head] && held[!head]) assert (u_lbuf.accept_engine == head);
      if (held[head] && held[!head]) begin
        assert (taken_first == u_lbuf.tag[!head].group_first);
        assert (!(u_lbuf.tag[head].group_first && u_lbuf.tag[!head].group_first));
      end
      if (held[head] && !held[!head]) assert (taken_first == u_lbuf.tag[head].group_first);
      if (!held[head]) assert (taken_first == last_first);
      if (copy_pending) assert (u_lbuf.full[head] && u_lbuf.tag[head].group_first == last_first);
      if (!copy_pending && held[head] && last_first) assert (!u_lbuf.tag[head].group_first);
    end
  end
`else
  // Every group has at least two kernel rows, so the issue moves on to row 1
  // after the first window of a group.
  always_comb begin
    if (started) begin
      for (int b = 0; b < 2; b++) begin
        assert (u_seq.bank_cfg[b].kernel != 3'd1);
      end
      if (u_seq.u_issue.state != 2'd0) assert (u_seq.u_issue.kernel_last != 3'd0);
      if (taken_first) assert (u_seq.u_issue.state == 2'd3 && u_seq.u_issue.kernel_row != 3'd0);
      if (job_valid && taken_first) assert (!job.group_first);
    end
  end
`endif

endmodule
