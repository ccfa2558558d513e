diff -ruN a/tb/xcheck/xcheck_tb.sv b/tb/xcheck/xcheck_tb.sv
--- a/tb/xcheck/xcheck_tb.sv
+++ b/tb/xcheck/xcheck_tb.sv
@@ -187,7 +187,7 @@
       $display("XCHECK FAIL n_tready is %b %0d clk cycles after the release", n_tready, RUN_CYCLES);
     end
 
-    apb_read(12'h000, 32'h5242_0100, 1'b0);
+    apb_read(12'h000, 32'h5242_0102, 1'b0);
     apb_read(12'h004, 32'h0000_0000, 1'b0);
     apb_read(12'h008, 32'h0000_0000, 1'b0);
     apb_read(12'h00C, 32'h0000_0000, 1'b0);
