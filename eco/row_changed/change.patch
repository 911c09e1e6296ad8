diff -ruN -U0 a/rtl/cla_partition.sv b/rtl/cla_partition.sv
--- a/rtl/cla_partition.sv
+++ b/rtl/cla_partition.sv
@@ -232,9 +232,19 @@
     .count (count_value)
   );
 
+  logic changed_hold;
+
   always_ff @(posedge clk) begin
     row_any_changed <= |row_changed;
-    count_changed   <= row_any_changed;
+    count_changed   <= row_any_changed || changed_hold;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || pass_start) begin
+      changed_hold <= 1'b0;
+    end else if (evaluate) begin
+      changed_hold <= changed_hold || row_any_changed;
+    end
   end
 
   // Valid flag alongside the count stages
