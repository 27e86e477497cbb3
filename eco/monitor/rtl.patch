diff -ruN a/rtl/ipsg.sv b/rtl/ipsg.sv
--- a/rtl/ipsg.sv
+++ b/rtl/ipsg.sv
@@ -124,6 +124,7 @@
     logic                   access_done;
     logic [31:0]            access_rdata;
     logic [51:0]            port_enable;
+    logic                   monitor;
     logic                   cmd_start;
     logic [3:0]             cmd_opcode;
     logic [1:0]             cmd_way;
@@ -307,8 +308,9 @@
         .stash_prefix         (stash_prefix),
         .stash_from_in_flight (stash_from_in_flight),
         .port_enable          (port_enable),
+        .monitor              (monitor),
         .verdict_valid        (verdict_valid),
-        .verdict_data         (verdict_data),
+        .verdict_out          (verdict_data),
         .deny_valid           (deny_valid),
         .deny_port            (deny_port)
     );
@@ -351,6 +353,7 @@
         .access_done     (access_done),
         .access_rdata    (access_rdata),
         .port_enable     (port_enable),
+        .monitor         (monitor),
         .cmd_start       (cmd_start),
         .cmd_opcode      (cmd_opcode),
         .cmd_way         (cmd_way),
diff -ruN a/rtl/ipsg_registers.sv b/rtl/ipsg_registers.sv
--- a/rtl/ipsg_registers.sv
+++ b/rtl/ipsg_registers.sv
@@ -17,6 +17,7 @@
     output logic [31:0]  access_rdata,
 
     output logic [51:0]  port_enable,
+    output logic         monitor,
 
     output logic         cmd_start,
     output logic [3:0]   cmd_opcode,
@@ -49,6 +50,7 @@
     localparam logic [11:0] ADDR_PARAMS         = 12'h001;
     localparam logic [11:0] ADDR_PORT_ENABLE_LO = 12'h004;
     localparam logic [11:0] ADDR_PORT_ENABLE_HI = 12'h005;
+    localparam logic [11:0] ADDR_CONTROL        = 12'h006;
     localparam logic [11:0] ADDR_ENTRY_W0_LO    = 12'h008;
     localparam logic [11:0] ADDR_ENTRY_W0_HI    = 12'h009;
     localparam logic [11:0] ADDR_ENTRY_W1_LO    = 12'h00A;
@@ -64,7 +66,7 @@
     localparam int          COUNTERS            = 52;
 
     localparam logic [31:0] ID_VALUE            = 32'h4950_5347;
-    localparam logic [31:0] PARAMS_VALUE        = {16'd256, 8'd4, 3'd0, 5'(STASH_DEPTH)};
+    localparam logic [31:0] PARAMS_VALUE        = {16'd256, 8'd4, 2'd0, 1'b1, 5'(STASH_DEPTH)};
 
     localparam logic [3:0]  OPCODE_READ_WAY     = 4'd4;
     localparam logic [3:0]  OPCODE_READ_STASH   = 4'd5;
@@ -124,6 +126,22 @@
     assign port_enable = {port_enable_high, port_enable_low};
 
     // ------------------------------------------------------------------------
+    // Control
+    // ------------------------------------------------------------------------
+
+    logic control_monitor;
+
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            control_monitor <= 1'b0;
+        end else if (write_strobe && (access_addr == ADDR_CONTROL)) begin
+            control_monitor <= access_wdata[0];
+        end
+    end
+
+    assign monitor = control_monitor;
+
+    // ------------------------------------------------------------------------
     // Command operand
     // ------------------------------------------------------------------------
 
@@ -314,6 +332,7 @@
                 ADDR_PARAMS:         read_value = PARAMS_VALUE;
                 ADDR_PORT_ENABLE_LO: read_value = port_enable_low;
                 ADDR_PORT_ENABLE_HI: read_value = {12'd0, port_enable_high};
+                ADDR_CONTROL:        read_value = {31'd0, control_monitor};
                 ADDR_ENTRY_W0_LO:    read_value = operand[0];
                 ADDR_ENTRY_W0_HI:    read_value = operand[1];
                 ADDR_ENTRY_W1_LO:    read_value = operand[2];
diff -ruN a/rtl/ipsg_resolve.sv b/rtl/ipsg_resolve.sv
--- a/rtl/ipsg_resolve.sv
+++ b/rtl/ipsg_resolve.sv
@@ -27,9 +27,10 @@
     input  logic            stash_from_in_flight,
 
     input  logic [51:0]     port_enable,
+    input  logic            monitor,
 
     output logic            verdict_valid,
-    output logic [23:0]     verdict_data,
+    output logic [23:0]     verdict_out,
     output logic            deny_valid,
     output logic [5:0]      deny_port
 );
@@ -124,6 +125,8 @@
     logic [2:0] verdict_source;
     logic       parity_error;
 
+    logic [23:0] verdict_data;
+
     assign port_known   = port < 6'(PORT_COUNT);
     assign port_guarded = port_known && port_enable[port];
     assign parity_error = |way_parity_fail;
@@ -162,4 +165,26 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Monitor mode
+    // ------------------------------------------------------------------------
+
+    logic monitor_sampled;
+    logic released;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            monitor_sampled <= 1'b0;
+        end else begin
+            monitor_sampled <= monitor;
+        end
+    end
+
+    // Every guarded key that the revised rule denies leaves with permit set,
+    // and the deny counters still count it. The term is applied after the
+    // registers, off the resolve path, so a held verdict shows the stored
+    // permit while deny_valid is low.
+    assign released    = verdict_data[0] || (monitor_sampled && deny_valid);
+    assign verdict_out = {verdict_data[23:1], released};
+
 endmodule
