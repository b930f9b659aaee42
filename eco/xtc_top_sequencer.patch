--- rtl/xtc_top_sequencer.v
+++ rtl/xtc_top_sequencer.v
@@ -43,6 +43,7 @@
     localparam EVENT_DELAY = 11;
 
     reg         fire_q;
+    reg         fire_prev;
     reg   [5:0] zone_q;
     reg         fire_delayed;
     reg   [5:0] zone_delayed;
@@ -103,16 +104,21 @@
     // A fire is acted on two cycles after the pin, when a first word
     // presented in the same cycle has already reached this block. A fire on
     // the grid's first cycle then opens a window and an earlier one does not.
+    // A fire is the first cycle of a strobe: beam_fire high after a cycle
+    // low. The pin reads low in reset, so a strobe that is high when the
+    // core leaves reset gives a fire in the first cycle out of reset.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             fire_q       <= 1'b0;
+            fire_prev    <= 1'b0;
             zone_q       <= 6'd0;
             fire_delayed <= 1'b0;
             zone_delayed <= 6'd0;
         end else begin
             fire_q       <= beam_fire;
+            fire_prev    <= fire_q;
             zone_q       <= beam_zone;
-            fire_delayed <= fire_q;
+            fire_delayed <= fire_q & ~fire_prev;
             zone_delayed <= zone_q;
         end
     end
