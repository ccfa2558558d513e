// ------------------------------------------------------------------------------
// rbe_pp.sv    Ping-pong buffer between the depthwise and pointwise lanes
// ------------------------------------------------------------------------------

module rbe_pp #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Depthwise results
  input  logic                 result_valid,
  input  logic [2:0]           result_channel,
  input  logic [LANES*8-1:0]   results,
  input  logic [7:0]           result_tag,
  output logic                 group_written,
  output logic                 group_written_bank,

  // Pointwise reads
  input  logic                 read,
  input  logic [5:0]           read_address,
  input  logic                 step_valid,
  input  logic                 step_odd,
  output logic [LANES*8-1:0]   activations,

  // Two-port macro
  output logic                 pp_write,
  output logic [5:0]           pp_write_address,
  output logic [63:0]          pp_write_data,
  output logic [63:0]          pp_write_mask,
  output logic                 pp_read,
  output logic [5:0]           pp_read_address,
  input  logic [63:0]          pp_read_data
);

  // ------------------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------------------

  // Result tag: [4] last channel group of the pixel group, [3] bank, [2:0] channel group
  logic [LANES*8-1:0] write_bytes;
  logic [7:0]         write_lanes;
  logic [7:0]         result_lanes;

  always_comb begin
    result_lanes = '0;
    for (int i = 0; i < LANES; i++) begin
      result_lanes[4*result_channel[0]+i] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pp_write <= 1'b0;
      pp_write_address <= '0;
      write_bytes <= '0;
      write_lanes <= '0;
      group_written <= 1'b0;
      group_written_bank <= 1'b0;
    end else begin
      pp_write <= result_valid;
      pp_write_address <= {result_tag[3], result_tag[2:0], result_channel[2:1]};
      write_bytes <= results;
      write_lanes <= result_lanes;
      group_written <= result_valid && result_tag[4] && result_channel == 3'd7;
      group_written_bank <= result_tag[3];
    end
  end

  // Byte lane (c mod 2) * 4 + lane: both halves carry the lane bytes and the
  // mask, one register per byte, picks one.
  always_comb begin
    pp_write_data = '0;
    for (int i = 0; i < LANES; i++) begin
      pp_write_data[8*i +: 8] = write_bytes[8*i +: 8];
      pp_write_data[8*(4+i) +: 8] = write_bytes[8*i +: 8];
    end
    for (int n = 0; n < 8; n++) begin
      pp_write_mask[8*n +: 8] = {8{write_lanes[n]}};
    end
  end

  // ------------------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------------------

  logic        first_read;
  logic        first_odd;
  logic        second_odd;
  logic [63:0] capture;
  logic        capture_clk;

  assign pp_read = read;
  assign pp_read_address = read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_read <= 1'b0;
      first_odd <= 1'b0;
      second_odd <= 1'b0;
    end else begin
      first_read <= read;
      first_odd <= step_valid && step_odd;
      second_odd <= first_odd;
    end
  end

  // Loaded straight from the macro pins, so no reset; an odd channel reuses
  // the word read for the even channel before it.
  rbe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (first_read),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= pp_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      activations <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        activations[8*i +: 8] <= second_odd ? capture[8*(4+i) +: 8] : capture[8*i +: 8];
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pp_write && pp_read && pp_write_address == pp_read_address))
        else $error("ping-pong read and write of one word on one edge");
    end
  end

endmodule
