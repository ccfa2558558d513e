// ------------------------------------------------------------------------------
// rbe_res.sv    Residual store: four row banks and lane registers
// ------------------------------------------------------------------------------

module rbe_res #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Ingress writes
  input  logic                  act_write,
  input  logic [1:0]            act_bank,
  input  logic [7:0]            act_address,
  input  logic [63:0]           act_data,
  output logic [3:0]            bank_busy,

  // Residual reads
  input  logic                  read,
  input  logic [1:0]            read_bank,
  input  logic [7:0]            read_address,
  input  logic [1:0]            read_lane,
  output logic [LANES-1:0][63:0] residuals,

  // Residual banks
  output logic [3:0]            res_enable,
  output logic [3:0]            res_write,
  output logic [3:0][7:0]       res_address,
  output logic [63:0]           res_write_data,
  input  logic [3:0][63:0]      res_read_data
);

  // ------------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------------

  logic [3:0] read_hit;
  logic [3:0] write_hit;

  // The reader has priority, and ingress holds its beat while a bank is busy
  for (genvar b = 0; b < 4; b++) begin : g_port
    assign read_hit[b] = read && read_bank == 2'(b);
    assign write_hit[b] = act_write && act_bank == 2'(b);
    assign res_address[b] = read_hit[b] ? read_address : act_address;
  end

  assign bank_busy = read_hit;
  assign res_enable = read_hit | write_hit;
  assign res_write = write_hit & ~read_hit;
  assign res_write_data = act_data;

  // ------------------------------------------------------------------------------
  // Capture registers
  // ------------------------------------------------------------------------------

  logic [3:0]       captured_read;
  logic [1:0]       first_bank;
  logic [1:0]       first_lane;
  logic             first_valid;
  logic [1:0]       second_bank;
  logic [1:0]       second_lane;
  logic             second_valid;
  logic [3:0][63:0] capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_read <= '0;
      first_valid <= 1'b0;
      first_bank <= '0;
      first_lane <= '0;
      second_valid <= 1'b0;
      second_bank <= '0;
      second_lane <= '0;
    end else begin
      captured_read <= read_hit;
      first_valid <= read;
      first_bank <= read_bank;
      first_lane <= read_lane;
      second_valid <= first_valid;
      second_bank <= first_bank;
      second_lane <= first_lane;
    end
  end

  // Loaded straight from the macro pins, so no reset
  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic capture_clk;

    rbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (captured_read[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [63:0] held;

    always_ff @(posedge capture_clk) begin
      held <= res_read_data[b];
    end

    assign capture[b] = held;
  end

  // ------------------------------------------------------------------------------
  // Lane registers
  // ------------------------------------------------------------------------------

  logic [63:0] lane_data;

  assign lane_data = reset ? '0 : capture[second_bank];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic load;
    logic lane_clk;

    assign load = reset || (second_valid && second_lane == 2'(i));

    rbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] held;

    always_ff @(posedge lane_clk) begin
      held <= lane_data;
    end

    assign residuals[i] = held;
  end

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((read_hit & write_hit) == '0)
        else $error("ingress write met a residual read");
    end
  end

endmodule
