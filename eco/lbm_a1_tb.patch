--- a/lbm_tile_tb.sv
+++ b/lbm_tile_tb.sv
@@ -141,6 +141,9 @@
     .rx_credit(rx_credit & ~{8{loopback}})
   );
 
+  // REVISION A1 RUNS
+  lbm_tb_a1 u_a1 ();
+
   // Loop bounds are variables so that the simulator keeps the long loops rolled.
   localparam int CENTRE = 4;
   localparam int CENTRE_LOADER = 0;  // list owner for the words loaded into the centre
@@ -273,6 +276,15 @@
       return 0;
     end
     return 1;
+  endfunction
+
+  function automatic bit file_exists(input string file);
+    int fd;
+    fd = $fopen(file, "r");
+    if (fd != 0) begin
+      $fclose(fd);
+    end
+    return fd != 0;
   endfunction
 
   function automatic string stage_file(input string prefix, input int step);
@@ -320,7 +332,13 @@
     for (int t = 0; t < 9; t++) begin
       if (t == 4 || case_tiles == 9) begin
         for (int s = 0; s < stages; s++) begin
-          if (read_image(stage_file(prefixes[t], first + s), scratch)) begin
+          string file;
+          file = stage_file(prefixes[t], first + s);
+          // Revision A1 expects the model's A1 images wherever a case gives them.
+          if (t == 4 && first + s > 0 && file_exists(stage_file("a1", first + s))) begin
+            file = stage_file("a1", first + s);
+          end
+          if (read_image(file, scratch)) begin
             for (int k = 0; k < IMAGE_WORDS; k++) begin
               u_peers.image[t][s][k] = scratch[k];
             end
@@ -840,6 +858,7 @@
     end
     repeat (steps * 512 * 55) @(posedge clk_core);
     wait_done(longint'(steps) * 512 * 400);
+    expect_saturation(first, steps);
     cycles = core_cycles - start;
     stall_sampling = 0;
     wait (stall_sampler_done);
@@ -915,14 +934,29 @@
     return word;
   endfunction
 
-  // Bits [3:0] are expected clear after a step: idle, not stalled, no error and no saturation flag in A0.
+  // In revision A1 bit 3 is the sticky saturation flag. The end of a run sets the expected flag of every
+  // partition that saturated in one of the run's steps, and the next status read expects it and clears it.
+  bit flag_expected [PARTS];
+
+  function automatic void expect_saturation(input int first, input int steps);
+    for (int p = 0; p < PARTS; p++) begin
+      for (int k = first + 1; k <= first + steps; k++) begin
+        if (case_part_status.exists(k * PARTS + p) && case_part_status[k * PARTS + p][7:4] != 4'd0) begin
+          flag_expected[p] = 1'b1;
+        end
+      end
+    end
+  endfunction
+
+  // Bits [2:0] are expected clear after a step: idle, not stalled, no error.
   task automatic expect_part_status(input int step, input string what);
     for (int p = 0; p < PARTS; p++) begin
       if (!case_part_status.exists(step * PARTS + p)) begin
         fail($sformatf("%s: case.txt gives no status of partition %0d after step %0d", what, p, step));
       end else begin
-        reg_expect(REG_PART_STATUS + 8'(p), '1, {16'b0, case_part_status[step * PARTS + p]},
-                   $sformatf("%s, partition %0d", what, p));
+        reg_expect(REG_PART_STATUS + 8'(p), '1, {16'b0, case_part_status[step * PARTS + p] | {12'b0, flag_expected[p],
+                   3'b0}}, $sformatf("%s, partition %0d", what, p));
+        flag_expected[p] = 1'b0;
       end
     end
   endtask
@@ -1345,6 +1379,7 @@
     repeat (512 * 60) @(posedge clk_core);
     wait_done(512 * 400);
     reg_expect(REG_STEP_COUNT, '1, 32'h1, "STEP_COUNT after a stop");
+    expect_saturation(0, 1);
     expect_part_status(1, "PART_STATUS after the saturation step");
     expect_clean_status(4'b1001, "STATUS after the saturation step");
     compare_image(1, "saturation after step 1");
@@ -2246,6 +2281,11 @@
       "noc_noc_reset": test_noc_noc_reset();
       "reset_both": test_reset_both();
       "noc_regs": test_noc_regs();
+      "a1_walls": u_a1.test_walls();
+      "a1_saturation": begin
+        u_a1.test_read_cycle();
+        u_a1.test_saturation();
+      end
       "link_load": test_link_load();
       "traffic_reset": test_traffic_reset();
       "z_latency": test_z_latency();
