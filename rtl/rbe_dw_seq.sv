// ------------------------------------------------------------------------------
// rbe_dw_seq.sv    Depthwise step loop over windows and channels
// ------------------------------------------------------------------------------

module rbe_dw_seq (
  input  logic                 clk,
  input  logic                 reset,

  // Configuration banks
  input  rbe_pkg::cfg_t [1:0]  bank_cfg,

  // Windows from the line buffer
  input  logic                 window_ready,
  input  rbe_pkg::window_t     window,
  output logic                 step_valid,
  output logic                 step_start,
  output logic [2:0]           step_channel,

  // Ping-pong bank claim
  input  logic [1:0]           pp_free,
  output logic                 pp_claim,
  output logic                 pp_claim_bank,
  output rbe_pkg::group_t      pp_claim_group,

  // Kernel and scale reads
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

  // Lane controls, three cycles after the step
  output logic                 mac_valid,
  output logic                 mac_first,
  output logic                 mac_last,
  output logic [2:0]           mac_channel,
  output logic                 mac_relu,
  output logic [7:0]           mac_tag
);

  import rbe_pkg::*;

  logic       running;
  logic [2:0] channel;
  window_t    current;
  logic       pp_bank;
  logic       relu;
  logic       boundary;
  logic       start;
  logic       new_bank;
  logic       scale_skip;

  // A pixel group starts only on a free ping-pong bank; its later windows
  // follow without a gap, because each is fetched within the 16 cycles of
  // the two windows ahead of it.
  assign boundary = !running || channel == 3'd7;
  assign new_bank = !pp_bank;
  assign start = boundary && window_ready && (!window.group_first || pp_free[new_bank]);

  assign pp_claim = start && window.group_first;
  assign pp_claim_bank = new_bank;
  assign pp_claim_group = window.group;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      channel <= '0;
      current <= '0;
      pp_bank <= 1'b1;
      relu <= 1'b0;
      kernel_address <= '0;
      scale_skip <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        channel <= '0;
        current <= window;
        scale_skip <= scale_held && scale_held_group == window.channel_group;
        kernel_address <= 8'({window.channel_group, 5'd0}) - 8'({window.channel_group, 2'd0}) + 8'(window.kernel_row);
        if (window.group_first) begin
          pp_bank <= new_bank;
          relu <= bank_cfg[window.group.bank].dw_relu;
        end
      end else if (running && channel != 3'd7) begin
        channel <= channel + 3'd1;
        if (channel[0]) begin
          kernel_address <= kernel_address + 8'd7;
        end
      end else begin
        running <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Step outputs
  // ------------------------------------------------------------------------------

  // Kernel row of channel 8j+c in bank c mod 2; the scale word of channel
  // 8j+(c xor 1) is read from the other bank during the first kernel row.
  assign step_valid = running;
  assign step_start = channel == '0;
  assign step_channel = channel;
  assign kernel_read = running;
  assign kernel_bank = channel[0];
  assign scale_read = running && current.row_first && !scale_skip;
  assign scale_bank = !channel[0];
  assign scale_address = {3'b111, current.channel_group, channel[2:1]};
  assign scale_entry = channel ^ 3'd1;
  assign scale_group = current.channel_group;

  // ------------------------------------------------------------------------------
  // Lane controls
  // ------------------------------------------------------------------------------

  logic [2:0]      delay_valid;
  logic [2:0]      delay_first;
  logic [2:0]      delay_last;
  logic [2:0][2:0] delay_channel;
  logic [2:0]      delay_relu;
  logic [2:0][7:0] delay_tag;

  // Tag: [4] last window of the pixel group, [3] ping-pong bank, [2:0] channel group
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_last <= '0;
      delay_channel <= '0;
      delay_relu <= '0;
      delay_tag <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], running};
      delay_first <= {delay_first[1:0], current.row_first};
      delay_last <= {delay_last[1:0], current.row_last};
      delay_channel <= {delay_channel[1:0], channel};
      delay_relu <= {delay_relu[1:0], relu};
      delay_tag <= {delay_tag[1:0], {3'b000, current.group_last, pp_bank, current.channel_group}};
    end
  end

  assign mac_valid = delay_valid[2];
  assign mac_first = delay_first[2];
  assign mac_last = delay_last[2];
  assign mac_channel = delay_channel[2];
  assign mac_relu = delay_relu[2];
  assign mac_tag = delay_tag[2];

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(running && channel == 3'd7 && !current.group_last && !window_ready))
        else $error("depthwise window not fetched in time");
    end
  end

endmodule
