// ------------------------------------------------------------------------------
// rbe.sv    Fused reparameterized block engine, top level
// ------------------------------------------------------------------------------

module rbe #(
  parameter int LANES = 4
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Chain in, north
  input  logic [63:0] n_tdata,
  input  logic [7:0]  n_tuser,
  input  logic        n_tlast,
  input  logic        n_tvalid,
  output logic        n_tready,

  // Chain out, south
  output logic [63:0] s_tdata,
  output logic [7:0]  s_tuser,
  output logic        s_tlast,
  output logic        s_tvalid,
  input  logic        s_tready,

  // APB slave
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rbe_pkg::*;

  localparam int WORDS = LANES + 6;

  // ------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------

  logic core_gate_n;
  logic reset;
  logic apb_gate_n;
  logic preset;

  rbe_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .gate_n    (core_gate_n),
    .reset     (reset)
  );

  rbe_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .gate_n    (apb_gate_n),
    .reset     (preset)
  );

  // ------------------------------------------------------------------------------
  // Scan ports
  // ------------------------------------------------------------------------------

  rbe_scan_ports u_scan (
    .clk       (clk),
    .pclk      (pclk),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ------------------------------------------------------------------------------
  // APB registers
  // ------------------------------------------------------------------------------

  logic       id_known;
  logic       id_valid;
  logic [3:0] instance_id;
  logic [3:0] out_dest;
  cfg_t       cfg;
  logic       cfg_valid;
  logic       cfg_take;
  logic       busy;
  logic       done;
  logic       load_in_strip;
  logic       malformed;
  logic       reserved_kind;
  logic       dw_saturated;
  logic       pw_saturated;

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
    .scan_mode     (scan_mode),
    .clk           (clk),
    .reset         (reset),
    .id_known      (id_known),
    .id_valid      (id_valid),
    .instance_id   (instance_id),
    .out_dest      (out_dest),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_take      (cfg_take),
    .busy          (busy),
    .done          (done),
    .load_in_strip (load_in_strip),
    .malformed     (malformed),
    .reserved_kind (reserved_kind),
    .dw_saturated  (dw_saturated),
    .pw_saturated  (pw_saturated)
  );

  // ------------------------------------------------------------------------------
  // Chain port
  // ------------------------------------------------------------------------------

  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [1:0]  in_kind;
  logic        in_first;
  logic        in_last;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;

  rbe_chain u_chain (
    .clk           (clk),
    .reset         (reset),
    .gate_n        (core_gate_n),
    .n_tdata       (n_tdata),
    .n_tuser       (n_tuser),
    .n_tlast       (n_tlast),
    .n_tvalid      (n_tvalid),
    .n_tready      (n_tready),
    .s_tdata       (s_tdata),
    .s_tuser       (s_tuser),
    .s_tlast       (s_tlast),
    .s_tvalid      (s_tvalid),
    .s_tready      (s_tready),
    .id_known      (id_known),
    .id_valid      (id_valid),
    .instance_id   (instance_id),
    .out_dest      (out_dest),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_kind       (in_kind),
    .in_first      (in_first),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .reserved_kind (reserved_kind)
  );

  // ------------------------------------------------------------------------------
  // Idle clock gate
  // ------------------------------------------------------------------------------

  logic idle_open;
  logic strip_clk;
  logic obuf_empty;
  logic weights_quiet;

  // The strip units and the macro clock gates are clocked from strip_clk, the
  // rest from clk. Every macro access falls in a cycle in which this gate is
  // open, the weight loads and the scale refetch too, because the gate stays
  // open while a load packet is open or the weight store is not quiet.
  rbe_idle u_idle (
    .clk           (clk),
    .reset_gate_n  (core_gate_n),
    .reset         (reset),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .busy          (busy),
    .in_valid      (in_valid),
    .obuf_empty    (obuf_empty),
    .weights_quiet (weights_quiet),
    .gate_open     (idle_open),
    .gated_clk     (strip_clk)
  );

  // ------------------------------------------------------------------------------
  // Strip sequencer
  // ------------------------------------------------------------------------------

  logic                 load_ready;
  logic                 load_start;
  logic                 load_overflow;
  logic                 act_write;
  logic [2:0]           act_bank;
  logic [7:0]           act_address;
  logic [7:0]           lb_busy;
  logic [3:0]           res_busy;
  logic                 job_valid;
  logic                 job_ready;
  window_t              job;
  logic [2:0]           job_bank;
  logic                 job_row_valid;
  logic                 window_ready;
  window_t              window;
  logic                 step_valid;
  logic                 step_start;
  logic [2:0]           step_channel;
  logic                 kernel_read;
  logic                 kernel_bank;
  logic [7:0]           kernel_address;
  logic                 scale_read;
  logic                 scale_bank;
  logic [7:0]           scale_address;
  logic [2:0]           scale_entry;
  logic [2:0]           scale_group;
  logic                 scale_held;
  logic [2:0]           scale_held_group;
  logic                 dw_mac_valid;
  logic                 dw_mac_first;
  logic                 dw_mac_last;
  logic [2:0]           dw_mac_channel;
  logic                 dw_mac_relu;
  logic [7:0]           dw_mac_tag;
  logic                 group_written;
  logic                 group_written_bank;
  logic                 weight_read;
  logic                 weight_bank;
  logic [7:0]           weight_address;
  logic                 s2_advance;
  logic                 s2_running;
  logic [2:0]           s2_group;
  logic [2:0]           s2_next;
  logic                 s2_ready;
  logic                 pp_read;
  logic [5:0]           pp_address;
  logic                 pp_step;
  logic                 pp_odd;
  logic                 res_read;
  logic [1:0]           res_read_bank;
  logic [7:0]           res_address;
  logic [1:0]           res_lane;
  logic                 pw_mac_valid;
  logic                 pw_mac_first;
  logic                 pw_mac_last;
  logic                 pw_mac_res_en;
  logic [15:0]          pw_mac_res_scale;
  logic                 pw_mac_relu;
  logic [7:0]           pw_mac_tag;
  logic                 obuf_room;
  logic                 obuf_alloc;
  logic [3:0]           obuf_cout_groups;
  logic                 obuf_strip_last;
  logic                 obuf_bank;
  logic                 strip_done;
  logic                 strip_done_bank;
  logic [1:0]           pp_cfg_bank;
  logic [1:0]           slot_cfg_bank;

  rbe_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .strip_clk          (strip_clk),
    .reset              (reset),
    .scan_en            (scan_en),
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
    .res_bank           (res_read_bank),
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

  // ------------------------------------------------------------------------------
  // Line buffer
  // ------------------------------------------------------------------------------

  logic [WORDS*8-1:0] window_bytes;
  logic [7:0]         lb_enable;
  logic [7:0]         lb_write;
  logic [7:0][7:0]    lb_address;
  logic [63:0]        lb_write_data;
  logic [7:0][63:0]   lb_read_data;

  rbe_lbuf #(
    .LANES (LANES)
  ) u_lbuf (
    .clk           (strip_clk),
    .reset         (reset),
    .scan_en       (scan_en),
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
    .window_bytes  (window_bytes),
    .lb_enable     (lb_enable),
    .lb_write      (lb_write),
    .lb_address    (lb_address),
    .lb_write_data (lb_write_data),
    .lb_read_data  (lb_read_data)
  );

  for (genvar b = 0; b < 8; b++) begin : lb_bank
    rbe_sram_sp u_sram (
      .clk        (strip_clk),
      .scan_en    (scan_en),
      .enable     (lb_enable[b]),
      .write      (lb_write[b]),
      .address    (lb_address[b]),
      .write_data (lb_write_data),
      .read_data  (lb_read_data[b])
    );
  end

  // ------------------------------------------------------------------------------
  // Weight store
  // ------------------------------------------------------------------------------

  logic [55:0]      kernel_row;
  logic [15:0]      dw_scale;
  logic [4:0]       dw_shift;
  logic [63:0]      pw_weights;
  logic [127:0]     pw_scales;
  logic [39:0]      pw_shifts;
  logic [1:0]       dwk_enable;
  logic [1:0]       dwk_write;
  logic [1:0][7:0]  dwk_address;
  logic [63:0]      dwk_write_data;
  logic [1:0][63:0] dwk_read_data;
  logic [1:0]       pww_enable;
  logic [1:0]       pww_write;
  logic [1:0][7:0]  pww_address;
  logic [63:0]      pww_write_data;
  logic [1:0][63:0] pww_read_data;

  rbe_wts u_wts (
    .clk              (clk),
    .strip_clk        (strip_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .quiet            (weights_quiet),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_data          (in_data),
    .load_ready       (load_ready),
    .load_start       (load_start),
    .load_overflow    (load_overflow),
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
    .kernel_row       (kernel_row),
    .dw_scale_channel (dw_mac_channel),
    .dw_scale         (dw_scale),
    .dw_shift         (dw_shift),
    .pw_read          (weight_read),
    .pw_bank          (weight_bank),
    .pw_address       (weight_address),
    .pw_weights       (pw_weights),
    .s2_advance       (s2_advance),
    .s2_running       (s2_running),
    .s2_group         (s2_group),
    .s2_next          (s2_next),
    .s2_ready         (s2_ready),
    .pw_scales        (pw_scales),
    .pw_shifts        (pw_shifts),
    .dwk_enable       (dwk_enable),
    .dwk_write        (dwk_write),
    .dwk_address      (dwk_address),
    .dwk_write_data   (dwk_write_data),
    .dwk_read_data    (dwk_read_data),
    .pww_enable       (pww_enable),
    .pww_write        (pww_write),
    .pww_address      (pww_address),
    .pww_write_data   (pww_write_data),
    .pww_read_data    (pww_read_data)
  );

  for (genvar b = 0; b < 2; b++) begin : dwk_bank
    rbe_sram_sp u_sram (
      .clk        (strip_clk),
      .scan_en    (scan_en),
      .enable     (dwk_enable[b]),
      .write      (dwk_write[b]),
      .address    (dwk_address[b]),
      .write_data (dwk_write_data),
      .read_data  (dwk_read_data[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : pww_bank
    rbe_sram_sp u_sram (
      .clk        (strip_clk),
      .scan_en    (scan_en),
      .enable     (pww_enable[b]),
      .write      (pww_write[b]),
      .address    (pww_address[b]),
      .write_data (pww_write_data),
      .read_data  (pww_read_data[b])
    );
  end

  // ------------------------------------------------------------------------------
  // Depthwise lanes
  // ------------------------------------------------------------------------------

  logic [LANES-1:0]      dw_result_valid;
  logic [LANES-1:0][2:0] dw_result_channel;
  logic [LANES-1:0][7:0] dw_result;
  logic [LANES-1:0][7:0] dw_result_tag;
  logic [LANES-1:0]      dw_result_clip;

  // Lane i applies the kernel row to pixels x0+i-3 to x0+i+3
  for (genvar i = 0; i < LANES; i++) begin : u_dw
    rbe_dw_lane u_lane (
      .clk            (strip_clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .mac_valid      (dw_mac_valid),
      .mac_first      (dw_mac_first),
      .mac_last       (dw_mac_last),
      .mac_channel    (dw_mac_channel),
      .kernel_row     (kernel_row),
      .window         (window_bytes[8*i +: 56]),
      .scale          (dw_scale),
      .shift          (dw_shift),
      .relu           (dw_mac_relu),
      .mac_tag        (dw_mac_tag),
      .result_valid   (dw_result_valid[i]),
      .result_channel (dw_result_channel[i]),
      .result         (dw_result[i]),
      .result_tag     (dw_result_tag[i]),
      .result_clip    (dw_result_clip[i])
    );
  end

  // ------------------------------------------------------------------------------
  // Ping-pong buffer
  // ------------------------------------------------------------------------------

  logic [LANES-1:0][7:0] activations;
  logic                  pp_write;
  logic [5:0]            pp_write_address;
  logic [63:0]           pp_write_data;
  logic [63:0]           pp_write_mask;
  logic                  pp_read_enable;
  logic [5:0]            pp_read_address;
  logic [63:0]           pp_read_data;

  // The lanes run in lock-step, so lane 0 stands for all of them
  rbe_pp #(
    .LANES (LANES)
  ) u_pp (
    .clk                (strip_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .result_valid       (dw_result_valid[0]),
    .result_channel     (dw_result_channel[0]),
    .results            (dw_result),
    .result_tag         (dw_result_tag[0]),
    .group_written      (group_written),
    .group_written_bank (group_written_bank),
    .read               (pp_read),
    .read_address       (pp_address),
    .step_valid         (pp_step),
    .step_odd           (pp_odd),
    .activations        (activations),
    .pp_write           (pp_write),
    .pp_write_address   (pp_write_address),
    .pp_write_data      (pp_write_data),
    .pp_write_mask      (pp_write_mask),
    .pp_read            (pp_read_enable),
    .pp_read_address    (pp_read_address),
    .pp_read_data       (pp_read_data)
  );

  rbe_sram_tp pp_ram (
    .clk           (strip_clk),
    .scan_en       (scan_en),
    .write         (pp_write),
    .write_address (pp_write_address),
    .write_data    (pp_write_data),
    .write_mask    (pp_write_mask),
    .read          (pp_read_enable),
    .read_address  (pp_read_address),
    .read_data     (pp_read_data)
  );

  // ------------------------------------------------------------------------------
  // Residual store
  // ------------------------------------------------------------------------------

  logic [LANES-1:0][63:0] residuals;
  logic [3:0]             res_enable;
  logic [3:0]             res_write;
  logic [3:0][7:0]        res_sram_address;
  logic [63:0]            res_write_data;
  logic [3:0][63:0]       res_read_data;

  rbe_res #(
    .LANES (LANES)
  ) u_res (
    .clk            (strip_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .act_write      (act_write),
    .act_bank       (act_bank[1:0]),
    .act_address    (act_address),
    .act_data       (in_data),
    .bank_busy      (res_busy),
    .read           (res_read),
    .read_bank      (res_read_bank),
    .read_address   (res_address),
    .read_lane      (res_lane),
    .residuals      (residuals),
    .res_enable     (res_enable),
    .res_write      (res_write),
    .res_address    (res_sram_address),
    .res_write_data (res_write_data),
    .res_read_data  (res_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : res_bank
    rbe_sram_sp u_sram (
      .clk        (strip_clk),
      .scan_en    (scan_en),
      .enable     (res_enable[b]),
      .write      (res_write[b]),
      .address    (res_sram_address[b]),
      .write_data (res_write_data),
      .read_data  (res_read_data[b])
    );
  end

  // ------------------------------------------------------------------------------
  // Pointwise lanes
  // ------------------------------------------------------------------------------

  logic [LANES-1:0]       pw_result_valid;
  logic [LANES-1:0][63:0] pw_result;
  logic [LANES-1:0][7:0]  pw_result_tag;
  logic [LANES-1:0]       pw_clip_valid;
  logic [LANES-1:0]       pw_clip;

  for (genvar i = 0; i < LANES; i++) begin : u_pw
    rbe_pw_lane u_lane (
      .clk          (strip_clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .mac_valid    (pw_mac_valid),
      .mac_first    (pw_mac_first),
      .mac_last     (pw_mac_last),
      .weights      (pw_weights),
      .activation   (activations[i]),
      .residual     (residuals[i]),
      .res_en       (pw_mac_res_en),
      .res_scale    (pw_mac_res_scale),
      .scales       (pw_scales),
      .shifts       (pw_shifts),
      .relu         (pw_mac_relu),
      .mac_tag      (pw_mac_tag),
      .result_valid (pw_result_valid[i]),
      .result       (pw_result[i]),
      .result_tag   (pw_result_tag[i]),
      .clip_valid   (pw_clip_valid[i]),
      .clip         (pw_clip[i])
    );
  end

  // ------------------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------------------

  rbe_obuf #(
    .LANES (LANES)
  ) u_obuf (
    .clk               (strip_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .alloc             (obuf_alloc),
    .alloc_cout_groups (obuf_cout_groups),
    .alloc_strip_last  (obuf_strip_last),
    .alloc_bank        (obuf_bank),
    .room              (obuf_room),
    .result_valid      (pw_result_valid[0]),
    .results           (pw_result),
    .result_tag        (pw_result_tag[0]),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .strip_done        (strip_done),
    .strip_done_bank   (strip_done_bank),
    .slot_cfg_bank     (slot_cfg_bank),
    .empty             (obuf_empty)
  );

  // ------------------------------------------------------------------------------
  // Saturation events
  // ------------------------------------------------------------------------------

  // One sticky pair for each configuration bank, set by the requantizations
  // of that bank's pixel groups and sent with its strip's DONE, then
  // cleared. The lanes run in lock-step, so lane 0's valid and tag stand for
  // all four: a depthwise tag names its ping-pong bank, a pointwise tag its
  // output buffer slot, and each of these holds its group's configuration
  // bank.
  logic       dw_clip;
  logic       dw_clip_bank;
  logic       pw_clip_any;
  logic       pw_clip_bank;
  logic [1:0] dw_saturated_bank;
  logic [1:0] pw_saturated_bank;

  assign dw_clip = dw_result_valid[0] && (|dw_result_clip);
  assign dw_clip_bank = pp_cfg_bank[dw_result_tag[0][3]];
  assign pw_clip_any = pw_clip_valid[0] && (|pw_clip);
  assign pw_clip_bank = slot_cfg_bank[pw_result_tag[0][4]];

  // A strip's last pointwise output sets its pair several cycles before the
  // strip's DONE reads and clears it.
  always_ff @(posedge clk) begin
    if (reset) begin
      dw_saturated_bank <= '0;
      pw_saturated_bank <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        dw_saturated_bank[b] <= (dw_saturated_bank[b] && !(strip_done && strip_done_bank == 1'(b)))
                                || (dw_clip && dw_clip_bank == 1'(b));
        pw_saturated_bank[b] <= (pw_saturated_bank[b] && !(strip_done && strip_done_bank == 1'(b)))
                                || (pw_clip_any && pw_clip_bank == 1'(b));
      end
    end
  end

  assign dw_saturated = strip_done && dw_saturated_bank[strip_done_bank];
  assign pw_saturated = strip_done && pw_saturated_bank[strip_done_bank];

endmodule
