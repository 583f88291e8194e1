--- a/tb/fpi_tb.sv
+++ b/tb/fpi_tb.sv
@@ -21,7 +21,9 @@
   localparam int STATUS_TILE_FULL = 12;
 
   // edges counted from an event
-  localparam int WRITE_END_EDGES = 7;
+  // a slice may perform a write up to 160 cycles later than in the base
+  // revision, and the tile ends only after its last write
+  localparam int WRITE_END_EDGES = 167;
   localparam int RESET_CLEAR_CYCLES = 6;
   localparam int RESET_HOLD_EDGES = 4;
   localparam int RESET_RELEASE_CYCLES = 10;
@@ -2121,10 +2123,11 @@
   endtask
 
   // Dense points whose neighbours all sit in slice 0, while the writes of far
-  // points stream into every slice. A write holds back only a gather on its
-  // own macro, and the four group writes of a point reach their slice on
-  // consecutive cycles, so at most one of the four load phases against the
-  // group rotation may change the timing of the results.
+  // points stream into every slice. A gather takes its macro from a write
+  // unless the write queue holds six writes or its head has lost 31 times.
+  // Neither happens here. The groups offered to a slice rotate on every
+  // cycle, so a head write that loses finds its macro free on the next edge,
+  // and every load phase leaves the timing of the results as without writes.
   task automatic check_slice_contention();
     logic [23:0] early [$];
     logic [32:0] probe_points [$];
@@ -2156,8 +2159,8 @@
         quiet_phases++;
     end
     $display("slice 0 contention: %0d of 4 load phases leave the results as without writes", quiet_phases);
-    if (quiet_phases < 3)
-      fail($sformatf("writes to other macros delayed the gathers of slice 0 at %0d of 4 load phases", 4 - quiet_phases));
+    if (quiet_phases < 4)
+      fail($sformatf("writes delayed the gathers of slice 0 at %0d of 4 load phases", 4 - quiet_phases));
 
     expect_sticky(4'b0001);
     axil_write(ADDRESS_STATUS, 32'h0000_0100);
@@ -2168,10 +2171,8 @@
   // points reach it on cycles 0, 1, 3 and 5 of a point, with one idle cycle
   // after groups 1 and 2. Every round of 16 feature beats takes one cycle more
   // than the one before, so the writes meet the group rotation at each phase in
-  // turn. At one phase three of a point's writes take the macro of the oldest
-  // pending gather, the gather hold reaches three, and the slice lowers
-  // req_ready just as the top issues behind a waiting request, which then waits
-  // in the spare entry of the top's request buffer.
+  // turn. A gather takes its macro from a write here, so no gather is held and
+  // each write that meets a gather waits one edge instead.
   task automatic check_gather_backlog();
     set_gaps(0, 0, 0);
     for (int slice = 0; slice < 4; slice++) begin
