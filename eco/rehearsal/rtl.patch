==============================================================================
rtl.patch    Rehearsal RTL: metal revision 0xFF and the edge store guard
==============================================================================

--- a/rtl/rast_apb.sv
+++ b/rtl/rast_apb.sv
@@ -4,7 +4,7 @@
 
 module rast_apb #(
     parameter int       SRAMS     = 10,
-    parameter bit [7:0] METAL_REV = 8'h00
+    parameter bit [7:0] METAL_REV = 8'hFF
 ) (
     input  logic                   pclk,
     input  logic                   apb_rst_n,
--- a/rtl/rast_sram_edge.sv
+++ b/rtl/rast_sram_edge.sv
@@ -41,9 +41,30 @@
     assign bist_port_write    = bist_write & ~scan_en;
     assign bist_port_read     = bist_read & ~scan_en;
 
+    // The functional enable is held off while the memory test enable is
+    // high and in the cycle after it falls. An access so held off is
+    // refused, and the refusal is kept until the core reset.
+    logic bist_enable_before;
+    logic guard;
+    logic refused;
+
+    always_ff @(posedge clk) begin
+        bist_enable_before <= bist_enable;
+    end
+
+    assign guard = bist_enable | bist_enable_before;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            refused <= 1'b0;
+        end else if (memory_enable & guard) begin
+            refused <= 1'b1;
+        end
+    end
+
     RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
         .A_CLK       (clk),
-        .A_MEN       (memory_enable),
+        .A_MEN       (memory_enable & ~guard),
         .A_WEN       (port_write),
         .A_REN       (port_read),
         .A_ADDR      (address),
@@ -65,6 +86,11 @@
     // Memory test compare
     // -------------------------------------------------------------------------
 
+    // A refused access reads as a failed memory test
+    logic check_fail;
+
+    assign fail = check_fail | refused;
+
     rast_mbist_check #(
         .WIDTH (64)
     ) u_check (
@@ -75,7 +101,7 @@
         .expect_even (check_even),
         .expect_odd  (check_odd),
         .capture     (capture),
-        .fail        (fail)
+        .fail        (check_fail)
     );
 
     // -------------------------------------------------------------------------
@@ -86,13 +112,11 @@
     // the macro low in the cycle before the edge and in the cycle after
     logic enable_any;
     logic enable_before;
-    logic bist_enable_before;
 
     assign enable_any = memory_enable || bist_memory_enable;
 
     always_ff @(posedge clk) begin
-        enable_before      <= enable_any;
-        bist_enable_before <= bist_enable;
+        enable_before <= enable_any;
     end
 
     always_ff @(posedge clk) begin
