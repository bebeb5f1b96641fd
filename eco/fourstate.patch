--- a/tests/fourstate/fourstate_tb.v
+++ b/tests/fourstate/fourstate_tb.v
@@ -133,12 +133,13 @@
     if (checking)
       check_outputs;
 
-  // With playback stopped and the pilots off, every DAC word and marker is 0.
+  // With playback stopped and the pilots off, every DAC word is mid-scale
+  // (offset binary) and every marker 0.
   always @(negedge dac_clk)
-    if (checking && {dac0_i, dac0_q, dac0_mark, dac1_i, dac1_q, dac1_mark} !== 50'd0) begin
+    if (checking && {dac0_i, dac0_q, dac0_mark, dac1_i, dac1_q, dac1_mark} !== {12'h800, 12'h800, 1'b0, 12'h800, 12'h800, 1'b0}) begin
       errors = errors + 1;
       if (errors <= 30)
-        $display("ERROR %t fourstate: DAC outputs %h %h %b %h %h %b with playback stopped, expected all 0",
+        $display("ERROR %t fourstate: DAC outputs %h %h %b %h %h %b with playback stopped, expected words 800 and markers 0",
                  $realtime, dac0_i, dac0_q, dac0_mark, dac1_i, dac1_q, dac1_mark);
     end
 
