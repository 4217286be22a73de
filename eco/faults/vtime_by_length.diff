--- a/rtl/txs_selector.sv
+++ b/rtl/txs_selector.sv
@@ -190,7 +190,7 @@
   logic             vtime_clock;
 
   assign length_wide = {{(TAG_W-LEN_W){1'b0}}, pick_length};
-  assign advance = select_wire + length_wide;
+  assign advance = select_time + length_wide;
   assign vtime_next = pick_valid ? advance : vtime;
   assign vtime_load = srst | pick_valid;
 
