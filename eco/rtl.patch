diff -ruN a/rtl/rbe.sv b/rtl/rbe.sv
--- a/rtl/rbe.sv
+++ b/rtl/rbe.sv
@@ -100,6 +100,8 @@
   logic       load_in_strip;
   logic       malformed;
   logic       reserved_kind;
+  logic       dw_saturated;
+  logic       pw_saturated;
 
   rbe_apb u_apb (
     .pclk          (pclk),
@@ -129,7 +131,9 @@
     .done          (done),
     .load_in_strip (load_in_strip),
     .malformed     (malformed),
-    .reserved_kind (reserved_kind)
+    .reserved_kind (reserved_kind),
+    .dw_saturated  (dw_saturated),
+    .pw_saturated  (pw_saturated)
   );
 
   // ------------------------------------------------------------------------------
@@ -248,6 +252,8 @@
   logic                 obuf_bank;
   logic                 strip_done;
   logic                 strip_done_bank;
+  logic [1:0]           pp_cfg_bank;
+  logic [1:0]           slot_cfg_bank;
 
   rbe_seq #(
     .LANES (LANES)
@@ -331,7 +337,8 @@
     .obuf_strip_last    (obuf_strip_last),
     .obuf_bank          (obuf_bank),
     .strip_done         (strip_done),
-    .strip_done_bank    (strip_done_bank)
+    .strip_done_bank    (strip_done_bank),
+    .pp_cfg_bank        (pp_cfg_bank)
   );
 
   // ------------------------------------------------------------------------------
@@ -484,6 +491,7 @@
   logic [LANES-1:0][2:0] dw_result_channel;
   logic [LANES-1:0][7:0] dw_result;
   logic [LANES-1:0][7:0] dw_result_tag;
+  logic [LANES-1:0]      dw_result_clip;
 
   // Lane i applies the kernel row to pixels x0+i-3 to x0+i+3
   for (genvar i = 0; i < LANES; i++) begin : u_dw
@@ -504,7 +512,8 @@
       .result_valid   (dw_result_valid[i]),
       .result_channel (dw_result_channel[i]),
       .result         (dw_result[i]),
-      .result_tag     (dw_result_tag[i])
+      .result_tag     (dw_result_tag[i]),
+      .result_clip    (dw_result_clip[i])
     );
   end
 
@@ -611,6 +620,8 @@
   logic [LANES-1:0]       pw_result_valid;
   logic [LANES-1:0][63:0] pw_result;
   logic [LANES-1:0][7:0]  pw_result_tag;
+  logic [LANES-1:0]       pw_clip_valid;
+  logic [LANES-1:0]       pw_clip;
 
   for (genvar i = 0; i < LANES; i++) begin : u_pw
     rbe_pw_lane u_lane (
@@ -631,7 +642,9 @@
       .mac_tag      (pw_mac_tag),
       .result_valid (pw_result_valid[i]),
       .result       (pw_result[i]),
-      .result_tag   (pw_result_tag[i])
+      .result_tag   (pw_result_tag[i]),
+      .clip_valid   (pw_clip_valid[i]),
+      .clip         (pw_clip[i])
     );
   end
 
@@ -658,7 +671,49 @@
     .out_data          (out_data),
     .out_last          (out_last),
     .strip_done        (strip_done),
-    .strip_done_bank   (strip_done_bank)
+    .strip_done_bank   (strip_done_bank),
+    .slot_cfg_bank     (slot_cfg_bank)
   );
 
+  // ------------------------------------------------------------------------------
+  // Saturation events
+  // ------------------------------------------------------------------------------
+
+  // One sticky pair for each configuration bank, set by the requantizations
+  // of that bank's pixel groups and sent with its strip's DONE, then
+  // cleared. The lanes run in lock-step, so lane 0's valid and tag stand for
+  // all four: a depthwise tag names its ping-pong bank, a pointwise tag its
+  // output buffer slot, and each of these holds its group's configuration
+  // bank.
+  logic       dw_clip;
+  logic       dw_clip_bank;
+  logic       pw_clip_any;
+  logic       pw_clip_bank;
+  logic [1:0] dw_saturated_bank;
+  logic [1:0] pw_saturated_bank;
+
+  assign dw_clip = dw_result_valid[0] && (|dw_result_clip);
+  assign dw_clip_bank = pp_cfg_bank[dw_result_tag[0][3]];
+  assign pw_clip_any = pw_clip_valid[0] && (|pw_clip);
+  assign pw_clip_bank = slot_cfg_bank[pw_result_tag[0][4]];
+
+  // A strip's last pointwise output sets its pair several cycles before the
+  // strip's DONE reads and clears it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      dw_saturated_bank <= '0;
+      pw_saturated_bank <= '0;
+    end else begin
+      for (int b = 0; b < 2; b++) begin
+        dw_saturated_bank[b] <= (dw_saturated_bank[b] && !(strip_done && strip_done_bank == 1'(b)))
+                                || (dw_clip && dw_clip_bank == 1'(b));
+        pw_saturated_bank[b] <= (pw_saturated_bank[b] && !(strip_done && strip_done_bank == 1'(b)))
+                                || (pw_clip_any && pw_clip_bank == 1'(b));
+      end
+    end
+  end
+
+  assign dw_saturated = strip_done && dw_saturated_bank[strip_done_bank];
+  assign pw_saturated = strip_done && pw_saturated_bank[strip_done_bank];
+
 endmodule
diff -ruN a/rtl/rbe_apb.sv b/rtl/rbe_apb.sv
--- a/rtl/rbe_apb.sv
+++ b/rtl/rbe_apb.sv
@@ -33,12 +33,14 @@
   input  logic          done,
   input  logic          load_in_strip,
   input  logic          malformed,
-  input  logic          reserved_kind
+  input  logic          reserved_kind,
+  input  logic          dw_saturated,
+  input  logic          pw_saturated
 );
 
   import rbe_pkg::*;
 
-  localparam logic [31:0] VERSION = 32'h5242_0100;
+  localparam logic [31:0] VERSION = 32'h5242_0102;
 
   localparam logic [9:0] INDEX_VERSION    = 10'd0;
   localparam logic [9:0] INDEX_CHAIN      = 10'd1;
@@ -48,8 +50,11 @@
   localparam logic [9:0] INDEX_STATUS     = 10'd5;
   localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd6;
 
-  // Snapshot carried from the core to the APB side
+  // Snapshot carried from the core to the APB side. The saturation bits sit
+  // above BUSY, so the earlier fields keep their bit positions.
   typedef struct packed {
+    logic pw_saturated;
+    logic dw_saturated;
     logic busy;
     logic malformed;
     logic reserved_kind;
@@ -176,7 +181,7 @@
   logic        ctrl_pw_relu;
   logic        ctrl_res_en;
   logic [15:0] ctrl_res_scale;
-  logic [5:0]  irq_enable;
+  logic [7:0]  irq_enable;
   events_t     sticky;
   logic        pending;
   logic        busy_seen;
@@ -217,7 +222,7 @@
           ctrl_res_scale <= pwdata[31:16];
         end
         INDEX_IRQ_ENABLE: begin
-          irq_enable <= pwdata[13:8];
+          irq_enable <= pwdata[15:8];
         end
         default: begin
         end
@@ -274,10 +279,10 @@
         read_value[0] = busy_view;
         read_value[1] = pending;
         read_value[2] = core_reset;
-        read_value[13:8] = sticky;
+        read_value[15:8] = sticky;
       end
       INDEX_IRQ_ENABLE: begin
-        read_value[13:8] = irq_enable;
+        read_value[15:8] = irq_enable;
       end
       default: begin
       end
@@ -437,6 +442,8 @@
     sticky_set.load_in_strip = status_capture && status_hold.load_in_strip;
     sticky_set.reserved_kind = status_capture && status_hold.reserved_kind;
     sticky_set.malformed = status_capture && status_hold.malformed;
+    sticky_set.dw_saturated = status_capture && status_hold.dw_saturated;
+    sticky_set.pw_saturated = status_capture && status_hold.pw_saturated;
   end
 
   always_ff @(posedge pclk) begin
@@ -445,7 +452,7 @@
       irq <= 1'b0;
     end else begin
       if (status_write) begin
-        sticky <= (sticky & ~pwdata[13:8]) | sticky_set;
+        sticky <= (sticky & ~pwdata[15:8]) | sticky_set;
       end else begin
         sticky <= sticky | sticky_set;
       end
@@ -611,10 +618,10 @@
   // Core side: status sender
   // ------------------------------------------------------------------------------
 
-  logic [3:0] events;
-  logic [3:0] pulses;
+  logic [5:0] events;
+  logic [5:0] pulses;
 
-  assign pulses = {malformed, reserved_kind, load_in_strip, done};
+  assign pulses = {pw_saturated, dw_saturated, malformed, reserved_kind, load_in_strip, done};
 
   // Snapshots go back to back, so BUSY and the events resynchronize after
   // either reset without a trigger.
@@ -625,7 +632,7 @@
       status_req <= 1'b0;
     end else begin
       if (!status_req && !status_ack_sync && core_settled) begin
-        status_hold <= {busy, events | pulses};
+        status_hold <= {events[5:4] | pulses[5:4], busy, events[3:0] | pulses[3:0]};
         events <= '0;
         status_req <= 1'b1;
       end else begin
diff -ruN a/rtl/rbe_dw_lane.sv b/rtl/rbe_dw_lane.sv
--- a/rtl/rbe_dw_lane.sv
+++ b/rtl/rbe_dw_lane.sv
@@ -19,7 +19,8 @@
   output logic        result_valid,
   output logic [2:0]  result_channel,
   output logic [7:0]  result,
-  output logic [7:0]  result_tag
+  output logic [7:0]  result_tag,
+  output logic        result_clip
 );
 
   localparam int LATENCY = 7;
@@ -272,7 +273,8 @@
     .in_tag    ({sum_channel, sum_tag}),
     .out_valid (requant_valid),
     .out_value (requant_value),
-    .out_tag   (requant_tag)
+    .out_tag   (requant_tag),
+    .out_clip  (result_clip)
   );
 
   assign result_valid = requant_valid;
diff -ruN a/rtl/rbe_obuf.sv b/rtl/rbe_obuf.sv
--- a/rtl/rbe_obuf.sv
+++ b/rtl/rbe_obuf.sv
@@ -29,7 +29,8 @@
 
   // Strip completion
   output logic                   strip_done,
-  output logic                   strip_done_bank
+  output logic                   strip_done_bank,
+  output logic [1:0]             slot_cfg_bank
 );
 
   localparam logic [1:0] SLOT_FREE = 2'd0;
@@ -166,5 +167,6 @@
   // Done when the last beat of a strip leaves for the chain
   assign strip_done = out_valid && out_ready && out_last && out_strip_last;
   assign strip_done_bank = out_bank;
+  assign slot_cfg_bank = slot_bank;
 
 endmodule
diff -ruN a/rtl/rbe_pkg.sv b/rtl/rbe_pkg.sv
--- a/rtl/rbe_pkg.sv
+++ b/rtl/rbe_pkg.sv
@@ -29,6 +29,8 @@
 
   // Core events reported to STATUS
   typedef struct packed {
+    logic pw_saturated;
+    logic dw_saturated;
     logic malformed;
     logic reserved_kind;
     logic load_in_strip;
diff -ruN a/rtl/rbe_pw_lane.sv b/rtl/rbe_pw_lane.sv
--- a/rtl/rbe_pw_lane.sv
+++ b/rtl/rbe_pw_lane.sv
@@ -20,7 +20,9 @@
   input  logic [7:0]   mac_tag,
   output logic         result_valid,
   output logic [63:0]  result,
-  output logic [7:0]   result_tag
+  output logic [7:0]   result_tag,
+  output logic         clip_valid,
+  output logic         clip
 );
 
   localparam int LATENCY = 16;
@@ -354,9 +356,13 @@
     .in_tag    ({total_last, total_tag}),
     .out_valid (requant_valid),
     .out_value (requant_value),
-    .out_tag   (requant_tag)
+    .out_tag   (requant_tag),
+    .out_clip  (clip)
   );
 
+  // Every channel output, for the saturation events
+  assign clip_valid = requant_valid;
+
   // ------------------------------------------------------------------------------
   // Result word
   // ------------------------------------------------------------------------------
diff -ruN a/rtl/rbe_requant.sv b/rtl/rbe_requant.sv
--- a/rtl/rbe_requant.sv
+++ b/rtl/rbe_requant.sv
@@ -15,7 +15,8 @@
   input  logic [TAG_WIDTH-1:0] in_tag,
   output logic                 out_valid,
   output logic signed [7:0]    out_value,
-  output logic [TAG_WIDTH-1:0] out_tag
+  output logic [TAG_WIDTH-1:0] out_tag,
+  output logic                 out_clip
 );
 
   localparam int LATENCY = 3;
@@ -139,4 +140,24 @@
     end
   end
 
+  // ------------------------------------------------------------------------------
+  // Saturation
+  // ------------------------------------------------------------------------------
+
+  // The two constant selects of the output mux are registered beside
+  // out_value with no logic in front, so the stage-3 paths keep their depth.
+  // The -128 select is held low-active, as the range check gives it.
+  logic sat_high;
+  logic sat_low_n;
+
+  always_ff @(posedge clk) begin
+    sat_high <= above_range;
+    sat_low_n <= !below_range;
+  end
+
+  // The output is a constant: 127, or -128 where ReLU kept the negative
+  // value, which out_value[7] shows. A negative value that ReLU set to 0 is
+  // no saturation. Valid qualifies it outside.
+  assign out_clip = sat_high || (!sat_low_n && out_value[7]);
+
 endmodule
diff -ruN a/rtl/rbe_seq.sv b/rtl/rbe_seq.sv
--- a/rtl/rbe_seq.sv
+++ b/rtl/rbe_seq.sv
@@ -98,7 +98,8 @@
   output logic                 obuf_strip_last,
   output logic                 obuf_bank,
   input  logic                 strip_done,
-  input  logic                 strip_done_bank
+  input  logic                 strip_done_bank,
+  output logic [1:0]           pp_cfg_bank
 );
 
   import rbe_pkg::*;
@@ -325,6 +326,9 @@
   logic             group_ready;
   logic             group_ready_bank;
 
+  // Configuration bank of the group in each ping-pong bank
+  assign pp_cfg_bank = {pp_group[1].bank, pp_group[0].bank};
+
   // The pointwise stage may enter a bank while the depthwise tail still
   // writes its last channel group. This pulse comes four cycles after the
   // last depthwise step, so the pointwise read of word w comes at least six
