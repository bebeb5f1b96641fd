--- a/rtl/band_output.v
+++ b/rtl/band_output.v
@@ -28,15 +28,17 @@
     sum_mark <= marker;
   end
 
-  // port registers, 0 in reset
+  // port registers in offset binary, mid-scale in reset
+  // The sign bit is inverted ahead of the register, where the metal-only ECO
+  // of release 1.2 places its inverter, so the register resets to 1.
   always @(posedge clk) begin
     if (rst) begin
-      dac_i_q <= 12'd0;
-      dac_q_q <= 12'd0;
+      dac_i_q <= 12'h800;
+      dac_q_q <= 12'h800;
       dac_mark_q <= 1'b0;
     end else begin
-      dac_i_q <= sum_i;
-      dac_q_q <= sum_q;
+      dac_i_q <= {~sum_i[11], sum_i[10:0]};
+      dac_q_q <= {~sum_q[11], sum_q[10:0]};
       dac_mark_q <= sum_mark;
     end
   end
