diff -ruN a/rtl/ipsg.sv b/rtl/ipsg.sv
--- a/rtl/ipsg.sv
+++ b/rtl/ipsg.sv
@@ -363,6 +363,9 @@
         .read_entry      (read_entry),
         .stash_count     (stash_count),
         .parity_seen     (parity_seen),
+        .parity_fail     (way_parity_fail),
+        .bucket_a        (way_bucket[0]),
+        .bucket_b        (way_bucket[2]),
         .counter_index   (counter_index),
         .counter_clear   (counter_clear),
         .counter_value   (counter_value)
diff -ruN a/rtl/ipsg_compare.sv b/rtl/ipsg_compare.sv
--- a/rtl/ipsg_compare.sv
+++ b/rtl/ipsg_compare.sv
@@ -64,9 +64,10 @@
     assign free  = !bad && !entry_valid(read_data);
     assign equal = !bad && match.equal;
 
-    // The bucket and the parity result are registered here for the later
-    // fail-closed parity status, which sits beside this stage. Nothing reads
-    // the bucket yet, so it carries a keep attribute through synthesis.
+    // The bucket and the parity result are registered here for the
+    // fail-closed parity status, which sits beside this stage. The status
+    // reads the bucket of ways 0 and 2 only, so the register carries a keep
+    // attribute through synthesis.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             hit          <= 1'b0;
diff -ruN a/rtl/ipsg_registers.sv b/rtl/ipsg_registers.sv
--- a/rtl/ipsg_registers.sv
+++ b/rtl/ipsg_registers.sv
@@ -31,6 +31,11 @@
     input  logic [4:0]   stash_count,
     input  logic         parity_seen,
 
+    // Compare stage of the lookup at edge 4
+    input  logic [3:0]   parity_fail,
+    input  logic [7:0]   bucket_a,
+    input  logic [7:0]   bucket_b,
+
     output logic [5:0]   counter_index,
     output logic         counter_clear,
     input  logic [31:0]  counter_value
@@ -214,6 +219,47 @@
     end
 
     // ------------------------------------------------------------------------
+    // Parity status
+    // ------------------------------------------------------------------------
+
+    logic       parity_failure;
+    logic       parity_status_clear;
+    logic       parity_capture;
+    logic [1:0] failing_way;
+    logic [7:0] failing_bucket;
+    logic       parity_status_valid;
+    logic [1:0] parity_status_way;
+    logic [7:0] parity_status_bucket;
+
+    assign parity_failure      = |parity_fail;
+    assign parity_status_clear = write_strobe && (access_addr == ADDR_PARITY_STATUS);
+
+    // Lowest failing way, with the bucket of its group
+    assign failing_way[1] = !parity_fail[0] && !parity_fail[1];
+    assign failing_way[0] = !parity_fail[0] && (parity_fail[1] || !parity_fail[2]);
+    assign failing_bucket = failing_way[1] ? bucket_b : bucket_a;
+
+    // Only the first failure after a clear is kept. A failure at the edge
+    // of the clearing write is taken, so that no failure goes unreported.
+    // The clear drops the valid bit alone, and the read leg shows way and
+    // bucket only while it is set.
+    assign parity_capture = parity_failure && (!parity_status_valid || parity_status_clear);
+
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            parity_status_valid  <= 1'b0;
+            parity_status_way    <= 2'd0;
+            parity_status_bucket <= 8'd0;
+        end else begin
+            parity_status_valid <= parity_failure || (parity_status_valid && !parity_status_clear);
+            if (parity_capture) begin
+                parity_status_way    <= failing_way;
+                parity_status_bucket <= failing_bucket;
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Entry read-back
     // ------------------------------------------------------------------------
 
@@ -275,7 +321,8 @@
                 ADDR_COMMAND:        read_value = {16'd0, cmd_bucket, 2'd0, cmd_way, cmd_opcode};
                 ADDR_STATUS:         read_value = {15'd0, status_parity_seen, 3'd0, stash_count,
                                                    status_moves, status_result};
-                ADDR_PARITY_STATUS:  read_value = 32'd0;
+                ADDR_PARITY_STATUS:  read_value = parity_status_valid ? {21'd0, 1'b1, parity_status_way,
+                                                                         parity_status_bucket} : 32'd0;
                 ADDR_READ_W0_LO:     read_value = read_back[31:0];
                 ADDR_READ_W0_HI:     read_value = read_back[63:32];
                 ADDR_READ_W1_LO:     read_value = read_back[95:64];
diff -ruN a/rtl/ipsg_resolve.sv b/rtl/ipsg_resolve.sv
--- a/rtl/ipsg_resolve.sv
+++ b/rtl/ipsg_resolve.sv
@@ -117,6 +117,7 @@
 
     logic       port_known;
     logic       port_guarded;
+    logic       decided;
     logic       permit;
     logic       matched;
     logic [3:0] verdict_priority;
@@ -127,17 +128,21 @@
     assign port_guarded = port_known && port_enable[port];
     assign parity_error = |way_parity_fail;
 
+    // Fail-closed parity: a bad word in any way read overrides every hit,
+    // the stash and the in-flight register included
+    assign decided = any_hit && !parity_error;
+
     always_comb begin
         if (!port_known) begin
             permit = 1'b0;
         end else if (!port_guarded) begin
             permit = 1'b1;
         end else begin
-            permit = any_hit && best_action;
+            permit = decided && best_action;
         end
     end
 
-    assign matched          = port_guarded && any_hit;
+    assign matched          = port_guarded && decided;
     assign verdict_priority = matched ? best_priority : 4'd0;
     assign verdict_source   = matched ? best_source : SOURCE_NONE;
 
