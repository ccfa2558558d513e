// ------------------------------------------------------------------------------
// pw_advance.sv    Registered advance of the pointwise loop
// ------------------------------------------------------------------------------

// The pointwise loop sets its advance register one cycle ahead. It must equal
// the step of channel 0 in every cycle, for any configuration, ping-pong
// state, output-buffer room and scale readiness.
module pw_advance (
  input  logic                  clk,
  input  logic                  reset,
  input  rbe_pkg::cfg_t [1:0]   bank_cfg,
  input  logic [1:0]            pp_full,
  input  rbe_pkg::group_t [1:0] pp_group,
  input  logic                  obuf_room,
  input  logic                  s2_ready
);

  import rbe_pkg::*;

  // ------------------------------------------------------------------------------
  // Reset before the first edge
  // ------------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // ------------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------------

  rbe_pw_seq #(
    .LANES (4)
  ) u_pw_seq (
    .clk              (clk),
    .reset            (reset),
    .bank_cfg         (bank_cfg),
    .pp_full          (pp_full),
    .pp_group         (pp_group),
    .pp_claim         (),
    .pp_claim_bank    (),
    .pp_release       (),
    .pp_release_bank  (),
    .pp_last_group    (),
    .obuf_room        (obuf_room),
    .obuf_alloc       (),
    .obuf_cout_groups (),
    .obuf_strip_last  (),
    .obuf_bank        (),
    .weight_read      (),
    .weight_bank      (),
    .weight_address   (),
    .s2_advance       (),
    .s2_running       (),
    .s2_group         (),
    .s2_next          (),
    .s2_ready         (s2_ready),
    .pp_read          (),
    .pp_address       (),
    .pp_step          (),
    .pp_odd           (),
    .res_read         (),
    .res_bank         (),
    .res_address      (),
    .res_lane         (),
    .mac_valid        (),
    .mac_first        (),
    .mac_last         (),
    .mac_res_en       (),
    .mac_res_scale    (),
    .mac_relu         (),
    .mac_tag          ()
  );

  // ------------------------------------------------------------------------------
  // Properties
  // ------------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!started) assume (reset);
    if (started) begin
      assert (u_pw_seq.s2_advance == (u_pw_seq.running && u_pw_seq.channel == '0));
      if (u_pw_seq.state != '0) begin
        assert (u_pw_seq.channels_last[2:0] == 3'd7);
        assert (u_pw_seq.channel <= u_pw_seq.channels_last);
      end
    end
  end

endmodule
