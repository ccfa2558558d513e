// ------------------------------------------------------------------------------
// rbe_pkg.sv    Shared types and constants of the block engine
// ------------------------------------------------------------------------------

package rbe_pkg;

  // Chain packet kinds (tuser[5:4])
  localparam logic [1:0] KIND_ACT      = 2'd0;
  localparam logic [1:0] KIND_KERNEL   = 2'd1;
  localparam logic [1:0] KIND_POINT    = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Tile geometry
  localparam int TILE_WIDTH = 32;
  localparam int MAX_GROUPS = 8;
  localparam int WINDOW_TAPS = 7;

  // Strip configuration, copied from the APB registers at START
  typedef struct packed {
    logic [3:0]  cin_groups;
    logic [3:0]  cout_groups;
    logic [2:0]  kernel;
    logic [7:0]  rows;
    logic        dw_relu;
    logic        pw_relu;
    logic        res_en;
    logic [15:0] res_scale;
  } cfg_t;

  // Core events reported to STATUS
  typedef struct packed {
    logic pw_saturated;
    logic dw_saturated;
    logic malformed;
    logic reserved_kind;
    logic load_in_strip;
    logic aborted;
    logic taken;
    logic done;
  } events_t;

  // Pixel group carried through both stages and the output buffer
  typedef struct packed {
    logic       bank;
    logic [2:0] row_slot;
    logic [4:0] x0;
    logic       strip_last;
  } group_t;

  // Window of one channel group and kernel row
  typedef struct packed {
    group_t     group;
    logic [2:0] channel_group;
    logic [2:0] kernel_row;
    logic       row_first;
    logic       row_last;
    logic       group_first;
    logic       group_last;
  } window_t;

endpackage
