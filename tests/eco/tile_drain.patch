diff -ruN a/rtl/xte_tile_drain.sv b/rtl/xte_tile_drain.sv
--- a/rtl/xte_tile_drain.sv
+++ b/rtl/xte_tile_drain.sv
@@ -34,7 +34,7 @@
       request_word <= request;
       request_product <= request_word;
       request_sum <= request_product;
-      drain_valid <= request_sum;
+      drain_valid <= request_product;
     end
   end
 
