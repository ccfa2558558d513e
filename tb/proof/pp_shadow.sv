// ------------------------------------------------------------------------------
// pp_shadow.sv    Ping-pong bank flags of the group_written mutant
// ------------------------------------------------------------------------------

// The mutant differs from the design only in group_written, whose one reader
// is the clear of the writing flag in the sequencer, whose one reader is the
// free flag, whose one reader is the start of the depthwise stage. The
// mutant's group_written comes from a mutated copy of the ping-pong buffer
// on the same inputs, and its writing flags are rebuilt here from it. If the
// start of the depthwise stage is the same with these flags in every
// reachable state, the mutant runs exactly as the design does.
//
// The line buffer is left out. Its windows are free inputs, held only to
// the order that the window-order run proves.
module pp_shadow (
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
  input  logic                 s2_ready,
  input  logic                 obuf_room,
  input  logic                 strip_done,
  input  logic                 strip_done_bank,
  input  logic [7:0]           lb_busy,
  input  logic                 job_ready,
  input  logic                 window_ready,
  input  rbe_pkg::window_t     window,
  input  logic [55:0]          window_bytes,
  input  logic [55:0]          kernel_row,
  input  logic [15:0]          dw_scale,
  input  logic [4:0]           dw_shift,
  input  logic [23:0]          other_results,
  input  logic [63:0]          pp_read_data
);

  import rbe_pkg::*;

  localparam int LANES = 4;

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
  logic                     group_written;
  logic                     group_written_bank;
  logic                     result_valid;
  logic [2:0]               result_channel;
  logic [7:0]               result;
  logic [7:0]               result_tag;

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

  rbe_pp #(
    .LANES (LANES)
  ) u_pp (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .result_valid       (result_valid),
    .result_channel     (result_channel),
    .results            ({other_results, result}),
    .result_tag         (result_tag),
    .group_written      (group_written),
    .group_written_bank (group_written_bank),
    .read               (pp_read),
    .read_address       (pp_address),
    .step_valid         (pp_step),
    .step_odd           (pp_odd),
    .activations        (),
    .pp_write           (),
    .pp_write_address   (),
    .pp_write_data      (),
    .pp_write_mask      (),
    .pp_read            (),
    .pp_read_address    (),
    .pp_read_data       (pp_read_data)
  );

  rbe_dw_lane u_lane (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .mac_valid      (dw_mac_valid),
    .mac_first      (dw_mac_first),
    .mac_last       (dw_mac_last),
    .mac_channel    (dw_mac_channel),
    .kernel_row     (kernel_row),
    .window         (window_bytes),
    .scale          (dw_scale),
    .shift          (dw_shift),
    .relu           (dw_mac_relu),
    .mac_tag        (dw_mac_tag),
    .result_valid   (result_valid),
    .result_channel (result_channel),
    .result         (result),
    .result_tag     (result_tag),
    .result_clip    ()
  );

  // ------------------------------------------------------------------------------
  // Mutant flags
  // ------------------------------------------------------------------------------

  logic       mutant_written;
  logic       mutant_written_bank;
  logic [1:0] mutant_writing;
  logic [1:0] mutant_free;
  logic       mutant_start;

  rbe_pp_mutant #(
    .LANES (LANES)
  ) mutant_pp (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .result_valid       (result_valid),
    .result_channel     (result_channel),
    .results            ({other_results, result}),
    .result_tag         (result_tag),
    .group_written      (mutant_written),
    .group_written_bank (mutant_written_bank),
    .read               (pp_read),
    .read_address       (pp_address),
    .step_valid         (pp_step),
    .step_odd           (pp_odd),
    .activations        (),
    .pp_write           (),
    .pp_write_address   (),
    .pp_write_data      (),
    .pp_write_mask      (),
    .pp_read            (),
    .pp_read_address    (),
    .pp_read_data       (pp_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      mutant_writing <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (u_seq.dw_claim && u_seq.dw_claim_bank == 1'(b)) begin
          mutant_writing[b] <= 1'b1;
        end else if (mutant_written && mutant_written_bank == 1'(b)) begin
          mutant_writing[b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mutant_free[b] = !mutant_writing[b] && !u_seq.pp_full[b] && (!u_seq.pp_reading[b] || u_seq.pw_last_group);
    end
    mutant_start = u_seq.u_dw_seq.boundary && window_ready
                   && (!window.group_first || mutant_free[u_seq.u_dw_seq.new_bank]);
  end

  // ------------------------------------------------------------------------------
  // Environment
  // ------------------------------------------------------------------------------

  always_comb begin
    if (!started) assume (reset);
  end

  // The windows come in the order that the window-order proof shows: the
  // window offered after the first window of a pixel group never starts
  // another group.
  logic last_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_first <= 1'b0;
    end else if (u_seq.u_dw_seq.start) begin
      last_first <= window.group_first;
    end
  end

  always_comb begin
    if (started && last_first && u_seq.u_dw_seq.boundary && window_ready) assume (!window.group_first);
  end

  // ------------------------------------------------------------------------------
  // Same start in every cycle
  // ------------------------------------------------------------------------------

  // A writing flag of the mutant differs only while its clear is one cycle
  // ahead, in the cycle in which the design's own clear is pending
  always_comb begin
    if (started) begin
      assert (mutant_start == u_seq.u_dw_seq.start);
      for (int b = 0; b < 2; b++) begin
        if (mutant_writing[b] != u_seq.pp_writing[b]) begin
          assert (!mutant_writing[b] && group_written && group_written_bank == 1'(b));
        end
      end
    end
  end

endmodule
