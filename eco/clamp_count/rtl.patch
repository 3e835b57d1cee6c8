diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -59,7 +59,8 @@
     input  logic [19:0]  lf_energy,
     input  logic [79:0]  level_sum,
     input  logic [55:0]  level_count,
-    input  logic [4:0]   ctle_peak
+    input  logic [4:0]   ctle_peak,
+    input  logic [5:0]   clamp_count
 );
 
     localparam logic [5:0] ID = 6'h00;
@@ -76,6 +77,7 @@
     localparam logic [5:0] DEADZONE = 6'h0B;
     localparam logic [5:0] CTLE_TARGET = 6'h0C;
     localparam logic [5:0] CTLE_CTRL = 6'h0D;
+    localparam logic [5:0] CLAMP_COUNT = 6'h0E;
     localparam logic [5:0] HF_ENERGY = 6'h10;
     localparam logic [5:0] LF_ENERGY = 6'h11;
     localparam logic [5:0] LEVEL_SUM = 6'h14;
@@ -146,9 +148,10 @@
         if (write_low) begin
             case (write_index)
                 ID, CTRL, COMMAND, STATUS, IRQ_STATUS, IRQ_ENABLE, ITERATIONS, CORR_CYCLES,
-                CAPTURE, TRIGGER, UPDATE, DEADZONE, CTLE_TARGET, CTLE_CTRL, HF_ENERGY,
-                LF_ENERGY, LEVEL_SUM, LEVEL_SUM + 6'd1, LEVEL_SUM + 6'd2, LEVEL_SUM + 6'd3,
-                LEVEL_COUNT, LEVEL_COUNT + 6'd1, LEVEL_COUNT + 6'd2, LEVEL_COUNT + 6'd3:
+                CAPTURE, TRIGGER, UPDATE, DEADZONE, CTLE_TARGET, CTLE_CTRL, CLAMP_COUNT,
+                HF_ENERGY, LF_ENERGY, LEVEL_SUM, LEVEL_SUM + 6'd1, LEVEL_SUM + 6'd2,
+                LEVEL_SUM + 6'd3, LEVEL_COUNT, LEVEL_COUNT + 6'd1, LEVEL_COUNT + 6'd2,
+                LEVEL_COUNT + 6'd3:
                     write_mapped = 1'b1;
                 default:
                     write_mapped = 1'b0;
@@ -351,6 +354,10 @@
                 DEADZONE: read_value = deadzone_word;
                 CTLE_TARGET: read_value = target_word;
                 CTLE_CTRL: read_value = ctle_ctrl_word;
+                CLAMP_COUNT: begin
+                    read_value = {26'd0, clamp_count};
+                    read_error = busy;
+                end
                 HF_ENERGY: begin
                     read_value = {12'd0, hf_energy};
                     read_error = busy;
diff -ru a/rtl/coua_eqa.sv b/rtl/coua_eqa.sv
--- a/rtl/coua_eqa.sv
+++ b/rtl/coua_eqa.sv
@@ -213,6 +213,7 @@
     logic [359:0] commit_bank;
     logic         commit_done;
     logic         commit_idle;
+    logic [5:0]   clamp_count;
 
     correlator #(
         .LANES (LANES)
@@ -250,7 +251,8 @@
         .commit_ack     (commit_ack),
         .commit_bank    (commit_bank),
         .commit_done    (commit_done),
-        .commit_idle    (commit_idle)
+        .commit_idle    (commit_idle),
+        .clamp_count    (clamp_count)
     );
 
     coef_port u_coef_port (
@@ -499,7 +501,8 @@
         .lf_energy            (lf_energy),
         .level_sum            (level_sum),
         .level_count          (level_count),
-        .ctle_peak            (afe_ctle_peak)
+        .ctle_peak            (afe_ctle_peak),
+        .clamp_count          (clamp_count)
     );
 
 endmodule
diff -ru a/rtl/tap_update.sv b/rtl/tap_update.sv
--- a/rtl/tap_update.sv
+++ b/rtl/tap_update.sv
@@ -20,7 +20,8 @@
     input  logic         commit_ack,
     output logic [359:0] commit_bank,
     output logic         commit_done,
-    output logic         commit_idle
+    output logic         commit_idle,
+    output logic [5:0]   clamp_count
 );
 
     logic updating;
@@ -52,6 +53,8 @@
     logic signed [11:0] leak_up;
     logic signed [11:0] limit_high;
     logic signed [11:0] clamp_sum;
+    logic clamp_limits;
+    logic [5:0] clamp_tally;
 
     logic bank_write;
     logic [5:0] write_index;
@@ -147,6 +150,28 @@
         end
     end
 
+    // Count the adapted taps that the clamp limits
+    assign clamp_limits = leak_coef > limit_high || clamp_sum < 12'sd0;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clamp_tally <= '0;
+        end else if (update_start) begin
+            clamp_tally <= '0;
+        end else if (leak_valid && clamp_limits && leak_index != 6'd3 && leak_index != 6'd4) begin
+            clamp_tally <= clamp_tally + 6'd1;
+        end
+    end
+
+    // Publish the count with the last tap of the update
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clamp_count <= '0;
+        end else if (clamp_valid && clamp_index == 6'd35) begin
+            clamp_count <= clamp_tally;
+        end
+    end
+
     // Write the bank from software or the update, never taps 3 and 4 from the update
     assign bank_write = coef_write || (clamp_valid && clamp_index != 6'd3 && clamp_index != 6'd4);
     assign write_index = clamp_valid ? clamp_index : coef_index;
