// ------------------------------------------------------------------------------
// rbe_seq.sv    Strip sequencer: configuration banks, ingress and stages
// ------------------------------------------------------------------------------

module rbe_seq #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 strip_clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Configuration and events
  input  logic                 cfg_valid,
  input  rbe_pkg::cfg_t        cfg,
  output logic                 cfg_take,
  output logic                 busy,
  output logic                 done,
  output logic                 load_in_strip,
  output logic                 malformed,

  // Consumed packets
  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic                 in_last,
  output logic                 in_ready,
  input  logic                 load_ready,
  input  logic                 load_start,
  input  logic                 load_overflow,

  // Activation writes
  output logic                 act_write,
  output logic [2:0]           act_bank,
  output logic [7:0]           act_address,
  input  logic [7:0]           lb_busy,
  input  logic [3:0]           res_busy,

  // Window jobs
  output logic                 job_valid,
  input  logic                 job_ready,
  output rbe_pkg::window_t     job,
  output logic [2:0]           job_bank,
  output logic                 job_row_valid,

  // Depthwise steps
  input  logic                 window_ready,
  input  rbe_pkg::window_t     window,
  output logic                 step_valid,
  output logic                 step_start,
  output logic [2:0]           step_channel,
  output logic                 kernel_read,
  output logic                 kernel_bank,
  output logic [7:0]           kernel_address,
  output logic                 scale_read,
  output logic                 scale_bank,
  output logic [7:0]           scale_address,
  output logic [2:0]           scale_entry,
  output logic [2:0]           scale_group,
  input  logic                 scale_held,
  input  logic [2:0]           scale_held_group,
  output logic                 dw_mac_valid,
  output logic                 dw_mac_first,
  output logic                 dw_mac_last,
  output logic [2:0]           dw_mac_channel,
  output logic                 dw_mac_relu,
  output logic [7:0]           dw_mac_tag,
  input  logic                 group_written,
  input  logic                 group_written_bank,

  // Pointwise steps
  output logic                 weight_read,
  output logic                 weight_bank,
  output logic [7:0]           weight_address,
  output logic                 s2_advance,
  output logic                 s2_running,
  output logic [2:0]           s2_group,
  output logic [2:0]           s2_next,
  input  logic                 s2_ready,
  output logic                 pp_read,
  output logic [5:0]           pp_address,
  output logic                 pp_step,
  output logic                 pp_odd,
  output logic                 res_read,
  output logic [1:0]           res_bank,
  output logic [7:0]           res_address,
  output logic [1:0]           res_lane,
  output logic                 pw_mac_valid,
  output logic                 pw_mac_first,
  output logic                 pw_mac_last,
  output logic                 pw_mac_res_en,
  output logic [15:0]          pw_mac_res_scale,
  output logic                 pw_mac_relu,
  output logic [7:0]           pw_mac_tag,

  // Output buffer
  input  logic                 obuf_room,
  output logic                 obuf_alloc,
  output logic [3:0]           obuf_cout_groups,
  output logic                 obuf_strip_last,
  output logic                 obuf_bank,
  input  logic                 strip_done,
  input  logic                 strip_done_bank,
  output logic [1:0]           pp_cfg_bank
);

  import rbe_pkg::*;

  localparam logic [4:0] LAST_X0 = 5'(32 - LANES);

  // ------------------------------------------------------------------------------
  // Configuration banks
  // ------------------------------------------------------------------------------

  cfg_t [1:0] bank_cfg;
  logic [1:0] bank_busy;
  logic [1:0] bank_issue;
  logic [1:0] bank_arrived;
  logic       take_armed;
  logic       take;
  logic       new_bank;
  logic       issue_end;
  logic       issue_end_bank;

  logic       ingress_active;
  logic       ingress_bank;
  logic [2:0] ingress_group;
  logic [4:0] ingress_pixel;
  logic [7:0] ingress_row;
  logic [2:0] ingress_slot;
  logic [2:0] ingress_groups_last;
  logic [7:0] ingress_rows_last;
  logic       slot_free;
  logic       act_ready;
  logic       act_accept;
  logic       pixel_end;
  logic       row_end;
  logic       strip_arrived;
  logic [2:0] res_ahead;
  logic [4:0] complete_x;
  logic       pixels_complete;
  logic       row_complete;

  // A request is taken once, and only after it has been seen low since the
  // last take or the core reset.
  assign new_bank = !ingress_bank;
  assign take = cfg_valid && take_armed && !ingress_active && !bank_busy[new_bank];
  assign cfg_take = take;
  assign busy = bank_busy != '0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic load;
    logic bank_clk;

    assign load = reset || (take && new_bank == 1'(b));

    rbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    cfg_t held;

    always_ff @(posedge bank_clk) begin
      if (reset) begin
        held <= '0;
      end else begin
        held <= cfg;
      end
    end

    assign bank_cfg[b] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_armed <= 1'b0;
      bank_busy <= '0;
      bank_issue <= '0;
      bank_arrived <= '0;
    end else begin
      if (take) begin
        take_armed <= 1'b0;
      end else if (!cfg_valid) begin
        take_armed <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (take && new_bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
          bank_issue[b] <= 1'b1;
          bank_arrived[b] <= 1'b0;
        end else begin
          if (strip_done && strip_done_bank == 1'(b)) begin
            bank_busy[b] <= 1'b0;
          end
          if (issue_end && issue_end_bank == 1'(b)) begin
            bank_issue[b] <= 1'b0;
          end
          if (strip_arrived && ingress_bank == 1'(b)) begin
            bank_arrived[b] <= 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------------------

  // Row y+4 overwrites pixel p of row y in the residual store once p's
  // pointwise stage has completed.
  assign slot_free = !res_ahead[2] || ingress_pixel < complete_x;
  assign act_ready = ingress_active && slot_free && !lb_busy[ingress_slot] && !res_busy[ingress_slot[1:0]];
  assign act_accept = in_valid && in_kind == KIND_ACT && act_ready;
  assign in_ready = (in_kind == KIND_ACT) ? act_ready : load_ready;

  assign act_write = act_accept;
  assign act_bank = ingress_slot;
  assign act_address = {ingress_pixel, ingress_group};

  assign pixel_end = ingress_group == ingress_groups_last;
  assign row_end = act_accept && pixel_end && ingress_pixel == 5'd31;
  assign strip_arrived = row_end && ingress_row == ingress_rows_last;
  assign row_complete = pixels_complete && complete_x == LAST_X0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_active <= 1'b0;
      ingress_bank <= 1'b1;
      ingress_group <= '0;
      ingress_pixel <= '0;
      ingress_row <= '0;
      ingress_slot <= '0;
      ingress_groups_last <= '0;
      ingress_rows_last <= '0;
      res_ahead <= '0;
      complete_x <= '0;
    end else begin
      if (take) begin
        ingress_active <= 1'b1;
        ingress_bank <= new_bank;
        ingress_group <= '0;
        ingress_pixel <= '0;
        ingress_row <= '0;
        ingress_groups_last <= 3'(cfg.cin_groups - 4'd1);
        ingress_rows_last <= cfg.rows - 8'd1;
      end else if (act_accept) begin
        if (pixel_end) begin
          ingress_group <= '0;
          ingress_pixel <= ingress_pixel + 5'd1;
        end else begin
          ingress_group <= ingress_group + 3'd1;
        end
        if (row_end) begin
          ingress_row <= ingress_row + 8'd1;
          ingress_slot <= ingress_slot + 3'd1;
        end
        if (strip_arrived) begin
          ingress_active <= 1'b0;
        end
      end

      if (row_end && !row_complete) begin
        res_ahead <= res_ahead + 3'd1;
      end else if (row_complete && !row_end) begin
        res_ahead <= res_ahead - 3'd1;
      end
      if (pixels_complete) begin
        complete_x <= row_complete ? '0 : complete_x + 5'(LANES);
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------------

  assign done = strip_done;
  assign load_in_strip = load_start && busy;
  assign malformed = load_overflow || (act_accept && in_last && !pixel_end);

  // ------------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------------

  rbe_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk            (strip_clk),
    .reset          (reset),
    .bank_cfg       (bank_cfg),
    .bank_issue     (bank_issue),
    .bank_arrived   (bank_arrived),
    .issue_end      (issue_end),
    .issue_end_bank (issue_end_bank),
    .ingress_active (ingress_active),
    .ingress_bank   (ingress_bank),
    .ingress_row    (ingress_row),
    .ingress_pixel  (ingress_pixel),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job            (job),
    .job_bank       (job_bank),
    .job_row_valid  (job_row_valid)
  );

  // ------------------------------------------------------------------------------
  // Ping-pong bank states
  // ------------------------------------------------------------------------------

  logic [1:0]       pp_writing;
  logic [1:0]       pp_full;
  logic [1:0]       pp_reading;
  group_t [1:0]     pp_group;
  logic [1:0]       pp_free;
  logic             dw_claim;
  logic             dw_claim_bank;
  group_t           dw_claim_group;
  logic             pw_claim;
  logic             pw_claim_bank;
  logic             pw_release;
  logic             pw_release_bank;
  logic             pw_last_group;

  logic             group_ready;
  logic             group_ready_bank;

  // Configuration bank of the group in each ping-pong bank
  assign pp_cfg_bank = {pp_group[1].bank, pp_group[0].bank};

  // The pointwise stage may enter a bank while the depthwise tail still
  // writes its last channel group. This pulse comes four cycles after the
  // last depthwise step, so the pointwise read of word w comes at least six
  // cycles after that step and one cycle after the write of the word's odd
  // channel at 5 + 2w. A hold only delays the reads.
  always_ff @(posedge strip_clk) begin
    if (reset) begin
      group_ready <= 1'b0;
      group_ready_bank <= 1'b0;
    end else begin
      group_ready <= dw_mac_valid && dw_mac_last && dw_mac_tag[4] && dw_mac_channel == 3'd7;
      group_ready_bank <= dw_mac_tag[3];
    end
  end

  // The depthwise stage may take a bank while the pointwise stage reads its
  // last output group from it. The pointwise stage reads word w there at
  // cycle 2w of that group without a stall, and the first depthwise write of
  // word w comes at least 8(k-1) + 2w cycles after the depthwise start, so
  // every write follows the last read of its word.
  for (genvar b = 0; b < 2; b++) begin : g_pp
    assign pp_free[b] = !pp_writing[b] && !pp_full[b] && (!pp_reading[b] || pw_last_group);
  end

  always_ff @(posedge strip_clk) begin
    if (reset) begin
      pp_writing <= '0;
      pp_full <= '0;
      pp_reading <= '0;
      pp_group <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (dw_claim && dw_claim_bank == 1'(b)) begin
          pp_writing[b] <= 1'b1;
          pp_group[b] <= dw_claim_group;
        end else if (group_written && group_written_bank == 1'(b)) begin
          pp_writing[b] <= 1'b0;
        end
        if (group_ready && group_ready_bank == 1'(b)) begin
          pp_full[b] <= 1'b1;
        end
        if (pw_claim && pw_claim_bank == 1'(b)) begin
          pp_full[b] <= 1'b0;
          pp_reading[b] <= 1'b1;
        end else if (pw_release && pw_release_bank == 1'(b)) begin
          pp_reading[b] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Depthwise and pointwise stages
  // ------------------------------------------------------------------------------

  rbe_dw_seq u_dw_seq (
    .clk              (strip_clk),
    .reset            (reset),
    .bank_cfg         (bank_cfg),
    .window_ready     (window_ready),
    .window           (window),
    .step_valid       (step_valid),
    .step_start       (step_start),
    .step_channel     (step_channel),
    .pp_free          (pp_free),
    .pp_claim         (dw_claim),
    .pp_claim_bank    (dw_claim_bank),
    .pp_claim_group   (dw_claim_group),
    .kernel_read      (kernel_read),
    .kernel_bank      (kernel_bank),
    .kernel_address   (kernel_address),
    .scale_read       (scale_read),
    .scale_bank       (scale_bank),
    .scale_address    (scale_address),
    .scale_entry      (scale_entry),
    .scale_group      (scale_group),
    .scale_held       (scale_held),
    .scale_held_group (scale_held_group),
    .mac_valid        (dw_mac_valid),
    .mac_first        (dw_mac_first),
    .mac_last         (dw_mac_last),
    .mac_channel      (dw_mac_channel),
    .mac_relu         (dw_mac_relu),
    .mac_tag          (dw_mac_tag)
  );

  rbe_pw_seq #(
    .LANES (LANES)
  ) u_pw_seq (
    .clk              (strip_clk),
    .reset            (reset),
    .bank_cfg         (bank_cfg),
    .pp_full          (pp_full),
    .pp_group         (pp_group),
    .pp_claim         (pw_claim),
    .pp_claim_bank    (pw_claim_bank),
    .pp_release       (pw_release),
    .pp_release_bank  (pw_release_bank),
    .pp_last_group    (pw_last_group),
    .obuf_room        (obuf_room),
    .obuf_alloc       (obuf_alloc),
    .obuf_cout_groups (obuf_cout_groups),
    .obuf_strip_last  (obuf_strip_last),
    .obuf_bank        (obuf_bank),
    .weight_read      (weight_read),
    .weight_bank      (weight_bank),
    .weight_address   (weight_address),
    .s2_advance       (s2_advance),
    .s2_running       (s2_running),
    .s2_group         (s2_group),
    .s2_next          (s2_next),
    .s2_ready         (s2_ready),
    .pp_read          (pp_read),
    .pp_address       (pp_address),
    .pp_step          (pp_step),
    .pp_odd           (pp_odd),
    .res_read         (res_read),
    .res_bank         (res_bank),
    .res_address      (res_address),
    .res_lane         (res_lane),
    .mac_valid        (pw_mac_valid),
    .mac_first        (pw_mac_first),
    .mac_last         (pw_mac_last),
    .mac_res_en       (pw_mac_res_en),
    .mac_res_scale    (pw_mac_res_scale),
    .mac_relu         (pw_mac_relu),
    .mac_tag          (pw_mac_tag)
  );

  assign pixels_complete = pw_release;

endmodule
