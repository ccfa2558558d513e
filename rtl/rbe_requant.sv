// ------------------------------------------------------------------------------
// rbe_requant.sv    Pipelined scale, round, shift and saturate
// ------------------------------------------------------------------------------

module rbe_requant #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic signed [31:0]   in_value,
  input  logic [15:0]          in_scale,
  input  logic [4:0]           in_shift,
  input  logic                 in_relu,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [7:0]    out_value,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_clip
);

  localparam int LATENCY = 3;

  // ------------------------------------------------------------------------------
  // Stage 1: partial products of the four scale nibbles
  // ------------------------------------------------------------------------------

  // Nibble products keep the carry chain at 36 bits, so each fits one stage
  logic signed [4:0]    scale_nibble [4];
  logic signed [35:0]   product_next [4];

  for (genvar i = 0; i < 4; i++) begin : g_nibble
    assign scale_nibble[i] = {1'b0, in_scale[4*i +: 4]};
    assign product_next[i] = in_value * scale_nibble[i];
  end

  logic                 product_valid;
  logic signed [35:0]   product [4];
  logic [4:0]           product_shift;
  logic                 product_relu;
  logic [TAG_WIDTH-1:0] product_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product <= '{default: '0};
      product_shift <= '0;
      product_relu <= 1'b0;
      product_tag <= '0;
    end else begin
      product_valid <= in_valid;
      product <= product_next;
      product_shift <= in_shift;
      product_relu <= in_relu;
      product_tag <= in_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Stage 2: full product plus the rounding constant
  // ------------------------------------------------------------------------------

  // Half of the last kept bit, none for a shift of 0
  logic [30:0]          round_bit;

  always_comb begin
    round_bit = '0;
    if (product_shift != 5'd0) begin
      round_bit[product_shift - 5'd1] = 1'b1;
    end
  end

  logic signed [47:0]   product_wide [4];
  logic signed [47:0]   round_constant;
  logic signed [47:0]   rounded_next;

  assign product_wide[0] = {{12{product[0][35]}}, product[0]};
  assign product_wide[1] = {{8{product[1][35]}}, product[1], 4'd0};
  assign product_wide[2] = {{4{product[2][35]}}, product[2], 8'd0};
  assign product_wide[3] = {product[3], 12'd0};
  assign round_constant = {17'd0, round_bit};
  assign rounded_next = product_wide[0] + product_wide[1] + product_wide[2] + product_wide[3] + round_constant;

  logic                 rounded_valid;
  logic signed [47:0]   rounded;
  logic [4:0]           rounded_shift;
  logic                 rounded_relu;
  logic [TAG_WIDTH-1:0] rounded_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
      rounded <= '0;
      rounded_shift <= '0;
      rounded_relu <= 1'b0;
      rounded_tag <= '0;
    end else begin
      rounded_valid <= product_valid;
      rounded <= rounded_next;
      rounded_shift <= product_shift;
      rounded_relu <= product_relu;
      rounded_tag <= product_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Stage 3: arithmetic shift, saturation and ReLU
  // ------------------------------------------------------------------------------

  logic signed [47:0]   shifted;
  logic                 above_range;
  logic                 below_range;
  logic signed [7:0]    clipped;

  assign shifted = rounded >>> rounded_shift;
  assign above_range = !shifted[47] && (shifted[46:7] != '0);
  assign below_range = shifted[47] && (shifted[46:7] != '1);

  always_comb begin
    if (rounded_relu && shifted[47]) begin
      clipped = 8'sd0;
    end else if (above_range) begin
      clipped = 8'sd127;
    end else if (below_range) begin
      clipped = -8'sd128;
    end else begin
      clipped = shifted[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_value <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= rounded_valid;
      out_value <= clipped;
      out_tag <= rounded_tag;
    end
  end

  // ------------------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------------------

  // The two constant selects of the output mux are registered beside
  // out_value with no logic in front, so the stage-3 paths keep their depth.
  // The -128 select is held low-active, as the range check gives it.
  logic sat_high;
  logic sat_low_n;

  always_ff @(posedge clk) begin
    sat_high <= above_range;
    sat_low_n <= !below_range;
  end

  // The output is a constant: 127, or -128 where ReLU kept the negative
  // value, which out_value[7] shows. A negative value that ReLU set to 0 is
  // no saturation. Valid qualifies it outside.
  assign out_clip = sat_high || (!sat_low_n && out_value[7]);

endmodule
