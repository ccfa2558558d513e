// ------------------------------------------------------------------------------
// rbe_wts.sv    Kernel, scale and pointwise weight store
// ------------------------------------------------------------------------------

module rbe_wts (
  input  logic              clk,
  input  logic              strip_clk,
  input  logic              reset,
  input  logic              scan_en,
  output logic              quiet,

  // Weight-load packets
  input  logic              in_valid,
  input  logic [1:0]        in_kind,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [63:0]       in_data,
  output logic              load_ready,
  output logic              load_start,
  output logic              load_overflow,

  // Depthwise reads
  input  logic              kernel_read,
  input  logic              kernel_bank,
  input  logic [7:0]        kernel_address,
  input  logic              scale_read,
  input  logic              scale_bank,
  input  logic [7:0]        scale_address,
  input  logic [2:0]        scale_entry,
  input  logic [2:0]        scale_group,
  output logic              scale_held,
  output logic [2:0]        scale_held_group,
  output logic [55:0]       kernel_row,
  input  logic [2:0]        dw_scale_channel,
  output logic [15:0]       dw_scale,
  output logic [4:0]        dw_shift,

  // Pointwise reads
  input  logic              pw_read,
  input  logic              pw_bank,
  input  logic [7:0]        pw_address,
  output logic [63:0]       pw_weights,
  input  logic              s2_advance,
  input  logic              s2_running,
  input  logic [2:0]        s2_group,
  input  logic [2:0]        s2_next,
  output logic              s2_ready,
  output logic [127:0]      pw_scales,
  output logic [39:0]       pw_shifts,

  // Kernel and scale banks
  output logic [1:0]        dwk_enable,
  output logic [1:0]        dwk_write,
  output logic [1:0][7:0]   dwk_address,
  output logic [63:0]       dwk_write_data,
  input  logic [1:0][63:0]  dwk_read_data,

  // Pointwise banks
  output logic [1:0]        pww_enable,
  output logic [1:0]        pww_write,
  output logic [1:0][7:0]   pww_address,
  output logic [63:0]       pww_write_data,
  input  logic [1:0][63:0]  pww_read_data
);

  import rbe_pkg::*;

  // ------------------------------------------------------------------------------
  // Weight loads
  // ------------------------------------------------------------------------------

  logic       load_beat;
  logic       load_data;
  logic       load_kernel;
  logic [9:0] load_address;
  logic       load_over;
  logic [2:0] load_wait;
  logic       load_force;
  logic       load_free;
  logic       load_grant;
  logic [1:0] kernel_busy;
  logic [1:0] point_busy;

  assign load_beat = in_valid && (in_kind == KIND_KERNEL || in_kind == KIND_POINT);
  assign load_data = load_beat && !in_first;
  assign load_kernel = in_kind == KIND_KERNEL;
  assign load_over = load_address[9];

  for (genvar b = 0; b < 2; b++) begin : g_busy
    assign kernel_busy[b] = (kernel_read && kernel_bank == 1'(b)) || (scale_read && scale_bank == 1'(b));
    assign point_busy[b] = pw_read && pw_bank == 1'(b);
  end

  // A word that found no free cycle for seven cycles takes the next one, so a
  // load inside a strip waits at most eight cycles.
  assign load_force = load_wait == 3'd7;
  assign load_free = load_kernel ? !kernel_busy[load_address[8]] : !point_busy[load_address[8]];
  assign load_grant = load_data && !load_over && (load_free || load_force);
  assign load_ready = in_first || load_over || load_free || load_force;
  assign load_start = load_beat && in_first;
  assign load_overflow = load_data && load_over;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_address <= '0;
      load_wait <= '0;
    end else begin
      if (load_start) begin
        load_address <= {1'b0, in_data[8:0]};
      end else if (load_grant) begin
        load_address <= load_address + 10'd1;
      end
      if (load_grant) begin
        load_wait <= '0;
      end else if (load_data && !load_over) begin
        load_wait <= load_wait + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Scale prefetch state
  // ------------------------------------------------------------------------------

  logic            current;
  logic            fill_buffer;
  logic [2:0]      fill_group;
  logic [1:0]      held_issued;
  logic [1:0]      held_done;
  logic [1:0][2:0] held_group;
  logic            target_buffer;
  logic [2:0]      target_group;
  logic [1:0][2:0] issued;
  logic            switch;
  logic            keep;
  logic            fill_now;
  logic [2:0]      fill_group_now;
  logic [1:0][2:0] issued_now;
  logic [1:0]      prefetch_want;
  logic [1:0]      prefetch_hit;
  logic [1:0]      kernel_write_hit;

  // ------------------------------------------------------------------------------
  // Kernel and scale bank ports
  // ------------------------------------------------------------------------------

  logic [1:0] kernel_hit;
  logic [1:0] scale_hit;

  // Priority: a forced load, kernel rows, scale reads, a load in a free cycle,
  // then the pointwise scale prefetch.
  for (genvar b = 0; b < 2; b++) begin : g_kernel_port
    assign kernel_hit[b] = kernel_read && kernel_bank == 1'(b);
    assign scale_hit[b] = scale_read && scale_bank == 1'(b);
    assign kernel_write_hit[b] = load_grant && load_kernel && load_address[8] == 1'(b);
    assign prefetch_want[b] = !issued_now[b][2];
    assign prefetch_hit[b] = prefetch_want[b] && !kernel_hit[b] && !scale_hit[b] && !kernel_write_hit[b];
    assign dwk_enable[b] = kernel_hit[b] || scale_hit[b] || kernel_write_hit[b] || prefetch_hit[b];
    assign dwk_write[b] = kernel_write_hit[b];

    always_comb begin
      if (kernel_write_hit[b]) begin
        dwk_address[b] = load_address[7:0];
      end else if (kernel_hit[b]) begin
        dwk_address[b] = kernel_address;
      end else if (scale_hit[b]) begin
        dwk_address[b] = scale_address;
      end else begin
        dwk_address[b] = {3'b111, fill_group_now, issued_now[b][1:0]};
      end
    end
  end

  assign dwk_write_data = in_data;

  // ------------------------------------------------------------------------------
  // Kernel and scale read pipeline
  // ------------------------------------------------------------------------------

  logic [1:0]       kernel_capture_load;
  logic [1:0][55:0] kernel_capture;
  logic             kernel_first;
  logic             kernel_first_bank;
  logic             kernel_second;
  logic             kernel_second_bank;
  logic             scale_first;
  logic             scale_first_bank;
  logic [2:0]       scale_first_entry;
  logic [2:0]       scale_first_group;
  logic             scale_second;
  logic             scale_second_bank;
  logic [2:0]       scale_second_entry;
  logic [2:0]       scale_second_group;
  logic [1:0]       prefetch_first;
  logic [1:0][1:0]  prefetch_first_word;
  logic [1:0]       prefetch_first_buffer;
  logic [1:0]       prefetch_second;
  logic [1:0][1:0]  prefetch_second_word;
  logic [1:0]       prefetch_second_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      kernel_capture_load <= '0;
      scale_first <= 1'b0;
      scale_first_bank <= 1'b0;
      scale_first_entry <= '0;
      scale_first_group <= '0;
      scale_second <= 1'b0;
      scale_second_bank <= 1'b0;
      scale_second_entry <= '0;
      scale_second_group <= '0;
      prefetch_first <= '0;
      prefetch_first_word <= '0;
      prefetch_first_buffer <= '0;
      prefetch_second <= '0;
      prefetch_second_word <= '0;
      prefetch_second_buffer <= '0;
    end else begin
      kernel_capture_load <= dwk_enable & ~dwk_write;
      scale_first <= scale_read && !kernel_write_hit[scale_bank];
      scale_first_bank <= scale_bank;
      scale_first_entry <= scale_entry;
      scale_first_group <= scale_group;
      scale_second <= scale_first;
      scale_second_bank <= scale_first_bank;
      scale_second_entry <= scale_first_entry;
      scale_second_group <= scale_first_group;
      for (int b = 0; b < 2; b++) begin
        prefetch_first[b] <= prefetch_hit[b];
        prefetch_first_word[b] <= issued_now[b][1:0];
        prefetch_first_buffer[b] <= fill_now;
        prefetch_second[b] <= prefetch_first[b];
        prefetch_second_word[b] <= prefetch_first_word[b];
        prefetch_second_buffer[b] <= prefetch_first_buffer[b];
      end
    end
  end

  // Kernel rows
  always_ff @(posedge strip_clk) begin
    if (reset) begin
      kernel_first <= 1'b0;
      kernel_first_bank <= 1'b0;
      kernel_second <= 1'b0;
      kernel_second_bank <= 1'b0;
    end else begin
      kernel_first <= kernel_read && !kernel_write_hit[kernel_bank];
      kernel_first_bank <= kernel_bank;
      kernel_second <= kernel_first;
      kernel_second_bank <= kernel_first_bank;
    end
  end

  // Loaded straight from the macro pins, so no reset
  for (genvar b = 0; b < 2; b++) begin : g_kernel_capture
    logic capture_clk;

    rbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (kernel_capture_load[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [55:0] held;

    always_ff @(posedge capture_clk) begin
      held <= dwk_read_data[b][55:0];
    end

    assign kernel_capture[b] = held;
  end

  // Central kernel row register, copied again inside every lane
  always_ff @(posedge strip_clk) begin
    if (reset) begin
      kernel_row <= '0;
    end else if (kernel_second) begin
      kernel_row <= kernel_capture[kernel_second_bank];
    end
  end

  // ------------------------------------------------------------------------------
  // Depthwise scales of the channel group in use
  // ------------------------------------------------------------------------------

  logic [7:0][20:0] dw_scales;
  logic [7:0]       scale_loaded;

  // The buffer remembers which channel group it holds, so a strip of one
  // channel group reads its depthwise scales once, not once per pixel group.
  // A kernel-store write forgets them.
  assign scale_held = scale_loaded == 8'hff;

  always_ff @(posedge clk) begin
    if (reset) begin
      dw_scales <= '0;
      scale_loaded <= '0;
      scale_held_group <= '0;
    end else begin
      if (scale_second) begin
        dw_scales[scale_second_entry] <= kernel_capture[scale_second_bank][20:0];
      end
      if (kernel_write_hit != '0) begin
        scale_loaded <= '0;
      end else if (scale_second && scale_second_group != scale_held_group) begin
        scale_loaded <= 8'(1) << scale_second_entry;
        scale_held_group <= scale_second_group;
      end else if (scale_second) begin
        scale_loaded[scale_second_entry] <= 1'b1;
      end
    end
  end

  assign dw_scale = dw_scales[dw_scale_channel][15:0];
  assign dw_shift = dw_scales[dw_scale_channel][20:16];

  // ------------------------------------------------------------------------------
  // Pointwise scale prefetch
  // ------------------------------------------------------------------------------

  logic [2:0]      lane_select;
  logic            current_now;
  logic            current_issued;
  logic            refetch;
  logic [1:0]      in_flight;
  logic [1:0][2:0] issued_next;

  // Two staging buffers, one per output group: the running group's scales,
  // then the following group's, each fetched in free cycles. A fetch moves to
  // its next target in the cycle after its last read, and reads in that same
  // cycle, because at Cin = 8 the kernel memories have no spare cycles. The
  // pointwise stage waits for the scales only before its last input channel.
  // A buffer that already holds the group is kept, so up to two output groups
  // need no fetch at all. A kernel-store write empties both buffers and makes
  // the next cycle start the fetch again, so the staged scales always match
  // the memory; a read beside the write is fetched again.
  assign current_now = current ^ s2_advance;
  assign current_issued = held_issued[current_now] && held_group[current_now] == s2_group;
  assign target_buffer = (s2_running && !current_issued) ? current_now : !current_now;
  assign target_group = (s2_running && !current_issued) ? s2_group : s2_next;
  assign switch = refetch || target_buffer != fill_buffer || target_group != fill_group;
  assign keep = held_issued[target_buffer] && held_group[target_buffer] == target_group;
  assign s2_ready = held_done[current_now] && held_group[current_now] == s2_group;

  assign fill_now = switch ? target_buffer : fill_buffer;
  assign fill_group_now = switch ? target_group : fill_group;

  for (genvar b = 0; b < 2; b++) begin : g_issued
    assign issued_now[b] = !switch ? issued[b] : (keep ? 3'd4 : 3'd0);
    assign issued_next[b] = issued_now[b] + 3'(prefetch_hit[b]);
  end

  for (genvar x = 0; x < 2; x++) begin : g_in_flight
    assign in_flight[x] = (prefetch_first[0] && prefetch_first_buffer[0] == 1'(x))
                       || (prefetch_first[1] && prefetch_first_buffer[1] == 1'(x))
                       || (prefetch_second[0] && prefetch_second_buffer[0] == 1'(x))
                       || (prefetch_second[1] && prefetch_second_buffer[1] == 1'(x));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 1'b0;
      fill_buffer <= 1'b1;
      fill_group <= '0;
      held_issued <= '0;
      held_done <= '0;
      held_group <= '0;
      issued <= '0;
      refetch <= 1'b0;
    end else begin
      if (s2_advance) begin
        current <= !current;
      end
      fill_buffer <= fill_now;
      fill_group <= fill_group_now;
      issued <= issued_next;
      for (int x = 0; x < 2; x++) begin
        if (held_issued[x] && !in_flight[x]) begin
          held_done[x] <= 1'b1;
        end
      end
      if (switch && !keep) begin
        held_issued[target_buffer] <= 1'b0;
        held_done[target_buffer] <= 1'b0;
        held_group[target_buffer] <= target_group;
      end
      if (issued_next[0][2] && issued_next[1][2]) begin
        held_issued[fill_now] <= 1'b1;
      end
      refetch <= kernel_write_hit != '0;
      if (kernel_write_hit != '0) begin
        held_issued <= '0;
        held_done <= '0;
      end
    end
  end

  logic [1:0][7:0][20:0] staged;
  logic [1:0][20:0]      staged_data;

  for (genvar b = 0; b < 2; b++) begin : g_staged_data
    assign staged_data[b] = reset ? '0 : kernel_capture[b][52:32];
  end

  for (genvar s = 0; s < 2; s++) begin : g_staged
    for (genvar n = 0; n < 8; n++) begin : g_channel
      logic load;
      logic staged_clk;

      assign load = reset || (prefetch_second[n%2] && prefetch_second_buffer[n%2] == 1'(s) && prefetch_second_word[n%2] == 2'(n/2));

      rbe_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
      );

      logic [20:0] held;

      always_ff @(posedge staged_clk) begin
        held <= staged_data[n%2];
      end

      assign staged[s][n] = held;
    end
  end

  // The lanes switch buffers three cycles after the advance, when the first
  // step of the new output group reaches them.
  always_ff @(posedge strip_clk) begin
    if (reset) begin
      lane_select <= '0;
    end else begin
      lane_select[0] <= s2_advance;
      lane_select[1] <= lane_select[0];
      if (lane_select[1]) begin
        lane_select[2] <= !lane_select[2];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      pw_scales[16*n +: 16] = staged[lane_select[2]][n][15:0];
      pw_shifts[5*n +: 5] = staged[lane_select[2]][n][20:16];
    end
  end

  // ------------------------------------------------------------------------------
  // Pointwise weight banks
  // ------------------------------------------------------------------------------

  logic [1:0]       point_write_hit;
  logic [1:0]       point_read_hit;
  logic [1:0]       point_capture_load;
  logic [1:0][63:0] point_capture;
  logic             point_first;
  logic             point_first_bank;
  logic             point_second;
  logic             point_second_bank;

  for (genvar b = 0; b < 2; b++) begin : g_point_port
    assign point_write_hit[b] = load_grant && !load_kernel && load_address[8] == 1'(b);
    assign point_read_hit[b] = point_busy[b] && !point_write_hit[b];
    assign pww_enable[b] = point_read_hit[b] || point_write_hit[b];
    assign pww_write[b] = point_write_hit[b];
    assign pww_address[b] = point_write_hit[b] ? load_address[7:0] : pw_address;
  end

  assign pww_write_data = in_data;

  // ------------------------------------------------------------------------------
  // Quiet store
  // ------------------------------------------------------------------------------

  logic load_open;

  // A load packet counts from its header to its last beat, however far apart
  // its beats arrive.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_open <= 1'b0;
    end else if (load_beat && in_last && load_ready) begin
      load_open <= 1'b0;
    end else if (load_start) begin
      load_open <= 1'b1;
    end
  end

  // No load packet open and the scale refetch that a kernel-store write
  // starts has ended on both banks, with nothing in flight
  assign quiet = !load_open && !load_beat && !refetch && prefetch_want == '0 && prefetch_first == '0 && prefetch_second == '0;

  always_ff @(posedge strip_clk) begin
    if (reset) begin
      point_capture_load <= '0;
      point_first <= 1'b0;
      point_first_bank <= 1'b0;
      point_second <= 1'b0;
      point_second_bank <= 1'b0;
    end else begin
      point_capture_load <= point_read_hit;
      point_first <= pw_read;
      point_first_bank <= pw_bank;
      point_second <= point_first;
      point_second_bank <= point_first_bank;
    end
  end

  // Loaded straight from the macro pins, so no reset
  for (genvar b = 0; b < 2; b++) begin : g_point_capture
    logic capture_clk;

    rbe_clock_gate u_gate (
      .clk         (strip_clk),
      .enable      (point_capture_load[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [63:0] held;

    always_ff @(posedge capture_clk) begin
      held <= pww_read_data[b];
    end

    assign point_capture[b] = held;
  end

  // Central weight word register, copied again inside every lane
  always_ff @(posedge strip_clk) begin
    if (reset) begin
      pw_weights <= '0;
    end else if (point_second) begin
      pw_weights <= point_capture[point_second_bank];
    end
  end

endmodule
