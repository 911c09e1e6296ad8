diff -ruN -U0 a/rtl/cla_partition.sv b/rtl/cla_partition.sv
--- a/rtl/cla_partition.sv
+++ b/rtl/cla_partition.sv
@@ -224,7 +224,7 @@
     count_select <= operation[OP_COUNT_CHANGED];
   end
 
-  assign count_bits = count_select ? row_changed : row_result;
+  assign count_bits = count_select ? row_changed : ~row_result;
 
   cla_popcount u_popcount (
     .clk   (clk),
