--- a/rtl/txs_tag_unit.sv
+++ b/rtl/txs_tag_unit.sv
@@ -196,7 +196,7 @@
     .increment (front_extra)
   );
   assign front_product_base = srst ? '0 : front_product;
-  assign front_increment = front_wire_length[LEN_W] ? front_extra : front_product_base;
+  assign front_increment = front_wire_length[LEN_W] ? INC_W'(front_extra[INC_W-2:0]) : front_product_base;
 
   always_ff @(posedge clk) begin
     if (srst) begin
