// ------------------------------------------------------------------------------
// rbe_lbuf.sv    Line buffer, window fetch engines and window registers
// ------------------------------------------------------------------------------

module rbe_lbuf #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Ingress writes
  input  logic                      act_write,
  input  logic [2:0]                act_bank,
  input  logic [7:0]                act_address,
  input  logic [63:0]               act_data,
  output logic [7:0]                bank_busy,

  // Window jobs
  input  logic                      job_valid,
  output logic                      job_ready,
  input  rbe_pkg::window_t          job,
  input  logic [2:0]                job_bank,
  input  logic                      job_row_valid,

  // Depthwise steps
  output logic                      window_ready,
  output rbe_pkg::window_t          window,
  input  logic                      step_valid,
  input  logic                      step_start,
  input  logic [2:0]                step_channel,
  output logic [(LANES+6)*8-1:0]    window_bytes,

  // Line-buffer banks
  output logic [7:0]                lb_enable,
  output logic [7:0]                lb_write,
  output logic [7:0][7:0]           lb_address,
  output logic [63:0]               lb_write_data,
  input  logic [7:0][63:0]          lb_read_data
);

  import rbe_pkg::*;

  localparam int WORDS = LANES + 6;

  // ------------------------------------------------------------------------------
  // Fetch engines
  // ------------------------------------------------------------------------------

  logic [1:0]             filling;
  logic [1:0]             full;
  window_t [1:0]          tag;
  logic [1:0][2:0]        engine_bank;
  logic [1:0]             engine_row_valid;
  logic [1:0][2:0]        engine_group;
  logic [1:0][6:0]        engine_pixel;
  logic [1:0][3:0]        engine_word;
  logic                   accept_engine;
  logic                   use_engine;
  logic                   copy_now;
  logic                   job_take;

  logic [1:0]             request_valid;
  logic [1:0]             request_zero;
  logic [1:0][2:0]        request_bank;
  logic [1:0][7:0]        request_address;
  logic [1:0][3:0]        request_word;

  logic [1:0]             first_valid;
  logic [1:0]             first_zero;
  logic [1:0][2:0]        first_bank;
  logic [1:0][3:0]        first_word;

  logic [1:0]             second_valid;
  logic [1:0]             second_zero;
  logic [1:0][2:0]        second_bank;
  logic [1:0][3:0]        second_word;

  logic [1:0]             fill_done;

  // An engine takes a job as soon as its window register is copied out
  assign job_ready = !filling[accept_engine] && (!full[accept_engine] || (copy_now && use_engine == accept_engine));
  assign job_take = job_valid && job_ready;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic       take_here;
    logic       pixel_inside;
    logic [6:0] start_pixel;

    assign take_here = job_take && accept_engine == 1'(e);
    assign start_pixel = {2'b00, job.group.x0} - 7'd3;
    assign pixel_inside = !engine_pixel[e][6] && !engine_pixel[e][5];
    assign fill_done[e] = second_valid[e] && second_word[e] == 4'(WORDS - 1);

    always_ff @(posedge clk) begin
      if (reset) begin
        filling[e] <= 1'b0;
        full[e] <= 1'b0;
        tag[e] <= '0;
        engine_bank[e] <= '0;
        engine_row_valid[e] <= 1'b0;
        engine_group[e] <= '0;
        engine_pixel[e] <= '0;
        engine_word[e] <= '0;
        request_valid[e] <= 1'b0;
        request_zero[e] <= 1'b0;
        request_bank[e] <= '0;
        request_address[e] <= '0;
        request_word[e] <= '0;
      end else begin
        // Window register state
        if (take_here) begin
          filling[e] <= 1'b1;
        end else if (fill_done[e]) begin
          filling[e] <= 1'b0;
        end
        if (fill_done[e]) begin
          full[e] <= 1'b1;
        end else if (copy_now && use_engine == 1'(e)) begin
          full[e] <= 1'b0;
        end

        // Word requests, one a cycle
        if (take_here) begin
          tag[e] <= job;
          engine_bank[e] <= job_bank;
          engine_row_valid[e] <= job_row_valid;
          engine_group[e] <= job.channel_group;
          engine_pixel[e] <= start_pixel + 7'd1;
          engine_word[e] <= 4'd1;
          request_valid[e] <= 1'b1;
          request_zero[e] <= !job_row_valid || start_pixel[6] || start_pixel[5];
          request_bank[e] <= job_bank;
          request_address[e] <= {start_pixel[4:0], job.channel_group};
          request_word[e] <= '0;
        end else if (filling[e] && engine_word[e] != 4'(WORDS)) begin
          engine_pixel[e] <= engine_pixel[e] + 7'd1;
          engine_word[e] <= engine_word[e] + 4'd1;
          request_valid[e] <= 1'b1;
          request_zero[e] <= !engine_row_valid[e] || !pixel_inside;
          request_bank[e] <= engine_bank[e];
          request_address[e] <= {engine_pixel[e][4:0], engine_group[e]};
          request_word[e] <= engine_word[e];
        end else begin
          request_valid[e] <= 1'b0;
        end
      end
    end

    // Read pipeline: macro output, then capture
    always_ff @(posedge clk) begin
      if (reset) begin
        first_valid[e] <= 1'b0;
        first_zero[e] <= 1'b0;
        first_bank[e] <= '0;
        first_word[e] <= '0;
        second_valid[e] <= 1'b0;
        second_zero[e] <= 1'b0;
        second_bank[e] <= '0;
        second_word[e] <= '0;
      end else begin
        first_valid[e] <= request_valid[e];
        first_zero[e] <= request_zero[e];
        first_bank[e] <= request_bank[e];
        first_word[e] <= request_word[e];
        second_valid[e] <= first_valid[e];
        second_zero[e] <= first_zero[e];
        second_bank[e] <= first_bank[e];
        second_word[e] <= first_word[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_engine <= 1'b0;
    end else if (job_take) begin
      accept_engine <= !accept_engine;
    end
  end

  // ------------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------------

  logic [7:0] read_hit;
  logic [7:0] write_hit;

  // The fetch engines have priority, and ingress holds its beat while a bank is busy
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_hit[b] = 1'b0;
      lb_address[b] = act_address;
      for (int e = 0; e < 2; e++) begin
        if (request_valid[e] && !request_zero[e] && request_bank[e] == 3'(b)) begin
          read_hit[b] = 1'b1;
          lb_address[b] = request_address[e];
        end
      end
      write_hit[b] = act_write && act_bank == 3'(b);
    end
  end

  assign bank_busy = read_hit;
  assign lb_enable = read_hit | write_hit;
  assign lb_write = write_hit & ~read_hit;
  assign lb_write_data = act_data;

  // ------------------------------------------------------------------------------
  // Capture registers
  // ------------------------------------------------------------------------------

  logic [7:0]       captured_read;
  logic [7:0][63:0] capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_read <= '0;
    end else begin
      captured_read <= read_hit;
    end
  end

  // Loaded straight from the macro pins; every consumer waits for a read, so
  // these registers need no reset.
  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic capture_clk;

    rbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (captured_read[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [63:0] held;

    always_ff @(posedge capture_clk) begin
      held <= lb_read_data[b];
    end

    assign capture[b] = held;
  end

  // ------------------------------------------------------------------------------
  // Window fetch registers
  // ------------------------------------------------------------------------------

  logic [1:0][WORDS-1:0][63:0] fetch;
  logic [1:0][63:0]            fetch_data;

  for (genvar e = 0; e < 2; e++) begin : g_fetch
    assign fetch_data[e] = (reset || second_zero[e]) ? '0 : capture[second_bank[e]];

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic load;
      logic word_clk;

      assign load = reset || (second_valid[e] && second_word[e] == 4'(w));

      rbe_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [63:0] held;

      always_ff @(posedge word_clk) begin
        held <= fetch_data[e];
      end

      assign fetch[e][w] = held;
    end
  end

  // ------------------------------------------------------------------------------
  // Window in use
  // ------------------------------------------------------------------------------

  logic                   stage1_valid;
  logic                   stage1_start;
  logic [2:0]             stage1_channel;
  logic [2:0]             stage2_channel;
  logic [WORDS-1:0][63:0] active;
  logic [WORDS-1:0][63:0] active_data;
  logic                   active_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_start <= 1'b0;
      stage1_channel <= '0;
      stage2_channel <= '0;
    end else begin
      stage1_valid <= step_valid;
      stage1_start <= step_valid && step_start;
      stage1_channel <= step_channel;
      stage2_channel <= stage1_channel;
    end
  end

  // The window moves in two cycles after its first step, when the last step of
  // the previous window has made its selection.
  assign copy_now = stage1_valid && stage1_start;
  assign window_ready = full[use_engine];
  assign window = tag[use_engine];
  assign active_data = reset ? '0 : fetch[use_engine];

  always_ff @(posedge clk) begin
    if (reset) begin
      use_engine <= 1'b0;
    end else if (copy_now) begin
      use_engine <= !use_engine;
    end
  end

  rbe_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (reset || copy_now),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= active_data;
  end

  // Channel byte of every window word
  always_ff @(posedge clk) begin
    if (reset) begin
      window_bytes <= '0;
    end else begin
      for (int w = 0; w < WORDS; w++) begin
        window_bytes[8*w +: 8] <= active[w][8*stage2_channel +: 8];
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(copy_now && !full[use_engine]))
        else $error("window copied before its fetch completed");
      assert (!(request_valid[0] && request_valid[1] && !request_zero[0] && !request_zero[1] && request_bank[0] == request_bank[1]))
        else $error("both fetch engines read one bank");
    end
  end

endmodule
