// ------------------------------------------------------------------------------
// rbe_chain.sv    Chain port: ingress decode, pass-through, egress merge
// ------------------------------------------------------------------------------

module rbe_chain (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_n,

  // North port
  input  logic [63:0] n_tdata,
  input  logic [7:0]  n_tuser,
  input  logic        n_tlast,
  input  logic        n_tvalid,
  output logic        n_tready,

  // South port
  output logic [63:0] s_tdata,
  output logic [7:0]  s_tuser,
  output logic        s_tlast,
  output logic        s_tvalid,
  input  logic        s_tready,

  // ID copy
  input  logic        id_known,
  input  logic        id_valid,
  input  logic [3:0]  instance_id,
  input  logic [3:0]  out_dest,

  // Consumed packets toward the core
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  output logic [1:0]  in_kind,
  output logic        in_first,
  output logic        in_last,

  // Own output packets
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic        out_last,

  output logic        reserved_kind
);

  import rbe_pkg::*;

  localparam int BEAT_WIDTH = 73;
  localparam int MIDDLE_WIDTH = BEAT_WIDTH + 5;

  // ------------------------------------------------------------------------------
  // Local ID copy
  // ------------------------------------------------------------------------------

  logic       id_ready;
  logic       id_valid_copy;
  logic [3:0] instance_id_copy;
  logic [3:0] out_dest_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      id_ready <= 1'b0;
      id_valid_copy <= 1'b0;
      instance_id_copy <= '0;
      out_dest_copy <= '0;
    end else begin
      id_ready <= id_known;
      id_valid_copy <= id_valid;
      instance_id_copy <= instance_id;
      out_dest_copy <= out_dest;
    end
  end

  // ------------------------------------------------------------------------------
  // North input stage
  // ------------------------------------------------------------------------------

  logic                  north_ready;
  logic                  north_valid;
  logic [BEAT_WIDTH-1:0] north_beat;
  logic                  north_taken;

  // The reset gate holds the port and the capture alike, so a beat offered
  // while the reset asserts is neither taken nor stored. After a reset pulse
  // shorter than a clock, gate_n rises one edge before the first reset edge,
  // so gate_n also clears the ready register to keep that edge closed.
  assign n_tready = gate_n && north_ready;

  rbe_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_north (
    .clk       (clk),
    .reset     (reset),
    .accept    (id_ready && gate_n),
    .in_valid  (n_tvalid && gate_n),
    .in_ready  (north_ready),
    .in_data   ({n_tlast, n_tuser, n_tdata}),
    .out_valid (north_valid),
    .out_ready (north_taken),
    .out_data  (north_beat)
  );

  // ------------------------------------------------------------------------------
  // Routing decode at the first beat
  // ------------------------------------------------------------------------------

  logic       north_last;
  logic [7:0] north_user;
  logic       north_first;
  logic       held_own;
  logic       held_drop;
  logic [1:0] held_kind;
  logic       decode_own;
  logic       decode_drop;
  logic [1:0] decode_kind;
  logic       route_own;
  logic       route_drop;
  logic [1:0] route_kind;
  logic       middle_ready;

  assign north_last = north_beat[72];
  assign north_user = north_beat[71:64];
  assign north_taken = north_valid && middle_ready;

  assign decode_kind = north_user[5:4];
  assign decode_own = id_valid_copy && (north_user[3:0] == instance_id_copy);
  assign decode_drop = decode_own && (decode_kind == KIND_RESERVED);

  assign route_own = north_first ? (decode_own && !decode_drop) : held_own;
  assign route_drop = north_first ? decode_drop : held_drop;
  assign route_kind = north_first ? decode_kind : held_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      north_first <= 1'b1;
      held_own <= 1'b0;
      held_drop <= 1'b0;
      held_kind <= '0;
    end else if (north_taken) begin
      north_first <= north_last;
      held_own <= route_own;
      held_drop <= route_drop;
      held_kind <= route_kind;
    end
  end

  // ------------------------------------------------------------------------------
  // Middle stage
  // ------------------------------------------------------------------------------

  logic                    middle_valid;
  logic [MIDDLE_WIDTH-1:0] middle_beat;
  logic                    middle_own;
  logic                    middle_drop;
  logic                    middle_first;
  logic                    middle_taken;
  logic                    pass_valid;
  logic                    pass_ready;

  rbe_skid #(
    .WIDTH (MIDDLE_WIDTH)
  ) u_middle (
    .clk       (clk),
    .reset     (reset),
    .accept    (1'b1),
    .in_valid  (north_valid),
    .in_ready  (middle_ready),
    .in_data   ({route_own, route_drop, route_kind, north_first, north_beat}),
    .out_valid (middle_valid),
    .out_ready (middle_taken),
    .out_data  (middle_beat)
  );

  assign middle_own = middle_beat[77];
  assign middle_drop = middle_beat[76];
  assign middle_first = middle_beat[73];

  // Own beats go to the core, reserved kinds are dropped, the rest pass
  assign in_valid = middle_valid && middle_own;
  assign in_data = middle_beat[63:0];
  assign in_kind = middle_beat[75:74];
  assign in_first = middle_first;
  assign in_last = middle_beat[72];

  assign pass_valid = middle_valid && !middle_own && !middle_drop;

  always_comb begin
    if (middle_own) begin
      middle_taken = middle_valid && in_ready;
    end else if (middle_drop) begin
      middle_taken = middle_valid;
    end else begin
      middle_taken = middle_valid && pass_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_kind <= 1'b0;
    end else begin
      reserved_kind <= middle_valid && middle_drop && middle_first;
    end
  end

  // ------------------------------------------------------------------------------
  // Egress merge, round-robin at packet boundaries
  // ------------------------------------------------------------------------------

  logic                  south_ready;
  logic                  south_valid;
  logic [BEAT_WIDTH-1:0] south_beat;
  logic                  merge_valid;
  logic [BEAT_WIDTH-1:0] merge_beat;
  logic                  merge_last;
  logic                  merge_fire;
  logic                  grant_own;
  logic                  locked;
  logic                  locked_own;
  logic                  last_own;
  logic [3:0]            own_dest_held;
  logic [3:0]            own_dest;

  always_comb begin
    if (locked) begin
      grant_own = locked_own;
    end else if (pass_valid && out_valid) begin
      grant_own = !last_own;
    end else begin
      grant_own = out_valid;
    end
  end

  assign own_dest = locked ? own_dest_held : out_dest_copy;
  assign merge_valid = grant_own ? out_valid : pass_valid;
  assign merge_last = grant_own ? out_last : middle_beat[72];
  assign merge_beat = grant_own ? {out_last, 4'b0000, own_dest, out_data} : middle_beat[BEAT_WIDTH-1:0];
  assign merge_fire = merge_valid && south_ready;
  assign out_ready = south_ready && grant_own;
  assign pass_ready = south_ready && !grant_own;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      locked_own <= 1'b0;
      last_own <= 1'b0;
      own_dest_held <= '0;
    end else if (merge_fire) begin
      locked <= !merge_last;
      locked_own <= grant_own;
      if (!locked) begin
        last_own <= grant_own;
        own_dest_held <= out_dest_copy;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // South output stage
  // ------------------------------------------------------------------------------

  logic south_open;

  // Registered copy of the reset gate, low for the first edge after gate_n
  // rises, because a short reset pulse resets the output stage only then.
  always_ff @(posedge clk) begin
    if (reset) begin
      south_open <= 1'b0;
    end else begin
      south_open <= gate_n;
    end
  end

  rbe_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_south (
    .clk       (clk),
    .reset     (reset),
    .accept    (1'b1),
    .in_valid  (merge_valid),
    .in_ready  (south_ready),
    .in_data   (merge_beat),
    .out_valid (south_valid),
    .out_ready (s_tready && gate_n && south_open),
    .out_data  (south_beat)
  );

  assign s_tvalid = gate_n && south_open && south_valid;
  assign s_tdata = south_beat[63:0];
  assign s_tuser = south_beat[71:64];
  assign s_tlast = south_beat[72];

endmodule
