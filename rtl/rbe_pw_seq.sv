// ------------------------------------------------------------------------------
// rbe_pw_seq.sv    Pointwise step loop over output groups and channels
// ------------------------------------------------------------------------------

module rbe_pw_seq #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       reset,

  // Configuration banks
  input  rbe_pkg::cfg_t [1:0]        bank_cfg,

  // Ping-pong banks
  input  logic [1:0]                 pp_full,
  input  rbe_pkg::group_t [1:0]      pp_group,
  output logic                       pp_claim,
  output logic                       pp_claim_bank,
  output logic                       pp_release,
  output logic                       pp_release_bank,
  output logic                       pp_last_group,

  // Output buffer
  input  logic                       obuf_room,
  output logic                       obuf_alloc,
  output logic [3:0]                 obuf_cout_groups,
  output logic                       obuf_strip_last,
  output logic                       obuf_bank,

  // Pointwise weights and scales
  output logic                       weight_read,
  output logic                       weight_bank,
  output logic [7:0]                 weight_address,
  output logic                       s2_advance,
  output logic                       s2_running,
  output logic [2:0]                 s2_group,
  output logic [2:0]                 s2_next,
  input  logic                       s2_ready,

  // Ping-pong reads
  output logic                       pp_read,
  output logic [5:0]                 pp_address,
  output logic                       pp_step,
  output logic                       pp_odd,

  // Residual reads
  output logic                       res_read,
  output logic [1:0]                 res_bank,
  output logic [7:0]                 res_address,
  output logic [1:0]                 res_lane,

  // Lane controls, three cycles after the step
  output logic                       mac_valid,
  output logic                       mac_first,
  output logic                       mac_last,
  output logic                       mac_res_en,
  output logic [15:0]                mac_res_scale,
  output logic                       mac_relu,
  output logic [7:0]                 mac_tag
);

  import rbe_pkg::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN  = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  logic [1:0]  state;
  logic [2:0]  group;
  logic [5:0]  channel;
  group_t      pixels;
  logic [5:0]  channels_last;
  logic [2:0]  groups_last;
  logic        relu;
  logic        res_en;
  logic [15:0] res_scale;
  logic        pp_bank;
  logic        slot;
  logic        channel_end;
  logic        group_end;
  logic        start;
  logic        start_bank;
  logic        step;
  cfg_t        start_cfg;

  // ------------------------------------------------------------------------------
  // Pixel-group entry
  // ------------------------------------------------------------------------------

  // A pixel group enters once its ping-pong bank is ready. Its first output
  // group waits at its last input channel until the output buffer has a free
  // slot, and takes the slot with that step. The results reach the slot only
  // after the lane latency, so the slot can be sent up to that step.
  assign channel_end = channel == channels_last;
  assign group_end = group == groups_last;
  assign step = state == RUN && (group != '0 || !channel_end || obuf_room);
  assign start_bank = (state == RUN) ? !pp_bank : pp_bank;
  assign start_cfg = bank_cfg[pp_group[start_bank].bank];
  assign start = (state == IDLE || (step && channel_end && group_end)) && pp_full[start_bank];

  assign pp_claim = start;
  assign pp_claim_bank = start_bank;
  assign pp_release = step && channel_end && group_end;
  assign pp_release_bank = pp_bank;
  assign pp_last_group = state != IDLE && group_end;
  assign obuf_alloc = step && group == '0 && channel_end;
  assign obuf_cout_groups = 4'(groups_last) + 4'd1;
  assign obuf_strip_last = pixels.strip_last;
  assign obuf_bank = pixels.bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      group <= '0;
      channel <= '0;
      pixels <= '0;
      channels_last <= '0;
      groups_last <= '0;
      relu <= 1'b0;
      res_en <= 1'b0;
      res_scale <= '0;
      slot <= 1'b0;
      pp_bank <= 1'b0;
    end else begin
      if (pp_release) begin
        pp_bank <= !pp_bank;
        slot <= !slot;
      end
      if (start) begin
        state <= RUN;
        group <= '0;
        channel <= '0;
        pixels <= pp_group[start_bank];
        channels_last <= 6'({start_cfg.cin_groups, 3'd0} - 7'd1);
        groups_last <= 3'(start_cfg.cout_groups - 4'd1);
        relu <= start_cfg.pw_relu;
        res_en <= start_cfg.res_en;
        res_scale <= start_cfg.res_scale;
      end else begin
        case (state)
          RUN: begin
            if (!step) begin
              state <= RUN;
            end else if (channel == channels_last - 6'd1 && !s2_ready) begin
              state <= HOLD;
            end else if (!channel_end) begin
              channel <= channel + 6'd1;
            end else if (group_end) begin
              state <= IDLE;
            end else begin
              group <= group + 3'd1;
              channel <= '0;
            end
          end

          HOLD: begin
            if (s2_ready) begin
              channel <= channels_last;
              state <= RUN;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Step outputs
  // ------------------------------------------------------------------------------

  logic running;

  // A last channel that waits for the output buffer repeats its weight read,
  // which is harmless, so no memory enable depends on the output buffer.
  // Only the lane controls carry the step.
  assign running = state == RUN;

  // The last input channel waits for the output group's scales. The group
  // after the last one is group 0 of the next pixel group, whose scales do
  // not depend on its strip.
  assign s2_running = state != IDLE;
  assign s2_group = group;
  assign s2_next = (state == IDLE || group_end) ? 3'd0 : group + 3'd1;

  // The advance is a register, set in the cycle before the step of channel 0
  // (a start, or the last channel of an output group that is not the last),
  // and kept while that step waits. It reaches the scale prefetch and so the
  // kernel bank enables, which must settle before the macro clock gates.
  logic advance;
  logic advance_next;

  assign advance_next = start || (running && (step ? channel_end && !group_end : channel == '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  assign s2_advance = advance;

  assign weight_read = running;
  assign weight_bank = group[0];
  assign weight_address = {group[2:1], channel};
  assign pp_read = running && !channel[0];
  assign pp_address = {pp_bank, channel[5:1]};
  assign pp_step = running;
  assign pp_odd = channel[0];
  assign res_read = running && res_en && channel < 6'(LANES);
  assign res_bank = pixels.row_slot[1:0];
  assign res_address = {pixels.x0 + 5'(channel), group};
  assign res_lane = channel[1:0];

  // ------------------------------------------------------------------------------
  // Lane controls
  // ------------------------------------------------------------------------------

  logic [2:0]       delay_valid;
  logic [2:0]       delay_first;
  logic [2:0]       delay_last;
  logic [2:0][7:0]  delay_tag;
  logic [2:0]       delay_res_en;
  logic [2:0][15:0] delay_res_scale;
  logic [2:0]       delay_relu;

  // Tag: [4] output-buffer slot, [3] last output group, [2:0] output group
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_last <= '0;
      delay_tag <= '0;
      delay_res_en <= '0;
      delay_res_scale <= '0;
      delay_relu <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], step};
      delay_first <= {delay_first[1:0], channel == '0};
      delay_last <= {delay_last[1:0], channel_end};
      delay_tag <= {delay_tag[1:0], {3'b000, slot, group_end, group}};
      delay_res_en <= {delay_res_en[1:0], res_en};
      delay_res_scale <= {delay_res_scale[1:0], res_scale};
      delay_relu <= {delay_relu[1:0], relu};
    end
  end

  assign mac_valid = delay_valid[2];
  assign mac_first = delay_first[2];
  assign mac_last = delay_last[2];
  assign mac_tag = delay_tag[2];
  assign mac_res_en = delay_res_en[2];
  assign mac_res_scale = delay_res_scale[2];
  assign mac_relu = delay_relu[2];

endmodule
