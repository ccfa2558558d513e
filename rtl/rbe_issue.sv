// ------------------------------------------------------------------------------
// rbe_issue.sv    Pixel-group issue, arrival gate and window jobs
// ------------------------------------------------------------------------------

module rbe_issue #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  // Configuration banks
  input  rbe_pkg::cfg_t [1:0]  bank_cfg,
  input  logic [1:0]           bank_issue,
  input  logic [1:0]           bank_arrived,
  output logic                 issue_end,
  output logic                 issue_end_bank,

  // Arrival pointer
  input  logic                 ingress_active,
  input  logic                 ingress_bank,
  input  logic [7:0]           ingress_row,
  input  logic [4:0]           ingress_pixel,

  // Window jobs
  output logic                 job_valid,
  input  logic                 job_ready,
  output rbe_pkg::window_t     job,
  output logic [2:0]           job_bank,
  output logic                 job_row_valid
);

  import rbe_pkg::*;

  localparam logic [4:0] LAST_X0 = 5'(32 - LANES);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] WAIT  = 2'd2;
  localparam logic [1:0] JOBS  = 2'd3;

  logic [1:0]        state;
  logic              bank;
  logic [7:0]        rows_last;
  logic [1:0]        half;
  logic [2:0]        kernel_last;
  logic [2:0]        groups_last;
  logic [7:0]        row;
  logic [4:0]        x0;
  logic [2:0]        slot;
  logic [7:0]        target_row;
  logic [4:0]        target_pixel;
  logic signed [9:0] row_start;
  logic [2:0]        bank_start;
  logic signed [9:0] row_index;
  logic [2:0]        row_bank;
  logic [2:0]        channel_group;
  logic [2:0]        kernel_row;
  logic              gate_open;
  logic              job_take;
  logic              window_end;
  logic              group_end;
  logic              strip_end;

  // ------------------------------------------------------------------------------
  // Arrival gate
  // ------------------------------------------------------------------------------

  logic [8:0] reach_row;
  logic [5:0] reach_pixel;

  // Row y+h up to pixel x0+LANES+2, clipped to the strip
  assign reach_row = {1'b0, row} + {7'd0, half};
  assign reach_pixel = {1'b0, x0} + 6'(LANES + 2);

  assign gate_open = bank_arrived[bank] || (ingress_active && ingress_bank == bank && (ingress_row > target_row || (ingress_row == target_row && ingress_pixel > target_pixel)));

  // ------------------------------------------------------------------------------
  // Group and window loops
  // ------------------------------------------------------------------------------

  assign job_take = state == JOBS && job_ready;
  assign window_end = kernel_row == kernel_last;
  assign group_end = window_end && channel_group == groups_last;
  assign strip_end = x0 == LAST_X0 && row == rows_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bank <= 1'b0;
      rows_last <= '0;
      half <= '0;
      kernel_last <= '0;
      groups_last <= '0;
      row <= '0;
      x0 <= '0;
      slot <= '0;
      target_row <= '0;
      target_pixel <= '0;
      row_start <= '0;
      bank_start <= '0;
      row_index <= '0;
      row_bank <= '0;
      channel_group <= '0;
      kernel_row <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bank_issue[bank]) begin
            rows_last <= bank_cfg[bank].rows - 8'd1;
            half <= 2'(bank_cfg[bank].kernel >> 1);
            kernel_last <= bank_cfg[bank].kernel - 3'd1;
            groups_last <= 3'(bank_cfg[bank].cin_groups - 4'd1);
            row <= '0;
            x0 <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          target_row <= reach_row > {1'b0, rows_last} ? rows_last : reach_row[7:0];
          target_pixel <= reach_pixel > 6'd31 ? 5'd31 : reach_pixel[4:0];
          row_start <= $signed({2'b00, row}) - $signed({8'd0, half});
          bank_start <= slot - {1'b0, half};
          state <= WAIT;
        end

        WAIT: begin
          if (gate_open) begin
            row_index <= row_start;
            row_bank <= bank_start;
            channel_group <= '0;
            kernel_row <= '0;
            state <= JOBS;
          end
        end

        JOBS: begin
          if (job_take) begin
            if (window_end) begin
              kernel_row <= '0;
              channel_group <= channel_group + 3'd1;
              row_index <= row_start;
              row_bank <= bank_start;
            end else begin
              kernel_row <= kernel_row + 3'd1;
              row_index <= row_index + 10'sd1;
              row_bank <= row_bank + 3'd1;
            end
            if (group_end) begin
              if (x0 == LAST_X0) begin
                x0 <= '0;
                row <= row + 8'd1;
                slot <= slot + 3'd1;
              end else begin
                x0 <= x0 + 5'(LANES);
              end
              if (strip_end) begin
                bank <= !bank;
                state <= IDLE;
              end else begin
                state <= CHECK;
              end
            end
          end
        end
      endcase
    end
  end

  assign issue_end = job_take && group_end && strip_end;
  assign issue_end_bank = bank;

  // ------------------------------------------------------------------------------
  // Job fields
  // ------------------------------------------------------------------------------

  assign job_valid = state == JOBS;
  assign job_bank = row_bank;
  assign job_row_valid = row_index >= 0 && row_index <= $signed({2'b00, rows_last});
  assign job.group.bank = bank;
  assign job.group.row_slot = slot;
  assign job.group.x0 = x0;
  assign job.group.strip_last = strip_end;
  assign job.channel_group = channel_group;
  assign job.kernel_row = kernel_row;
  assign job.row_first = kernel_row == '0;
  assign job.row_last = window_end;
  assign job.group_first = kernel_row == '0 && channel_group == '0;
  assign job.group_last = group_end;

endmodule
