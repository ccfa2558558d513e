// ------------------------------------------------------------------------------
// rbe_dw_lane.sv    Depthwise lane with seven MACs and requantizer
// ------------------------------------------------------------------------------

module rbe_dw_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic        mac_last,
  input  logic [2:0]  mac_channel,
  input  logic [55:0] kernel_row,
  input  logic [55:0] window,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  input  logic        relu,
  input  logic [7:0]  mac_tag,
  output logic        result_valid,
  output logic [2:0]  result_channel,
  output logic [7:0]  result,
  output logic [7:0]  result_tag,
  output logic        result_clip
);

  localparam int LATENCY = 7;

  // ------------------------------------------------------------------------------
  // Entry registers
  // ------------------------------------------------------------------------------

  logic              entry_valid;
  logic              entry_first;
  logic              entry_last;
  logic [2:0]        entry_channel;
  logic signed [7:0] entry_tap [7];
  logic signed [7:0] entry_pixel [7];
  logic [15:0]       entry_scale;
  logic [4:0]        entry_shift;
  logic              entry_relu;
  logic [7:0]        entry_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_channel <= '0;
      entry_tap <= '{default: '0};
      entry_pixel <= '{default: '0};
      entry_scale <= '0;
      entry_shift <= '0;
      entry_relu <= 1'b0;
      entry_tag <= '0;
    end else begin
      entry_valid <= mac_valid;
      entry_first <= mac_first;
      entry_last <= mac_last;
      entry_channel <= mac_channel;
      for (int j = 0; j < 7; j++) begin
        entry_tap[j] <= kernel_row[8*j +: 8];
        entry_pixel[j] <= window[8*j +: 8];
      end
      entry_scale <= scale;
      entry_shift <= shift;
      entry_relu <= relu;
      entry_tag <= mac_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Tap products
  // ------------------------------------------------------------------------------

  logic signed [15:0] tap_product [7];

  for (genvar j = 0; j < 7; j++) begin : g_tap
    assign tap_product[j] = entry_tap[j] * entry_pixel[j];
  end

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [2:0]         product_channel;
  logic signed [15:0] product [7];
  logic [15:0]        product_scale;
  logic [4:0]         product_shift;
  logic               product_relu;
  logic [7:0]         product_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_channel <= '0;
      product <= '{default: '0};
      product_scale <= '0;
      product_shift <= '0;
      product_relu <= 1'b0;
      product_tag <= '0;
    end else begin
      product_valid <= entry_valid;
      product_first <= entry_first;
      product_last <= entry_last;
      product_channel <= entry_channel;
      product <= tap_product;
      product_scale <= entry_scale;
      product_shift <= entry_shift;
      product_relu <= entry_relu;
      product_tag <= entry_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Kernel row sum
  // ------------------------------------------------------------------------------

  logic signed [17:0] row_sum_next;

  always_comb begin
    row_sum_next = '0;
    for (int j = 0; j < 7; j++) begin
      row_sum_next = row_sum_next + 18'(product[j]);
    end
  end

  logic               row_valid;
  logic               row_first;
  logic               row_last;
  logic [2:0]         row_channel;
  logic signed [17:0] row_sum;
  logic [15:0]        row_scale;
  logic [4:0]         row_shift;
  logic               row_relu;
  logic [7:0]         row_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_channel <= '0;
      row_sum <= '0;
      row_scale <= '0;
      row_shift <= '0;
      row_relu <= 1'b0;
      row_tag <= '0;
    end else begin
      row_valid <= product_valid;
      row_first <= product_first;
      row_last <= product_last;
      row_channel <= product_channel;
      row_sum <= row_sum_next;
      row_scale <= product_scale;
      row_shift <= product_shift;
      row_relu <= product_relu;
      row_tag <= product_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Channel accumulators
  // ------------------------------------------------------------------------------

  // Read, add and write back in the same cycle, so a channel that returns
  // after eight cycles always finds its own sum in place.
  logic signed [31:0] accumulator [8];
  logic signed [31:0] accumulator_read;
  logic signed [31:0] accumulator_base;
  logic signed [31:0] accumulator_sum;
  logic signed [31:0] accumulator_next;

  // Reset clears the shared write data while every gate is open
  assign accumulator_read = accumulator[row_channel];
  assign accumulator_base = row_first ? '0 : accumulator_read;
  assign accumulator_sum = accumulator_base + 32'(row_sum);
  assign accumulator_next = reset ? '0 : accumulator_sum;

  logic [7:0] accumulator_load;
  logic [7:0] accumulator_clk;

  for (genvar c = 0; c < 8; c++) begin : g_accumulator
    assign accumulator_load[c] = reset || (row_valid && (row_channel == 3'(c)));

    rbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulator_load[c]),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk[c])
    );

    logic signed [31:0] held_sum;

    always_ff @(posedge accumulator_clk[c]) begin
      held_sum <= accumulator_next;
    end

    assign accumulator[c] = held_sum;
  end

  // ------------------------------------------------------------------------------
  // Finished channel sum
  // ------------------------------------------------------------------------------

  // Held between results, so the requantizer input only moves once per channel
  logic sum_load;
  logic sum_clk;

  assign sum_load = reset || (row_valid && row_last);

  rbe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  logic               sum_valid;
  logic signed [31:0] channel_sum;
  logic [2:0]         sum_channel;
  logic [15:0]        sum_scale;
  logic [4:0]         sum_shift;
  logic               sum_relu;
  logic [7:0]         sum_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= row_valid && row_last;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum_channel <= '0;
      sum_scale <= '0;
      sum_shift <= '0;
      sum_relu <= 1'b0;
      sum_tag <= '0;
    end else begin
      sum_channel <= row_channel;
      sum_scale <= row_scale;
      sum_shift <= row_shift;
      sum_relu <= row_relu;
      sum_tag <= row_tag;
    end
  end

  always_ff @(posedge sum_clk) begin
    channel_sum <= accumulator_next;
  end

  // ------------------------------------------------------------------------------
  // Requantization
  // ------------------------------------------------------------------------------

  logic              requant_valid;
  logic signed [7:0] requant_value;
  logic [10:0]       requant_tag;

  rbe_requant #(
    .TAG_WIDTH (11)
  ) u_requant (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (sum_valid),
    .in_value  (channel_sum),
    .in_scale  (sum_scale),
    .in_shift  (sum_shift),
    .in_relu   (sum_relu),
    .in_tag    ({sum_channel, sum_tag}),
    .out_valid (requant_valid),
    .out_value (requant_value),
    .out_tag   (requant_tag),
    .out_clip  (result_clip)
  );

  assign result_valid = requant_valid;
  assign result = requant_value;
  assign result_channel = requant_tag[10:8];
  assign result_tag = requant_tag[7:0];

endmodule
