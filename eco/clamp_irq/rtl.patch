diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -85,10 +85,11 @@
 
     localparam logic [31:0] BLOCK_ID = 32'h4551_4131;
 
-    logic [1:0]  irq_status;
-    logic [1:0]  irq_enable;
-    logic [1:0]  irq_status_next;
-    logic [1:0]  irq_enable_next;
+    logic [2:0]  irq_status;
+    logic [2:0]  irq_enable;
+    logic [2:0]  irq_status_next;
+    logic [2:0]  irq_enable_next;
+    logic        clamp_hit_event;
     logic        rb_half;
     logic [31:0][9:0] coef_low;
     logic [3:0][9:0] coef_high;
@@ -218,7 +219,7 @@
             ctle_target <= 12'd256;
             ctle_hysteresis <= 12'd0;
             ctle_enable <= 1'b0;
-            irq_enable <= 2'd0;
+            irq_enable <= 3'd0;
         end else if (write_ok && write_low) begin
             case (write_index)
                 CTRL: begin
@@ -247,7 +248,7 @@
                 end
                 IRQ_ENABLE: begin
                     if (write_strobe[0])
-                        irq_enable <= write_data[1:0];
+                        irq_enable <= write_data[2:0];
                 end
                 default: begin
                 end
@@ -288,20 +289,24 @@
             trigger_level <= 1'b0;
     end
 
+    // The clamp limited taps in the iteration that ends on this edge. CLAMP_COUNT is written on the core
+    // edge that ends the update, before iteration_event reaches this domain, and holds through the commit.
+    assign clamp_hit_event = iteration_event && clamp_count != 6'd0;
+
     // Set interrupt bits over clears on the same edge
     always_comb begin
         irq_status_next = irq_status;
         irq_enable_next = irq_enable;
         if (write_ok && write_low && write_index == IRQ_STATUS && write_strobe[0])
-            irq_status_next = irq_status & ~write_data[1:0];
+            irq_status_next = irq_status & ~write_data[2:0];
         if (write_ok && write_low && write_index == IRQ_ENABLE && write_strobe[0])
-            irq_enable_next = write_data[1:0];
-        irq_status_next = irq_status_next | {commit_event, iteration_event};
+            irq_enable_next = write_data[2:0];
+        irq_status_next = irq_status_next | {clamp_hit_event, commit_event, iteration_event};
     end
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            irq_status <= 2'd0;
+            irq_status <= 3'd0;
             irq <= 1'b0;
         end else begin
             irq_status <= irq_status_next;
@@ -344,8 +349,8 @@
                 CTRL: read_value = ctrl_word;
                 COMMAND: read_value = 32'd0;
                 STATUS: read_value = status_word;
-                IRQ_STATUS: read_value = {30'd0, irq_status};
-                IRQ_ENABLE: read_value = {30'd0, irq_enable};
+                IRQ_STATUS: read_value = {29'd0, irq_status};
+                IRQ_ENABLE: read_value = {29'd0, irq_enable};
                 ITERATIONS: read_value = {16'd0, iterations};
                 CORR_CYCLES: read_value = {16'd0, corr_cycles};
                 CAPTURE: read_value = capture_word;
