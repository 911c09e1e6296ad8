diff -ruN -U0 a/rtl/cla_partition.sv b/rtl/cla_partition.sv
--- a/rtl/cla_partition.sv
+++ b/rtl/cla_partition.sv
@@ -232,9 +232,14 @@
     .count (count_value)
   );
 
+  // The changed flag is qualified by the row's count window, one stage
+  // ahead of count_valid.
+  logic count_window;
+
   always_ff @(posedge clk) begin
     row_any_changed <= |row_changed;
-    count_changed   <= row_any_changed;
+    count_window    <= count_pipeline[0];
+    count_changed   <= row_any_changed && count_window;
   end
 
   // Valid flag alongside the count stages
