// ------------------------------------------------------------------------------
// rbe_obuf.sv    Output buffer of two pixel groups in NHWC order
// ------------------------------------------------------------------------------

module rbe_obuf #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Slot allocation at the pointwise stage entry
  input  logic                   alloc,
  input  logic [3:0]             alloc_cout_groups,
  input  logic                   alloc_strip_last,
  input  logic                   alloc_bank,
  output logic                   room,

  // Pointwise results
  input  logic                   result_valid,
  input  logic [LANES-1:0][63:0] results,
  input  logic [7:0]             result_tag,

  // Own output packets
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data,
  output logic                   out_last,

  // Strip completion
  output logic                   strip_done,
  output logic                   strip_done_bank,
  output logic [1:0]             slot_cfg_bank,
  output logic                   empty
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILL = 2'd1;
  localparam logic [1:0] SLOT_SEND = 2'd2;

  // ------------------------------------------------------------------------------
  // Slot states
  // ------------------------------------------------------------------------------

  logic [1:0][1:0] slot_state;
  logic [1:0][2:0] slot_groups_last;
  logic [1:0]      slot_strip_last;
  logic [1:0]      slot_bank;
  logic            alloc_slot;
  logic            send_slot;
  logic            result_slot;
  logic            result_last;
  logic [2:0]      result_group;
  logic            send_step;
  logic            send_end;

  // Result tag: [4] slot, [3] last output group, [2:0] output group
  assign result_slot = result_tag[4];
  assign result_last = result_tag[3];
  assign result_group = result_tag[2:0];
  assign room = slot_state[alloc_slot] == SLOT_FREE;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= '0;
      slot_groups_last <= '0;
      slot_strip_last <= '0;
      slot_bank <= '0;
      alloc_slot <= 1'b0;
    end else begin
      if (alloc) begin
        slot_state[alloc_slot] <= SLOT_FILL;
        slot_groups_last[alloc_slot] <= 3'(alloc_cout_groups - 4'd1);
        slot_strip_last[alloc_slot] <= alloc_strip_last;
        slot_bank[alloc_slot] <= alloc_bank;
        alloc_slot <= !alloc_slot;
      end
      if (result_valid && result_last) begin
        slot_state[result_slot] <= SLOT_SEND;
      end
      if (send_end) begin
        slot_state[send_slot] <= SLOT_FREE;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------------

  logic [1:0][7:0][LANES-1:0][63:0] entry;
  logic [LANES-1:0][63:0]           entry_data;

  assign entry_data = reset ? '0 : results;

  // One gate per slot and output group; the lanes write together
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar g = 0; g < 8; g++) begin : g_group
      logic load;
      logic entry_clk;

      assign load = reset || (result_valid && result_slot == 1'(s) && result_group == 3'(g));

      rbe_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [LANES-1:0][63:0] held;

      always_ff @(posedge entry_clk) begin
        held <= entry_data;
      end

      assign entry[s][g] = held;
    end
  end

  // ------------------------------------------------------------------------------
  // Beat order: pixels, then output groups
  // ------------------------------------------------------------------------------

  logic [1:0]  send_pixel;
  logic [2:0]  send_group;
  logic        out_strip_last;
  logic        out_bank;
  logic        pixel_end;

  assign pixel_end = send_group == slot_groups_last[send_slot];
  assign send_end = send_step && pixel_end && send_pixel == 2'(LANES - 1);
  assign send_step = slot_state[send_slot] == SLOT_SEND && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      send_slot <= 1'b0;
      send_pixel <= '0;
      send_group <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      out_strip_last <= 1'b0;
      out_bank <= 1'b0;
    end else begin
      if (send_step) begin
        out_valid <= 1'b1;
        out_data <= entry[send_slot][send_group][send_pixel];
        out_last <= send_end;
        out_strip_last <= slot_strip_last[send_slot];
        out_bank <= slot_bank[send_slot];
        if (pixel_end) begin
          send_group <= '0;
          send_pixel <= send_pixel + 2'd1;
        end else begin
          send_group <= send_group + 3'd1;
        end
        if (send_end) begin
          send_pixel <= '0;
          send_slot <= !send_slot;
        end
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Done when the last beat of a strip leaves for the chain
  assign strip_done = out_valid && out_ready && out_last && out_strip_last;
  assign strip_done_bank = out_bank;
  assign slot_cfg_bank = slot_bank;
  assign empty = slot_state == '0 && !out_valid;

endmodule
