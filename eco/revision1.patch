--- a/rtl/ssbic.sv
+++ b/rtl/ssbic.sv
@@ -56,6 +56,7 @@
   logic [32:0] snapshot_sum;
   logic [40:0] snapshot_squares;
   logic [7:0]  snapshot_lost;
+  logic        commit_applied;
 
   logic        write_apply;
   logic [7:0]  write_start;
@@ -133,6 +134,7 @@
     .monitor_window     (monitor_window),
     .monitor_enable     (monitor_enable),
     .monitor_restart    (monitor_restart),
+    .commit_applied     (commit_applied),
     .travel_active      (travel_active),
     .travel_count       (travel_count)
   );
@@ -242,6 +244,7 @@
     .clk                  (clk),
     .rst_n                (core_rst_n),
     .joint_reset          (joint_reset),
+    .commit_applied       (commit_applied),
     .total_valid          (total_valid),
     .sample_total         (sample_total),
     .square_total         (square_total),
--- a/rtl/ssbic_commit_sync.sv
+++ b/rtl/ssbic_commit_sync.sv
@@ -22,6 +22,7 @@
   output logic [4:0]               monitor_window,
   output logic                     monitor_enable,
   output logic                     monitor_restart,
+  output logic                     commit_applied,
   output logic                     travel_active,
   output logic [5:0]               travel_count
 );
@@ -53,6 +54,9 @@
   assign apply = rst_n && pending && !travel_active;
   assign finish = rst_n && travel_active && travel_count == LAST_ARRIVAL;
 
+  // Metal revision 1: the lost-window count restarts with each applied commit
+  assign commit_applied = apply;
+
   // Acknowledge when the settings have reached the last row
   // Only a joint reset clears the acknowledge, and the ring side clears its
   // request then too. A core reset alone leaves it, so a cut commit is applied again.
--- a/rtl/ssbic_ring_node.sv
+++ b/rtl/ssbic_ring_node.sv
@@ -17,6 +17,8 @@
   output logic        read_busy
 );
 
+  localparam logic [7:0] REVISION_ADDRESS = 8'h21;
+
   logic       idle_seen;
   logic       receive_valid;
   logic [7:0] receive_data;
@@ -33,6 +35,7 @@
   logic       store;
   logic       forward_valid;
   logic [7:0] forward_data;
+  logic       revision_read;
 
   // Sample the ring input
   // After a reset, bytes count only once an idle cycle has been seen, so a
@@ -118,12 +121,19 @@
   // Fill placeholders of a read frame in passing
   assign read_address = write_start + {5'b00000, data_index[2:0]};
 
+  // Metal revision 1: REVISION at 0x21 reads 0x01. The register map reads 0 there, so a read
+  // of the address sets bit 0 of the byte that the node loads.
+  assign revision_read = replace && read_address == REVISION_ADDRESS;
+
   always_ff @(posedge ring_clk) begin
     if (replace) begin
       forward_data <= read_data;
     end else begin
       forward_data <= receive_data;
     end
+    if (revision_read) begin
+      forward_data[0] <= 1'b1;
+    end
     ring_out_data <= forward_data;
   end
 
--- a/rtl/ssbic_snapshot_sync.sv
+++ b/rtl/ssbic_snapshot_sync.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        joint_reset,
+  input  logic        commit_applied,
   input  logic        total_valid,
   input  logic [32:0] sample_total,
   input  logic [40:0] square_total,
@@ -49,8 +50,10 @@
   end
 
   // Count lost windows up to 255
+  // Metal revision 1: the count restarts on the clock edge at which the core applies a commit,
+  // with the monitor settings; a window lost in that cycle is not counted.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || commit_applied) begin
       lost_count <= '0;
     end else if (lose && lost_count != 8'hff) begin
       lost_count <= lost_count + 8'd1;
