--- a/rtl/txs_tag_unit.sv
+++ b/rtl/txs_tag_unit.sv
@@ -292,7 +292,7 @@
     .w         (refill_weight),
     .increment (refill_extra)
   );
-  assign refill_increment = refill_wire_top ? refill_extra : refill_product;
+  assign refill_increment = refill_wire_top ? INC_W'(refill_extra[INC_W-2:0]) : refill_product;
   assign refill_land_increment = refill_increment;
   assign refill_land = refill_late;
 
