--- a/rtl/gdc_sram_2p64x64.sv
+++ b/rtl/gdc_sram_2p64x64.sv
@@ -12,14 +12,34 @@
 
   logic read_strobe;
   logic write_strobe;
+  logic read_clk;
+  logic write_clk;
 
   // Hold both ports idle during scan shift
   assign read_strobe = read_enable & ~scan_en;
   assign write_strobe = write_enable & ~scan_en;
 
+  // Clock each port only in the cycles in which it is enabled. The macro keeps its read
+  // data on an edge with the read enable low and writes nothing with the write enable low,
+  // so no edge that a gate removes changes a read or the memory. In shift the gates pass
+  // every edge and the strobes above hold both ports idle.
+  gdc_clock_gate u_read_gate (
+    .clk      (clk),
+    .enable   (read_enable),
+    .scan_en  (scan_en),
+    .gated_clk(read_clk)
+  );
+
+  gdc_clock_gate u_write_gate (
+    .clk      (clk),
+    .enable   (write_enable),
+    .scan_en  (scan_en),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk     (clk),
-    .wclk     (clk),
+    .rclk     (read_clk),
+    .wclk     (write_clk),
     .ren_in   (read_strobe),
     .raddr_in (read_address),
     .rdata_out(read_data),
