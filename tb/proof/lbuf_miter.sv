// ------------------------------------------------------------------------------
// lbuf_miter.sv    Line buffer against its bank-hold mutant
// ------------------------------------------------------------------------------

module lbuf_miter (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  act_write,
  input  logic [2:0]            act_bank,
  input  logic [7:0]            act_address,
  input  logic [63:0]           act_data,
  input  logic                  job_valid,
  input  rbe_pkg::window_t      job,
  input  logic [2:0]            job_bank,
  input  logic                  job_row_valid,
  input  logic                  step_valid,
  input  logic                  step_start,
  input  logic [2:0]            step_channel,
  input  logic [7:0][63:0]      lb_read_data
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

  // Both copies power up alike. The capture registers, which no reset
  // reaches, and their enables are tied here, the rest is set by the first
  // reset.
  always_comb begin
    if (!started) begin
      assume (reset);
      assume (reference.captured_read == mutant.captured_read);
      assume (reference.capture == mutant.capture);
    end
  end

  // ------------------------------------------------------------------------------
  // Both copies, mode func
  // ------------------------------------------------------------------------------

  logic [1:0][7:0]               bank_busy;
  logic [1:0]                    job_ready;
  logic [1:0]                    window_ready;
  window_t [1:0]                 window;
  logic [1:0][(LANES+6)*8-1:0]   window_bytes;
  logic [1:0][7:0]               lb_enable;
  logic [1:0][7:0]               lb_write;
  logic [1:0][7:0][7:0]          lb_address;
  logic [1:0][63:0]              lb_write_data;

  rbe_lbuf #(
    .LANES (LANES)
  ) reference (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .act_write     (act_write),
    .act_bank      (act_bank),
    .act_address   (act_address),
    .act_data      (act_data),
    .bank_busy     (bank_busy[0]),
    .job_valid     (job_valid),
    .job_ready     (job_ready[0]),
    .job           (job),
    .job_bank      (job_bank),
    .job_row_valid (job_row_valid),
    .window_ready  (window_ready[0]),
    .window        (window[0]),
    .step_valid    (step_valid),
    .step_start    (step_start),
    .step_channel  (step_channel),
    .window_bytes  (window_bytes[0]),
    .lb_enable     (lb_enable[0]),
    .lb_write      (lb_write[0]),
    .lb_address    (lb_address[0]),
    .lb_write_data (lb_write_data[0]),
    .lb_read_data  (lb_read_data)
  );

  rbe_lbuf_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .act_write     (act_write),
    .act_bank      (act_bank),
    .act_address   (act_address),
    .act_data      (act_data),
    .bank_busy     (bank_busy[1]),
    .job_valid     (job_valid),
    .job_ready     (job_ready[1]),
    .job           (job),
    .job_bank      (job_bank),
    .job_row_valid (job_row_valid),
    .window_ready  (window_ready[1]),
    .window        (window[1]),
    .step_valid    (step_valid),
    .step_start    (step_start),
    .step_channel  (step_channel),
    .window_bytes  (window_bytes[1]),
    .lb_enable     (lb_enable[1]),
    .lb_write      (lb_write[1]),
    .lb_address    (lb_address[1]),
    .lb_write_data (lb_write_data[1]),
    .lb_read_data  (lb_read_data)
  );

  // ------------------------------------------------------------------------------
  // Outputs equal in every cycle
  // ------------------------------------------------------------------------------

  // Power-up values count from the first reset on
  always_comb begin
    if (started) begin
      assert (bank_busy[0] == bank_busy[1]);
      assert (job_ready[0] == job_ready[1]);
      assert (window_ready[0] == window_ready[1]);
      assert (window[0] == window[1]);
      assert (window_bytes[0] == window_bytes[1]);
      assert (lb_enable[0] == lb_enable[1]);
      assert (lb_write[0] == lb_write[1]);
      assert (lb_address[0] == lb_address[1]);
      assert (lb_write_data[0] == lb_write_data[1]);
    end
  end

  // ------------------------------------------------------------------------------
  // Induction strengthening
  // ------------------------------------------------------------------------------

  // Every register agrees, but the bank of a request and of its two pipeline
  // stages, which has to agree only while that stage is valid. These are
  // proved together with the outputs.
  always_comb begin
    if (started) begin
      assert (reference.filling == mutant.filling);
      assert (reference.full == mutant.full);
      assert (reference.tag == mutant.tag);
      assert (reference.engine_bank == mutant.engine_bank);
      assert (reference.engine_row_valid == mutant.engine_row_valid);
      assert (reference.engine_group == mutant.engine_group);
      assert (reference.engine_pixel == mutant.engine_pixel);
      assert (reference.engine_word == mutant.engine_word);
      assert (reference.request_valid == mutant.request_valid);
      assert (reference.request_zero == mutant.request_zero);
      assert (reference.request_address == mutant.request_address);
      assert (reference.request_word == mutant.request_word);
      assert (reference.first_valid == mutant.first_valid);
      assert (reference.first_zero == mutant.first_zero);
      assert (reference.first_word == mutant.first_word);
      assert (reference.second_valid == mutant.second_valid);
      assert (reference.second_zero == mutant.second_zero);
      assert (reference.second_word == mutant.second_word);
      assert (reference.accept_engine == mutant.accept_engine);
      assert (reference.captured_read == mutant.captured_read);
      assert (reference.capture == mutant.capture);
      assert (reference.fetch == mutant.fetch);
      assert (reference.use_engine == mutant.use_engine);
      assert (reference.active == mutant.active);
      assert (reference.stage1_valid == mutant.stage1_valid);
      assert (reference.stage1_start == mutant.stage1_start);
      assert (reference.stage1_channel == mutant.stage1_channel);
      assert (reference.stage2_channel == mutant.stage2_channel);
      for (int e = 0; e < 2; e++) begin
        if (reference.request_valid[e]) assert (reference.request_bank[e] == mutant.request_bank[e]);
        if (reference.first_valid[e]) assert (reference.first_bank[e] == mutant.first_bank[e]);
        if (reference.second_valid[e]) assert (reference.second_bank[e] == mutant.second_bank[e]);
      end
    end
  end

endmodule
