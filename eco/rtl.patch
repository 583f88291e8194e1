diff --git a/rtl/fpi_slice.sv b/rtl/fpi_slice.sv
index d4cfab2..e4eb97b 100644
--- a/rtl/fpi_slice.sv
+++ b/rtl/fpi_slice.sv
@@ -44,6 +44,7 @@ module fpi_slice #(
   logic [7:0] head_address;
   logic [127:0] head_data;
   logic [3:0] queue_occupancy;
+  logic head_forced;
 
   logic request_offer;
   logic request_ready_seen;
@@ -115,7 +116,8 @@ module fpi_slice #(
     .head_bank    (head_bank),
     .head_address (head_address),
     .head_data    (head_data),
-    .occupancy    (queue_occupancy)
+    .occupancy    (queue_occupancy),
+    .head_forced  (head_forced)
   );
 
   // a raised ready reserves an entry, because the slice sees the acceptance one cycle late
@@ -189,6 +191,7 @@ module fpi_slice #(
   fpi_slice_bank_enable u_bank_enable (
     .write_bank   (head_bank),
     .gather_bank  (gather_bank),
+    .head_forced  (head_forced),
     .bank_enable  (bank_enable),
     .bank_write   (bank_write),
     .write_grant  (write_grant),
diff --git a/rtl/fpi_slice_bank_enable.sv b/rtl/fpi_slice_bank_enable.sv
index de28f69..022d0d2 100644
--- a/rtl/fpi_slice_bank_enable.sv
+++ b/rtl/fpi_slice_bank_enable.sv
@@ -1,6 +1,7 @@
 module fpi_slice_bank_enable (
   input  logic [3:0] write_bank,
   input  logic [3:0] gather_bank,
+  input  logic       head_forced,
   output logic [3:0] bank_enable,
   output logic [3:0] bank_write,
   output logic       write_grant,
@@ -8,16 +9,22 @@ module fpi_slice_bank_enable (
 );
 
   logic collision;
+  logic write_lost;
+  logic gather_lost;
 
-  // the queue head always takes its macro
-  assign bank_write = write_bank;
-
+  // on a shared macro the gather wins unless the queue head is forced
   assign collision = |(write_bank & gather_bank);
 
-  assign bank_enable = write_bank | (gather_bank & {4{!collision}});
+  assign write_lost = collision && !head_forced;
+
+  assign gather_lost = collision && head_forced;
+
+  assign bank_write = write_bank & {4{!write_lost}};
+
+  assign bank_enable = bank_write | (gather_bank & {4{!gather_lost}});
 
-  assign write_grant = |write_bank;
+  assign write_grant = |write_bank && !write_lost;
 
-  assign gather_grant = |gather_bank && !collision;
+  assign gather_grant = |gather_bank && !gather_lost;
 
 endmodule
diff --git a/rtl/fpi_slice_write_queue.sv b/rtl/fpi_slice_write_queue.sv
index d25f10a..a52a3ac 100644
--- a/rtl/fpi_slice_write_queue.sv
+++ b/rtl/fpi_slice_write_queue.sv
@@ -10,7 +10,8 @@ module fpi_slice_write_queue (
   output logic [3:0]   head_bank,
   output logic [7:0]   head_address,
   output logic [127:0] head_data,
-  output logic [3:0]   occupancy
+  output logic [3:0]   occupancy,
+  output logic         head_forced
 );
 
   // the head register is one of the eight entries, the other seven wait behind it
@@ -31,6 +32,7 @@ module fpi_slice_write_queue (
   logic bypass;
   logic store;
   logic head_clk;
+  logic [4:0] head_age;
 
   assign incoming = {push_group, push_address, push_data};
 
@@ -42,13 +44,16 @@ module fpi_slice_write_queue (
   assign store = push && !bypass;
 
   // waiting entries
+  // A write is also copied into the free slot when it goes straight to the
+  // head behind a head that leaves on the same edge. The copy is never read,
+  // and the slot's clock gate then no longer waits for the arbitration.
   for (genvar j = 0; j < SLOTS; j++) begin : g_slot
     logic slot_clk;
     logic [WIDTH-1:0] slot;
 
     fpi_clock_gate u_gate (
       .clk         (clk),
-      .enable      (store && write_slot[j]),
+      .enable      (push && write_slot[j] && (stored || head_valid)),
       .test_enable (scan_en),
       .gated_clk   (slot_clk)
     );
@@ -109,4 +114,16 @@ module fpi_slice_write_queue (
     end
   end
 
+  // arbitrations lost by the head
+  // An age of 31 forces the head, which is then performed and clears the age,
+  // so the count never passes 31 and needs no saturation.
+  always_ff @(posedge clk) begin
+    if (!reset_n || head_free)
+      head_age <= 5'd0;
+    else
+      head_age <= head_age + 5'd1;
+  end
+
+  assign head_forced = (occupancy >= 4'd6) || (head_age == 5'd31);
+
 endmodule
