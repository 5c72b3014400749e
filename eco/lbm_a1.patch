--- a/lbm_addr_gen.sv
+++ b/lbm_addr_gen.sv
@@ -981,7 +981,11 @@
         saturation_count <= 4'd0;
       else if (ovf_q && saturation_count != 4'hf)
         saturation_count <= saturation_count + 4'd1;
-      seq_status <= {debug_status[15:8], saturation_count, 1'b0, error_flag, stalled_q, !seq_done};
+      // Bit 3 is the sticky saturation flag itself, set from the lane's overflow a cycle ahead of the count.
+      // The sequencer samples the word a cycle before its read pulse arrives, so a read does not clear an
+      // overflow of the cycle before it, which that read did not return.
+      seq_status <= {debug_status[15:8], saturation_count, lane_ovf || (seq_status[3] && (!seq_status_rd || ovf_q)),
+                     error_flag, stalled_q, !seq_done};
     end
   end
 
--- a/lbm_resolver.sv
+++ b/lbm_resolver.sv
@@ -320,12 +320,18 @@
   // component k of the velocity c is kept (offset c_k, d_k = c_k) or dropped (offset 0,
   // d_k = -c_k). No-slip keeps all components in the even step and none in the odd step.
   // Free-slip reflection keeps only the normal component (even) or only the tangential ones
-  // (odd); this revision treats free-slip walls as no-slip.
+  // (odd). Axis code 3 is never qualified and selects no normal.
+  logic       slip_lane;
+  logic [1:0] slip_lane_axis;
+  logic [2:0] normal;                   // one-hot over the components, x in bit 2
   logic [2:0] keep;
   logic [5:0] target_vec;
   logic [5:0] lane_vec;
 
-  assign keep = {3{~parity}};
+  assign slip_lane = slip_qual[lane];
+  assign slip_lane_axis = {slip_axis_high[lane], slip_axis_low[lane]};
+  assign normal = 3'b100 >> slip_lane_axis;
+  assign keep = slip_lane ? normal ^ {3{parity}} : {3{~parity}};
   assign lane_vec = dir_vec(r2_dir);
 
   always_comb begin
@@ -336,10 +342,8 @@
     target_array = dir_index(target_vec);
   end
 
-  // FREE-SLIP CANDIDATE COUNT
-  // Redirected lanes that a free-slip wall would reflect are counted, with the normal axis of
-  // the last one, for the debug status word. This keeps the qualification and the selected
-  // normal in the netlist, so that free-slip reflection only has to change the keep mask above.
+  // FREE-SLIP HIT COUNT
+  // Reflected lanes are counted, with the normal axis of the last one, for the debug status word.
   logic       slip_issue;
   logic [1:0] slip_issue_axis;
 
@@ -347,12 +351,12 @@
     if (!rst_n) begin
       slip_issue <= 1'b0;
     end else begin
-      slip_issue <= lane_issue && slip_qual[lane];
+      slip_issue <= lane_issue && slip_lane;
     end
   end
 
   always_ff @(posedge clk_core) begin
-    slip_issue_axis <= {slip_axis_high[lane], slip_axis_low[lane]};
+    slip_issue_axis <= slip_lane_axis;
   end
 
   always_ff @(posedge clk_core) begin
