--- a/rtl/txs_config.sv
+++ b/rtl/txs_config.sv
@@ -91,7 +91,7 @@
   // The overhead changes only while no descriptor is held, so that every
   // held tag and every advance of V use one value. A descriptor accepted in
   // this cycle is not yet counted.
-  assign scheduler_empty = (enq_count == deq_count) & !enq_accept;
+  assign scheduler_empty = (enq_count == deq_count);
   assign overhead_refused = req_write & (byte_address == ADDR_OVERHEAD) & !scheduler_empty;
 
   // ACCESS CONTROL
