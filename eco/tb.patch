diff -ruN a/tb/ipsg_tb.sv b/tb/ipsg_tb.sv
--- a/tb/ipsg_tb.sv
+++ b/tb/ipsg_tb.sv
@@ -22,6 +22,7 @@
     localparam logic [7:0] OP_COLLIDE     = 8'h07;
     localparam logic [7:0] OP_CHECK_TALLY = 8'h08;
     localparam logic [7:0] OP_STREAM      = 8'h09;
+    localparam logic [7:0] OP_RACE        = 8'h0A;
     localparam logic [7:0] OP_HEADER      = 8'hFE;
     localparam logic [7:0] OP_END         = 8'hFF;
 
@@ -37,6 +38,7 @@
     localparam int STREAM_OFF   = 0;
     localparam int STREAM_FULL  = 1;
     localparam int STREAM_BURST = 3;
+    localparam int STREAM_RACE  = 4;
 
     localparam int CLASS_PRE    = 0;
     localparam int CLASS_DURING = 1;
@@ -48,6 +50,7 @@
 
     localparam logic [11:0] ADDR_PARAMS     = 12'h001;
     localparam logic [11:0] ADDR_COMMAND    = 12'h00C;
+    localparam logic [11:0] ADDR_PARITY_STATUS = 12'h00E;
     localparam logic [11:0] ADDR_DENY_COUNT = 12'h100;
 
     localparam int    PORTS          = 52;
@@ -67,6 +70,7 @@
     real period_ns = 7.14;
     real watchdog_ns = 6000000.0;
     string test_name = "workload";
+    string cases_folder = "tests/cases";
     int unsigned seed = 1;
 
     logic clk = 1'b0;
@@ -110,6 +114,7 @@
         longint start_ps;
 
         void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("cases=%s", cases_folder));
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("period_ns=%f", period_ns));
         void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
@@ -957,6 +962,75 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Parity status clear raced against a failing lookup
+    // ------------------------------------------------------------------------
+
+    // Key line 2 fails first and is latched, then a stream of line 1, which
+    // never fails, carries one key of line 0 (or line 0 on every cycle)
+    // across a clearing write. The edge at which the write lands is not
+    // visible at the ports, so the status must read as line 0's failure
+    // or as cleared, never as line 2's, and a sweep of offsets must see both.
+    int race_cleared = 0;
+    int race_taken = 0;
+
+    task automatic race_step(input logic [191:0] step);
+        logic [31:0] taken = step[159:128];
+        logic [31:0] old = step[127:96];
+        int          offset = step[15:0];
+        bit          every = step[16];
+        bit          last = step[17];
+        logic [31:0] rdata;
+
+        quiet();
+        @(negedge reg_clk);
+        access(1'b1, ADDR_PARITY_STATUS, random_word(), rdata, 1'b0);
+        lookup.window = CLASS_PRE;
+        lookup.race_line = 2;
+        lookup.race_at = -1;
+        lookup.race_every = 1'b0;
+        lookup.race_left = 1;
+        lookup.stream_mode = STREAM_RACE;
+        while (lookup.race_left != 0) @(negedge clk);
+        quiet();
+
+        lookup.race_line = 1;
+        lookup.race_every = every;
+        lookup.race_left = -1;
+        lookup.stream_mode = STREAM_RACE;
+        clk_cycles(4);
+        @(negedge reg_clk);
+        lookup.race_at = lookup.cycle + 1 + offset;
+        @(negedge reg_clk);
+        access(1'b1, ADDR_PARITY_STATUS, random_word(), rdata, 1'b0);
+        clk_cycles(8);
+        quiet();
+        lookup.race_at = -1;
+        lookup.race_every = 1'b0;
+
+        @(negedge reg_clk);
+        access(1'b0, ADDR_PARITY_STATUS, 32'd0, rdata, 1'b0);
+        if (every) begin
+            check_read(ADDR_PARITY_STATUS, rdata, taken, 32'hFFFF_FFFF, 1'b0, 32'd0);
+        end else begin
+            check_read(ADDR_PARITY_STATUS, rdata, taken, 32'hFFFF_FFFF, 1'b1, 32'd0);
+            if (rdata === taken) race_taken++;
+            if (rdata === 32'd0) race_cleared++;
+        end
+        if (rdata === old) fail($sformatf("the parity status kept %h over its clear", old));
+        if (last) begin
+            if (race_taken == 0 || race_cleared == 0) begin
+                fail($sformatf("the clear race gave %0d taken and %0d cleared, so it missed the clearing edge",
+                               race_taken, race_cleared));
+            end else begin
+                $display("clear race: %0d offsets taken, %0d cleared", race_taken, race_cleared);
+            end
+            race_taken = 0;
+            race_cleared = 0;
+        end
+        resume();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Steps
     // ------------------------------------------------------------------------
 
@@ -989,7 +1063,7 @@
         int          keys_in_block = step[39:24];
         int          argument = step[23:0];
         logic [31:0] rdata;
-        bit          special = op == OP_BURST || op == OP_COLLIDE || op == OP_CHECK_TALLY;
+        bit          special = op == OP_BURST || op == OP_COLLIDE || op == OP_CHECK_TALLY || op == OP_RACE;
 
         if ((flags & FLAG_START) && keys_in_block > 0) begin
             lookup.block_start = first_key;
@@ -1036,6 +1110,7 @@
                 collide_step(step);
                 resume();
             end
+            OP_RACE: race_step(step);
             OP_CHECK_TALLY: begin
                 quiet();
                 for (int port = 0; port < PORTS; port++) begin
@@ -1105,7 +1180,7 @@
         @(negedge reg_clk);
         access(1'b0, ADDR_PARAMS, 32'd0, params, 1'b0);
         stash_depth = params[4:0];
-        folder = $sformatf("tests/cases/depth%0d", stash_depth);
+        folder = $sformatf("%s/depth%0d", cases_folder, stash_depth);
         for (int index = 0; index < MAX_STEPS; index++) steps[index] = '0;
         $readmemh({folder, "/", test_name, ".steps.hex"}, steps);
         lookup.key_file = {folder, "/", test_name, ".keys.hex"};
diff -ruN a/tb/ipsg_tb_lookup.sv b/tb/ipsg_tb_lookup.sv
--- a/tb/ipsg_tb_lookup.sv
+++ b/tb/ipsg_tb_lookup.sv
@@ -28,6 +28,7 @@
     localparam int STREAM_FULL  = 1;
     localparam int STREAM_GAPS  = 2;
     localparam int STREAM_BURST = 3;
+    localparam int STREAM_RACE  = 4;
 
     localparam int PORTS         = 52;
     localparam int LATENCY       = 5;
@@ -56,6 +57,14 @@
     int          record_port   = -1;
     int unsigned random_state  = 32'h1234_5678;
 
+    // Clear race: line race_line of the block on every cycle, and line 0
+    // instead at cycle race_at or with race_every. race_left counts the
+    // keys still to offer, or is -1 for no limit.
+    int          race_line     = 1;
+    longint      race_at       = -1;
+    bit          race_every    = 1'b0;
+    int          race_left     = 0;
+
     // ------------------------------------------------------------------------
     // State read by the sequencer
     // ------------------------------------------------------------------------
@@ -341,6 +350,7 @@
                 STREAM_FULL:  offer = 1'b1;
                 STREAM_GAPS:  offer = holding || (next_random() % 4 != 0);
                 STREAM_BURST: offer = burst_left > 0;
+                STREAM_RACE:  offer = race_left != 0;
                 default:      offer = 1'b0;
             endcase
         end
@@ -351,7 +361,10 @@
             ring_accept[(cycle + 1) % RING_SIZE] = 1'b0;
             return;
         end
-        if (!holding) begin
+        if (!holding && stream_mode == STREAM_RACE) begin
+            held_line = block_start + ((race_every || cycle + 1 == race_at) ? 0 : race_line);
+            holding   = 1'b1;
+        end else if (!holding) begin
             held_line = block_start + position;
             position  = (position + 1) % block_count;
             holding   = 1'b1;
@@ -375,6 +388,7 @@
             next_tag = next_tag + 14'd1;
             holding  = 1'b0;
             if (stream_mode == STREAM_BURST) burst_left--;
+            if (stream_mode == STREAM_RACE && race_left > 0) race_left--;
         end
     endtask
 
