// ------------------------------------------------------------------------------
// rbe_pw_lane.sv    Pointwise lane with residual and final requantizer
// ------------------------------------------------------------------------------

module rbe_pw_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         mac_valid,
  input  logic         mac_first,
  input  logic         mac_last,
  input  logic [63:0]  weights,
  input  logic [7:0]   activation,
  input  logic [63:0]  residual,
  input  logic         res_en,
  input  logic [15:0]  res_scale,
  input  logic [127:0] scales,
  input  logic [39:0]  shifts,
  input  logic         relu,
  input  logic [7:0]   mac_tag,
  output logic         result_valid,
  output logic [63:0]  result,
  output logic [7:0]   result_tag,
  output logic         clip_valid,
  output logic         clip
);

  localparam int LATENCY = 16;

  // ------------------------------------------------------------------------------
  // Entry registers
  // ------------------------------------------------------------------------------

  logic              entry_valid;
  logic              entry_first;
  logic              entry_last;
  logic signed [7:0] entry_weight [8];
  logic signed [7:0] entry_activation;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_weight <= '{default: '0};
      entry_activation <= '0;
    end else begin
      entry_valid <= mac_valid;
      entry_first <= mac_first;
      entry_last <= mac_last;
      for (int n = 0; n < 8; n++) begin
        entry_weight[n] <= weights[8*n +: 8];
      end
      entry_activation <= activation;
    end
  end

  // ------------------------------------------------------------------------------
  // Group settings, held from the last input channel to the shadow load
  // (a disabled residual is held as zero)
  // ------------------------------------------------------------------------------

  logic hold_load;
  logic hold_clk;

  assign hold_load = reset || (mac_valid && mac_last);

  rbe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  logic signed [7:0] hold_residual [8];
  logic [15:0]       hold_res_scale;
  logic [15:0]       hold_scale [8];
  logic [4:0]        hold_shift [8];
  logic              hold_relu;
  logic [7:0]        hold_tag;

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      hold_residual <= '{default: '0};
      hold_res_scale <= '0;
      hold_scale <= '{default: '0};
      hold_shift <= '{default: '0};
      hold_relu <= 1'b0;
      hold_tag <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        hold_residual[n] <= res_en ? residual[8*n +: 8] : '0;
        hold_scale[n] <= scales[16*n +: 16];
        hold_shift[n] <= shifts[5*n +: 5];
      end
      hold_res_scale <= res_scale;
      hold_relu <= relu;
      hold_tag <= mac_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Weight products
  // ------------------------------------------------------------------------------

  logic signed [15:0] weight_product [8];

  for (genvar n = 0; n < 8; n++) begin : g_product
    assign weight_product[n] = entry_weight[n] * entry_activation;
  end

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [15:0] product [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product <= '{default: '0};
    end else begin
      product_valid <= entry_valid;
      product_first <= entry_first;
      product_last <= entry_last;
      product <= weight_product;
    end
  end

  // ------------------------------------------------------------------------------
  // Output channel accumulators
  // ------------------------------------------------------------------------------

  logic accumulator_load;
  logic accumulator_clk;

  assign accumulator_load = reset || product_valid;

  rbe_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_load),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  logic signed [31:0] accumulator [8];
  logic signed [31:0] accumulator_base [8];

  for (genvar n = 0; n < 8; n++) begin : g_base
    assign accumulator_base[n] = product_first ? '0 : accumulator[n];
  end

  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      accumulator <= '{default: '0};
    end else begin
      for (int n = 0; n < 8; n++) begin
        accumulator[n] <= accumulator_base[n] + 32'(product[n]);
      end
    end
  end

  // The accumulators hold a finished group for exactly this cycle
  logic group_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_done <= 1'b0;
    end else begin
      group_done <= product_valid && product_last;
    end
  end

  // ------------------------------------------------------------------------------
  // Drain counter, one output channel a cycle
  // ------------------------------------------------------------------------------

  logic       drain_active;
  logic [2:0] drain_channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_channel <= '0;
    end else if (group_done) begin
      drain_active <= 1'b1;
      drain_channel <= '0;
    end else if (drain_active) begin
      drain_active <= (drain_channel != 3'd7);
      drain_channel <= drain_channel + 3'd1;
    end
  end

  // ------------------------------------------------------------------------------
  // Shadow registers
  // ------------------------------------------------------------------------------

  logic shadow_load;
  logic shadow_clk;

  assign shadow_load = reset || group_done;

  rbe_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  logic signed [31:0] shadow_sum [8];
  logic [15:0]        shadow_res_scale;
  logic [15:0]        shadow_scale [8];
  logic [4:0]         shadow_shift [8];
  logic               shadow_relu;
  logic [7:0]         shadow_tag;

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow_sum <= '{default: '0};
      shadow_res_scale <= '0;
      shadow_scale <= '{default: '0};
      shadow_shift <= '{default: '0};
      shadow_relu <= 1'b0;
      shadow_tag <= '0;
    end else begin
      shadow_sum <= accumulator;
      shadow_res_scale <= hold_res_scale;
      shadow_scale <= hold_scale;
      shadow_shift <= hold_shift;
      shadow_relu <= hold_relu;
      shadow_tag <= hold_tag;
    end
  end

  // Residuals shift down one channel a cycle during the drain, so the
  // residual multiplier reads a register instead of a multiplexer.
  logic residual_load;
  logic residual_clk;

  assign residual_load = reset || group_done || drain_active;

  rbe_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (residual_load),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  logic signed [7:0] shadow_residual [8];

  always_ff @(posedge residual_clk) begin
    if (reset) begin
      shadow_residual <= '{default: '0};
    end else if (group_done) begin
      shadow_residual <= hold_residual;
    end else begin
      for (int n = 0; n < 7; n++) begin
        shadow_residual[n] <= shadow_residual[n+1];
      end
      shadow_residual[7] <= '0;
    end
  end

  // ------------------------------------------------------------------------------
  // Channel pick and residual product
  // ------------------------------------------------------------------------------

  logic signed [16:0] residual_scale;
  logic signed [23:0] residual_product_next;

  assign residual_scale = {1'b0, shadow_res_scale};
  assign residual_product_next = shadow_residual[0] * residual_scale;

  logic               pick_valid;
  logic               pick_last;
  logic signed [31:0] pick_sum;
  logic signed [23:0] residual_product;
  logic [15:0]        pick_scale;
  logic [4:0]         pick_shift;
  logic               pick_relu;
  logic [7:0]         pick_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_last <= 1'b0;
      pick_sum <= '0;
      residual_product <= '0;
      pick_scale <= '0;
      pick_shift <= '0;
      pick_relu <= 1'b0;
      pick_tag <= '0;
    end else begin
      pick_valid <= drain_active;
      pick_last <= drain_active && (drain_channel == 3'd7);
      pick_sum <= shadow_sum[drain_channel];
      residual_product <= residual_product_next;
      pick_scale <= shadow_scale[drain_channel];
      pick_shift <= shadow_shift[drain_channel];
      pick_relu <= shadow_relu;
      pick_tag <= shadow_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Residual add
  // ------------------------------------------------------------------------------

  logic               total_valid;
  logic               total_last;
  logic signed [31:0] total;
  logic [15:0]        total_scale;
  logic [4:0]         total_shift;
  logic               total_relu;
  logic [7:0]         total_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
      total_last <= 1'b0;
      total <= '0;
      total_scale <= '0;
      total_shift <= '0;
      total_relu <= 1'b0;
      total_tag <= '0;
    end else begin
      total_valid <= pick_valid;
      total_last <= pick_last;
      total <= pick_sum + 32'(residual_product);
      total_scale <= pick_scale;
      total_shift <= pick_shift;
      total_relu <= pick_relu;
      total_tag <= pick_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Requantization
  // ------------------------------------------------------------------------------

  logic              requant_valid;
  logic signed [7:0] requant_value;
  logic [8:0]        requant_tag;

  rbe_requant #(
    .TAG_WIDTH (9)
  ) u_requant (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (total_valid),
    .in_value  (total),
    .in_scale  (total_scale),
    .in_shift  (total_shift),
    .in_relu   (total_relu),
    .in_tag    ({total_last, total_tag}),
    .out_valid (requant_valid),
    .out_value (requant_value),
    .out_tag   (requant_tag),
    .out_clip  (clip)
  );

  // Every channel output, for the saturation events
  assign clip_valid = requant_valid;

  // ------------------------------------------------------------------------------
  // Result word
  // ------------------------------------------------------------------------------

  // Channels leave the requantizer in eight consecutive cycles, so a plain
  // shift register holds channels 0 to 6 when channel 7 appears.
  logic [55:0] collected;

  always_ff @(posedge clk) begin
    if (reset) begin
      collected <= '0;
    end else begin
      collected <= {requant_value, collected[55:8]};
    end
  end

  assign result = {requant_value, collected};
  assign result_valid = requant_valid && requant_tag[8];
  assign result_tag = requant_tag[7:0];

endmodule
