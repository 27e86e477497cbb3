diff -ruN a/tb/ipsg_tb.sv b/tb/ipsg_tb.sv
--- a/tb/ipsg_tb.sv
+++ b/tb/ipsg_tb.sv
@@ -34,6 +34,8 @@
     localparam int FLAG_WRITE     = 'h040;
     localparam int FLAG_NO_ACCESS = 'h080;
     localparam int FLAG_DECOY     = 'h100;
+    localparam int FLAG_SWITCH    = 'h200;
+    localparam int FLAG_SETTLE    = 'h400;
 
     localparam int STREAM_OFF   = 0;
     localparam int STREAM_FULL  = 1;
@@ -314,6 +316,64 @@
         end
     end
 
+    // Edges of clk before reg_ack last rose. An edge of clk at the same
+    // instant counts as after the rise, so a verdict sampled there must
+    // already show the written value.
+    longint ack_rise_cycle = 0;
+    longint ack_rise_ps = 0;
+
+    always @(posedge reg_ack) begin
+        ack_rise_ps = now_ps();
+        ack_rise_cycle = clk_edges_before(ack_rise_ps);
+    end
+
+    // Edges of a CONTROL write, counted from the ports. Edge R is the reg_clk
+    // edge that first samples reg_req high with reg_ack low, and edge c the
+    // first clk edge after R + 1, where an edge at the same instant as R + 1
+    // is not after it. From R to c every key offered counts as a
+    // deny, so that the verdicts sampled at c + 5 and c + 6 both show
+    // MONITOR. A request that rose in a core reset or the table clear, or at
+    // the first edge after reg_rst_n rose, is not steered.
+    localparam int EDGE_TRAFFIC   = 0;
+    localparam int EDGE_CLEAR     = 1;
+    localparam int EDGE_REG_RESET = 2;
+
+    longint reg_edges = 0;
+    bit     request_seen = 1'b0;
+    bit     reg_reset_seen = 1'b1;
+    bit     edge_watch = 1'b0;
+    bit     edge_next = 1'b0;
+    int     edge_kind = EDGE_TRAFFIC;
+    longint edge_request = -1;
+    longint edge_core = -1;
+    longint edge_level_ps = -1;
+
+    always @(posedge reg_clk) begin
+        reg_edges++;
+        if (edge_next) begin
+            edge_level_ps = now_ps();
+            edge_core = clk_edges_by(edge_level_ps) + 1;
+            if (lookup.steer_open) lookup.steer_until = edge_core;
+            edge_next = 1'b0;
+        end
+        if (edge_watch && reg_req === 1'b1 && !request_seen && reg_ack === 1'b0) begin
+            edge_request = reg_edges;
+            edge_next = 1'b1;
+            edge_watch = 1'b0;
+            if (lookup.in_reset || lookup.clearing) begin
+                edge_kind = EDGE_CLEAR;
+            end else if (!reg_reset_seen) begin
+                edge_kind = EDGE_REG_RESET;
+            end else begin
+                edge_kind = EDGE_TRAFFIC;
+                lookup.steer_until = -1;
+                lookup.steer_open = lookup.switch_open;
+            end
+        end
+        request_seen = reg_req === 1'b1;
+        reg_reset_seen = reg_rst_n === 1'b1;
+    end
+
     // ------------------------------------------------------------------------
     // Register port protocol monitor
     // ------------------------------------------------------------------------
@@ -499,6 +559,7 @@
             clk_cycles(delay);
             #(period_ns * (0.2 + 0.1 * (seed % 5)));
             core_reset_pulse();
+            if (flags & FLAG_SETTLE) lookup.window = CLASS_POST;
             return;
         end
 
@@ -1031,6 +1092,173 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // CONTROL write in traffic
+    // ------------------------------------------------------------------------
+
+    // The verdict checker records, from the start of the group or from the
+    // last core reset, every verdict that counts as a deny, whose permit bit
+    // then shows MONITOR. Those sampled before reg_req rose hold the old
+    // value, those sampled after reg_ack rose the new one, and in between the
+    // value changes at most once. Each kind of miss is reported once, at its
+    // first edge. The switch lines give the deny verdicts sampled before the
+    // request, between request and acknowledge, and after the acknowledge.
+    int switch_first_least = 1 << 30;
+    int switch_first_most  = -1;
+    int edge_checks [0:3]  = '{0, 0, 0, 0};
+    int edge_met           = 0;
+    int edge_met_changes   = 0;
+    int edge_cleared       = 0;
+    int edge_skipped       = 0;
+
+    task automatic switch_write(input logic [11:0] address, input logic [31:0] data, input bit old_value);
+        bit          new_value = data[0];
+        logic [31:0] rdata;
+        longint      raised_ps = now_ps();
+        longint      request_cycle = clk_edges_by(raised_ps);
+        longint      first_new = -1;
+        longint      first_miss [0:3] = '{-1, -1, -1, -1};
+        int          misses [0:3] = '{0, 0, 0, 0};
+        int          early = 0;
+        int          middle = 0;
+        int          late = 0;
+        bit          switched = 1'b0;
+        int          at_edge [0:1] = '{-1, -1};
+        longint      clear_end;
+        int          errors_before;
+
+        edge_core = -1;
+        edge_watch = 1'b1;
+        access(1'b1, address, data, rdata, 1'b0);
+        clk_cycles(16);
+        lookup.switch_open = 1'b0;
+        lookup.steer_open = 1'b0;
+        edge_watch = 1'b0;
+        if (lookup.switch_overflow) fail("more deny verdicts in the group than the switch record holds");
+
+        // Misses: 0 old value wrong, 1 new value wrong, 2 change by a write of
+        // the same value, 3 change back
+        for (int index = 0; index < lookup.switch_count; index++) begin
+            longint sampled = lookup.switch_cycles[index] + 1;
+            bit     value = lookup.switch_values[index];
+            int     miss = -1;
+            if (sampled <= request_cycle) begin
+                early++;
+                if (value !== old_value) miss = 0;
+            end else if (sampled > ack_rise_cycle) begin
+                late++;
+                if (value !== new_value) miss = 1;
+            end else begin
+                middle++;
+                if (old_value === new_value && value !== old_value) miss = 2;
+            end
+            if (switched && value === old_value) miss = 3;
+            if (edge_core >= 0 && sampled == edge_core + 5) at_edge[0] = value;
+            if (edge_core >= 0 && sampled == edge_core + 6) at_edge[1] = value;
+            if (!switched && value === new_value && new_value !== old_value) begin
+                switched = 1'b1;
+                first_new = sampled;
+            end
+            if (miss >= 0) begin
+                if (misses[miss] == 0) first_miss[miss] = sampled;
+                misses[miss]++;
+            end
+        end
+
+        if (misses[0] > 0) begin
+            fail($sformatf("%0d deny verdicts sampled before reg_req rose (edge %0d) show MONITOR %b, from edge %0d",
+                           misses[0], request_cycle, ~old_value, first_miss[0]));
+        end
+        if (misses[1] > 0) begin
+            fail($sformatf("%0d deny verdicts sampled after reg_ack rose (edge %0d) show MONITOR %b, from edge %0d",
+                           misses[1], ack_rise_cycle, ~new_value, first_miss[1]));
+        end
+        if (misses[2] > 0) begin
+            fail($sformatf("a write of MONITOR %b over %b changed %0d deny verdicts, the first at edge %0d",
+                           new_value, old_value, misses[2], first_miss[2]));
+        end
+        if (misses[3] > 0) begin
+            fail($sformatf("MONITOR went back to %b at edge %0d after it changed at edge %0d",
+                           old_value, first_miss[3], first_new));
+        end
+        if (late == 0) fail("no deny verdict was sampled after reg_ack rose");
+        if (old_value !== new_value && !switched) fail("the CONTROL write changed no verdict");
+
+        if (switched) begin
+            int offset = int'(first_new - request_cycle);
+            if (offset < switch_first_least) switch_first_least = offset;
+            if (offset > switch_first_most) switch_first_most = offset;
+            $display("control switch %b to %b: request after edge %0d, first change at +%0d, acknowledge after +%0d (%0d, %0d, %0d)",
+                     old_value, new_value, request_cycle, offset, int'(ack_rise_cycle - request_cycle),
+                     early, middle, late);
+        end else begin
+            $display("control write %b over %b: no change (%0d, %0d, %0d)", new_value, old_value, early, middle, late);
+        end
+
+        // Edge of the change. In traffic the deny verdict sampled at c + 5
+        // holds the old value and the one sampled at c + 6 the new one. A
+        // write that waited at the core through the table clear reaches every
+        // key accepted after it.
+        clear_end = lookup.release_cycle + lookup.clear_length;
+        errors_before = errors;
+        if (edge_core < 0) begin
+            fail("no reg_clk edge sampled the request of the CONTROL write");
+        end else if (edge_kind == EDGE_TRAFFIC) begin
+            if (at_edge[0] < 0 || at_edge[1] < 0) begin
+                fail($sformatf("no deny verdict was sampled at edge %0d (c + %0d) of the CONTROL write",
+                               at_edge[0] < 0 ? edge_core + 5 : edge_core + 6, at_edge[0] < 0 ? 5 : 6));
+            end else if (at_edge[0] !== int'(old_value) || at_edge[1] !== int'(new_value)) begin
+                fail($sformatf("MONITOR %b over %b: deny verdicts sampled at edges %0d and %0d show %0d and %0d, expected %b and %b (c = %0d)",
+                               new_value, old_value, edge_core + 5, edge_core + 6, at_edge[0], at_edge[1],
+                               old_value, new_value, edge_core));
+            end else begin
+                edge_checks[{old_value, new_value}]++;
+                if (edge_level_ps % clock_ps == 0) begin
+                    edge_met++;
+                    if (old_value !== new_value) edge_met_changes++;
+                end
+            end
+
+            // The request is taken at the first rising edge of reg_clk after
+            // it rose, and reg_ack rises where the clock periods put it
+            if (edge_level_ps != raised_ps + 3 * REG_PERIOD_PS / 2) begin
+                fail($sformatf("the CONTROL write raised at %0d ps reached R + 1 at %0d ps, not at %0d ps",
+                               raised_ps, edge_level_ps, raised_ps + 3 * REG_PERIOD_PS / 2));
+            end else if (ack_rise_ps + REG_PERIOD_PS / 2 != raised_ps + ack_falls(raised_ps) * REG_PERIOD_PS) begin
+                fail($sformatf("the CONTROL write raised at %0d ps had reg_ack at %0d ps, the clock periods give %0d ps",
+                               raised_ps, ack_rise_ps,
+                               raised_ps + ack_falls(raised_ps) * REG_PERIOD_PS - REG_PERIOD_PS / 2));
+            end
+            if (errors != errors_before) begin
+                $display("control write %b over %b: request sampled at reg_clk edge %0d, c = %0d, missed at c + 5 or c + 6",
+                         new_value, old_value, edge_request, edge_core);
+            end else if (old_value !== new_value) begin
+                $display("control switch %b to %b: request sampled at reg_clk edge %0d, c = %0d, first change sampled at c + 6 = %0d, R + 1 %0d ps after a rising edge of clk",
+                         old_value, new_value, edge_request, edge_core, edge_core + 6, edge_level_ps % clock_ps);
+            end else begin
+                $display("control write %b over %b: request sampled at reg_clk edge %0d, c = %0d, no change at c + 5 and c + 6, R + 1 %0d ps after a rising edge of clk",
+                         new_value, old_value, edge_request, edge_core, edge_level_ps % clock_ps);
+            end
+        end else if (edge_kind == EDGE_CLEAR && edge_core + 2 <= clear_end) begin
+            for (int index = 0; index < lookup.switch_count; index++) begin
+                if (lookup.switch_values[index] !== new_value) begin
+                    fail($sformatf("the deny verdict sampled at edge %0d, after the table clear that ended at edge %0d, shows MONITOR %b before the waiting write of %b",
+                                   lookup.switch_cycles[index] + 1, clear_end, ~new_value, new_value));
+                    break;
+                end
+            end
+            if (errors == errors_before) edge_cleared++;
+            $display("control switch %b to %b: request sampled at reg_clk edge %0d in the table clear, c = %0d, clear ended at edge %0d, %s",
+                     old_value, new_value, edge_request, edge_core, clear_end,
+                     errors != errors_before ? "missed" : "every deny verdict after it changed");
+        end else begin
+            edge_skipped++;
+            $display("control switch %b to %b: request sampled at reg_clk edge %0d, %s, so no edge is predicted",
+                     old_value, new_value, edge_request,
+                     edge_kind == EDGE_REG_RESET ? "the first after reg_rst_n rose" : "late in the table clear");
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
     // Steps
     // ------------------------------------------------------------------------
 
@@ -1039,6 +1267,19 @@
     int key_count;
     int stash_depth;
 
+    // Clock cycles that a group's PRE and DURING windows take at most
+    localparam int SWITCH_LEAD = 24;
+    int switch_trials = 0;
+
+    function automatic bit group_has_switch(int first);
+        for (int index = first; index < MAX_STEPS; index++) begin
+            int flags = steps[index][183:172];
+            if (steps[index][191:184] == OP_WRITE && (flags & FLAG_SWITCH)) return 1'b1;
+            if (flags & FLAG_END) return 1'b0;
+        end
+        return 1'b0;
+    endfunction
+
     function automatic bit group_uses_engine(int first);
         for (int index = first; index < MAX_STEPS; index++) begin
             logic [191:0] step = steps[index];
@@ -1064,11 +1305,32 @@
         int          argument = step[23:0];
         logic [31:0] rdata;
         bit          special = op == OP_BURST || op == OP_COLLIDE || op == OP_CHECK_TALLY || op == OP_RACE;
+        bit          steered = (flags & FLAG_START) && op == OP_WRITE && (flags & FLAG_SWITCH) &&
+                               !(flags & FLAG_IMMEDIATE);
+        longint      raised_ps = -1;
+
+        // A CONTROL write in traffic opens its group early enough to wait for
+        // the falling edge of reg_clk that gives it its phase. The wait comes
+        // before the group, with the keys of the last one.
+        if (steered) begin
+            raised_ps = raise_for_phase(now_ps() + SWITCH_LEAD * clock_ps + REG_PERIOD_PS, trial_phase(switch_trials));
+            if (raised_ps < 0) begin
+                fail($sformatf("no falling edge of reg_clk gives CONTROL write %0d its phase", switch_trials));
+            end else begin
+                wait_until_ps(raised_ps - SWITCH_LEAD * clock_ps - REG_PERIOD_PS);
+            end
+            switch_trials++;
+        end
 
         if ((flags & FLAG_START) && keys_in_block > 0) begin
             lookup.block_start = first_key;
             lookup.block_count = keys_in_block;
         end
+        if (flags & FLAG_START) begin
+            lookup.switch_count = 0;
+            lookup.switch_overflow = 1'b0;
+            lookup.switch_open = group_has_switch(step_index);
+        end
         if ((flags & FLAG_START) && !special && !(flags & FLAG_QUIET)) begin
             lookup.engine_window = group_uses_engine(step_index);
             lookup.window = CLASS_PRE;
@@ -1083,7 +1345,17 @@
                 if (flags & FLAG_QUIET) quiet();
                 if (!(flags & FLAG_IMMEDIATE) || core_reset_last) @(negedge reg_clk);
                 core_reset_last = 1'b0;
-                access(op == OP_WRITE, address, data, rdata, measure);
+                if (op == OP_WRITE && (flags & FLAG_SWITCH)) begin
+                    if (raised_ps >= 0) begin
+                        while (now_ps() < raised_ps) @(negedge reg_clk);
+                        if (now_ps() != raised_ps) begin
+                            fail($sformatf("the CONTROL write was raised at %0d ps, not at %0d ps", now_ps(), raised_ps));
+                        end
+                    end
+                    switch_write(address, data, expected_value[0]);
+                end else begin
+                    access(op == OP_WRITE, address, data, rdata, measure);
+                end
                 if (op == OP_READ) check_read(address, rdata, expected_value, mask, (flags & FLAG_ALT) != 0, data);
                 if (op == OP_WRITE && address >= ADDR_DENY_COUNT && address < ADDR_DENY_COUNT + PORTS) begin
                     lookup.tally[address - ADDR_DENY_COUNT] = 0;
@@ -1225,6 +1497,20 @@
                 $display("measured over %0d frames", lookup.frame_count);
             end
         end
+        if (switch_first_most >= 0) begin
+            $display("control switches: first changed verdict %0d to %0d edges after reg_req rose",
+                     switch_first_least, switch_first_most);
+            $display("control switch edges: %0d of 0 to 1, %0d of 1 to 0, %0d of 0 over 0, %0d of 1 over 1 checked at c + 5 and c + 6, %0d after a table clear, %0d not predicted",
+                     edge_checks[1], edge_checks[2], edge_checks[0], edge_checks[3], edge_cleared, edge_skipped);
+            $display("control switch edges with R + 1 on a rising edge of clk: %0d, %0d of them changes", edge_met,
+                     edge_met_changes);
+            if (edge_checks[1] == 0 || edge_checks[2] == 0) begin
+                fail("the CONTROL switches in traffic lack a write of 0 to 1 or of 1 to 0 checked at its edge");
+            end
+            if (reg_residue_ps == 0 && edge_met_changes == 0) begin
+                fail("no CONTROL switch had R + 1 on a rising edge of clk, although the run's offset allows it");
+            end
+        end
         if (lookup.verdicts == 0) fail("no verdict was checked");
         if (errors + lookup.errors == 0) begin
             $display("BENCH PASS");
diff -ruN a/tb/ipsg_tb_lookup.sv b/tb/ipsg_tb_lookup.sv
--- a/tb/ipsg_tb_lookup.sv
+++ b/tb/ipsg_tb_lookup.sv
@@ -55,8 +55,15 @@
     bit          anchor_armed  = 1'b0;
     int          step_note     = 0;
     int          record_port   = -1;
+    bit          switch_open   = 1'b0;
     int unsigned random_state  = 32'h1234_5678;
 
+    // Switch edges: while steer_open is set, up to the key accepted at edge
+    // steer_until (-1 for no limit yet), every key offered is a line of the
+    // block that counts as a deny
+    bit          steer_open    = 1'b0;
+    longint      steer_until   = -1;
+
     // Clear race: line race_line of the block on every cycle, and line 0
     // instead at cycle race_at or with race_every. race_left counts the
     // keys still to offer, or is -1 for no limit.
@@ -84,6 +91,10 @@
     int unsigned tally [0:PORTS-1];
     longint      record_cycles [0:RECORD_SIZE-1];
     int          record_count   = 0;
+    longint      switch_cycles [0:RECORD_SIZE-1];
+    bit          switch_values [0:RECORD_SIZE-1];
+    int          switch_count   = 0;
+    bit          switch_overflow = 1'b0;
     longint      frame_count    = 0;
     longint      frame_accepts  = 0;
 
@@ -99,6 +110,7 @@
     int          held_line    = 0;
     int          last_start   = -1;
     int          last_count   = -1;
+    int          steer_position = 0;
     logic [13:0] next_tag     = 14'd0;
     logic [15:0] ready_history = 16'hFFFF;
     int          history_fill = 0;
@@ -151,8 +163,8 @@
             if (!option[0]) continue;
             if (expectation == CLASS_PRE && !option[17]) continue;
             if (expectation == CLASS_POST && !option[16]) continue;
-            text = {text, $sformatf(" {permit %b hit %b parity %b sources %b priority %0d}",
-                                    option[1], option[2], option[3], option[15:8], option[7:4])};
+            text = {text, $sformatf(" {permit %b hit %b parity %b sources %b priority %0d counted %b}",
+                                    option[1], option[2], option[3], option[15:8], option[7:4], option[18])};
         end
         return text;
     endfunction
@@ -171,6 +183,35 @@
         return 1'b0;
     endfunction
 
+    // Option [18] marks a verdict that the port's deny counter counts. With
+    // MONITOR set it is the only sign of a deny, since permit is 1.
+    function automatic bit counted_option(logic [271:0] line, int expectation, logic [23:0] verdict);
+        for (int slot = 0; slot < 8; slot++) begin
+            logic [19:0] option = line[159 - 20 * slot -: 20];
+            if (!option[0]) continue;
+            if (expectation == CLASS_PRE && !option[17]) continue;
+            if (expectation == CLASS_POST && !option[16]) continue;
+            if (verdict[0] === option[1] && verdict[1] === option[2] && verdict[2] === option[3] &&
+                verdict[9:6] === option[7:4] && option[8 + verdict[5:3]] === 1'b1) begin
+                return option[18];
+            end
+        end
+        return 1'b0;
+    endfunction
+
+    // A line whose every verdict option counts as a deny, so that its
+    // verdict shows MONITOR whenever it is judged
+    function automatic bit always_counted(logic [271:0] line);
+        bit present = 1'b0;
+        for (int slot = 0; slot < 8; slot++) begin
+            logic [19:0] option = line[159 - 20 * slot -: 20];
+            if (!option[0]) continue;
+            if (!option[18]) return 1'b0;
+            present = 1'b1;
+        end
+        return present;
+    endfunction
+
     function automatic bit content_allowed(logic [271:0] line, int expectation, logic [23:0] verdict);
         for (int slot = 0; slot < 8; slot++) begin
             logic [19:0] option = line[159 - 20 * slot -: 20];
@@ -235,6 +276,7 @@
             pending        = 0;
             holding        = 1'b0;
             advanced_start = -1;
+            switch_count   = 0;
             for (int port = 0; port < PORTS; port++) begin
                 tally[port] = 0;
             end
@@ -275,6 +317,7 @@
                 logic [13:0] tag = queue_tag[queue_head];
                 longint      latency = cycle - queue_cycle[queue_head];
                 logic [5:0]  port = keys[line_index][160 + 97 -: 6];
+                bit          counted = counted_option(keys[line_index], expectation, verdict_data);
                 queue_head = (queue_head + 1) % QUEUE_SIZE;
                 pending--;
                 verdicts++;
@@ -294,7 +337,16 @@
                              line_index < block_start + block_count) begin
                     check_order(line_index, verdict_data);
                 end
-                if (verdict_data[0] === 1'b0 && port < PORTS) tally[port]++;
+                if ((verdict_data[0] === 1'b0 || counted) && port < PORTS) tally[port]++;
+                if (switch_open && counted) begin
+                    if (switch_count < RECORD_SIZE) begin
+                        switch_cycles[switch_count] = cycle;
+                        switch_values[switch_count] = verdict_data[0];
+                        switch_count++;
+                    end else begin
+                        switch_overflow = 1'b1;
+                    end
+                end
                 if (int'(port) == record_port && record_count < RECORD_SIZE) begin
                     record_cycles[record_count] = cycle;
                     record_count++;
@@ -344,7 +396,9 @@
             last_start = block_start;
             last_count = block_count;
             position   = 0;
+            steer_position = 0;
         end
+        if (steer_open && steer_until >= 0 && cycle + 1 > steer_until) steer_open = 1'b0;
         if (started && !in_reset && block_count > 0) begin
             case (stream_mode)
                 STREAM_FULL:  offer = 1'b1;
@@ -364,6 +418,22 @@
         if (!holding && stream_mode == STREAM_RACE) begin
             held_line = block_start + ((race_every || cycle + 1 == race_at) ? 0 : race_line);
             holding   = 1'b1;
+        end else if (!holding && steer_open) begin
+            held_line = -1;
+            for (int index = 0; index < block_count && held_line < 0; index++) begin
+                int line_index = block_start + (steer_position + index) % block_count;
+                if (always_counted(keys[line_index])) begin
+                    held_line = line_index;
+                    steer_position = (steer_position + index + 1) % block_count;
+                end
+            end
+            if (held_line < 0) begin
+                fail("no key of the block counts as a deny, so none can be placed at a CONTROL switch");
+                steer_open = 1'b0;
+                held_line = block_start + position;
+                position  = (position + 1) % block_count;
+            end
+            holding = 1'b1;
         end else if (!holding) begin
             held_line = block_start + position;
             position  = (position + 1) % block_count;
