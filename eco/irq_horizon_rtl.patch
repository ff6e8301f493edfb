--- a/rtl/lovat_regs_fabric.sv
+++ b/rtl/lovat_regs_fabric.sv
@@ -39,11 +39,13 @@
 
   localparam int SLOW_EVENTS = 6;
   localparam int IRQ_SOURCES = 3;
+  localparam int IRQ_BITS = IRQ_SOURCES + 1;
+  localparam int EVENT_DROP_HORIZON = 3;
   localparam int SNAP_WORDS = 8;
   localparam int OCCUPANCY_W = 13;
   localparam int SNAP_W = 32 * SNAP_WORDS + OCCUPANCY_W;
   localparam int COUNTER_W = 64;
-  localparam logic [31:0] ID_VALUE = 32'h4C52_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C52_0110;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -182,10 +184,10 @@
   logic                   ctrl_enable_next;
   logic [SEGMENT_W-1:0]   start_segment_q;
   logic [SEGMENT_W-1:0]   start_segment_next;
-  logic [IRQ_SOURCES-1:0] irq_status_q;
-  logic [IRQ_SOURCES-1:0] irq_status_next;
-  logic [IRQ_SOURCES-1:0] irq_enable_q;
-  logic [IRQ_SOURCES-1:0] irq_enable_next;
+  logic [IRQ_BITS-1:0]    irq_status_q;
+  logic [IRQ_BITS-1:0]    irq_status_next;
+  logic [IRQ_BITS-1:0]    irq_enable_q;
+  logic [IRQ_BITS-1:0]    irq_enable_next;
   logic [COUNTER_W-1:0]   counter_q [SLOW_EVENTS];
   logic [COUNTER_W-1:0]   counter_next [SLOW_EVENTS];
   logic [31:0]            counter_high_q;
@@ -219,14 +221,15 @@
 
     irq_enable_next = irq_enable_q;
     if (write_irq_enable) begin
-      irq_enable_next = hwdata[IRQ_SOURCES-1:0];
+      irq_enable_next = hwdata[IRQ_BITS-1:0];
     end
 
+    // horizon drops set bit 3 on the edge at which DROPS_HORIZON counts them
     irq_status_next = irq_status_q;
     if (write_irq_status) begin
-      irq_status_next = irq_status_q & ~hwdata[IRQ_SOURCES-1:0];
+      irq_status_next = irq_status_q & ~hwdata[IRQ_BITS-1:0];
     end
-    irq_status_next = irq_status_next | flag_arrival;
+    irq_status_next = irq_status_next | {event_arrival_q[EVENT_DROP_HORIZON], flag_arrival};
 
     for (int i = 0; i < SLOW_EVENTS; i++) begin
       counter_next[i] = counter_q[i] + COUNTER_W'(event_arrival_q[i]);
@@ -350,8 +353,8 @@
         ADDR_CTRL: read_value = {31'd0, ctrl_enable_next};
         ADDR_START: read_value = {start_segment_next, 8'h00};
         ADDR_STATUS: read_value = status_value;
-        ADDR_IRQ_STATUS: read_value = {29'd0, irq_status_next};
-        ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
+        ADDR_IRQ_STATUS: read_value = {28'd0, irq_status_next};
+        ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable_next};
         ADDR_SNAPSHOT: read_value = {31'd0, snap_busy_view};
         default: read_value = '0;
       endcase
