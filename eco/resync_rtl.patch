--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -2,7 +2,9 @@
 // A two-bit divider runs from the clk_core port ahead of the root muxes, and a reference phase
 // follows the neighbors' div_sync rule beside it. A pulse that disagrees with the divider quiets
 // the tables, resets the datapath, reloads the divider from the reference phase and releases the
-// datapath twelve core cycles after the pulse, the divided domains on their next own edge.
+// datapath twelve core cycles after the pulse, the divided domains on their next own edge. Any
+// pulse before the divider load, and a disagreeing one after it, restarts the resynchronization,
+// so the datapath is always released twelve cycles after the pulse that set the phase.
 module clock_reset (
     input  logic clk_core,
     input  logic test_clk,
@@ -47,6 +49,8 @@
     logic       sync_sampled;
     logic       sync_taken;
     logic       phase_changes;
+    logic       early_pulse;
+    logic       resync_starts;
     logic [3:0] resync_count;
     logic [3:0] resync_count_next;
     logic       resync_holds_datapath;
@@ -105,14 +109,16 @@
 
     // Resynchronization count
     // 1 and 2 quiet the tables, 3 to 11 hold the datapath, the load happens at the edge after 3.
+    // Until that load the divider still runs in the old phase, so a pulse then restarts the count
+    // whatever it agrees with.
     assign phase_changes = sync_sampled & (divider_phase != reference_phase);
+    assign early_pulse = sync_sampled & (resync_count != 4'd0) & (resync_count <= RESYNC_LOAD);
+    assign resync_starts = phase_changes | early_pulse;
 
     always_comb begin
         resync_count_next = resync_count;
-        if (phase_changes && resync_count == 4'd0) begin
+        if (resync_starts) begin
             resync_count_next = 4'd1;
-        end else if (phase_changes && resync_count >= RESYNC_LOAD) begin
-            resync_count_next = RESYNC_LOAD;
         end else if (resync_count == RESYNC_LAST) begin
             resync_count_next = 4'd0;
         end else if (resync_count != 4'd0) begin
@@ -120,7 +126,10 @@
         end
     end
 
-    assign resync_holds_datapath = resync_count_next >= RESYNC_LOAD;
+    // An early pulse holds the datapath at once, and a held datapath stays held over a restart
+    assign resync_holds_datapath = (resync_count_next >= RESYNC_LOAD)
+        | early_pulse
+        | ((resync_count_next != 4'd0) & ~datapath_reset_register_n);
 
     // Divider phase
     always_comb begin
@@ -157,7 +166,7 @@
             sync_sampled <= div_sync;
             sync_taken <= sync_taken | sync_sampled;
             resync_count <= resync_count_next;
-            resync_event <= phase_changes;
+            resync_event <= resync_starts;
         end
     end
 
