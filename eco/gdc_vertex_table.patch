--- a/rtl/gdc_vertex_table.sv
+++ b/rtl/gdc_vertex_table.sv
@@ -61,6 +61,7 @@
   logic [63:0] back_write_data;
   logic [63:0] table_read_data [2];
   logic [1:0]  table_enable;
+  logic [1:0]  table_clk;
 
   // Swap the tables at once and remember that the new back table needs clearing.
   // These flops run on the ungated clock because swap and clear_back are pulses.
@@ -187,8 +188,18 @@
   for (genvar t = 0; t < 2; t++) begin : g_table
     assign table_enable[t] = back_on_q[t] | (vertex_read_enable & (front_q == 1'(t)));
 
+    // Clock each macro only in the cycles in which it is accessed. The macro keeps its
+    // read data while its chip enable is low, so no edge that the gate removes changes a
+    // read. In shift the gate passes every edge and the wrapper holds the chip enable low.
+    gdc_clock_gate u_table_gate (
+      .clk      (clk),
+      .enable   (table_enable[t]),
+      .scan_en  (scan_en),
+      .gated_clk(table_clk[t])
+    );
+
     gdc_sram_sp256x64 u_table (
-      .clk       (clk),
+      .clk       (table_clk[t]),
       .scan_en   (scan_en),
       .enable    (table_enable[t]),
       .write     (back_on_q[t] & back_write_q),
