--- a/rtl/txs_config.sv
+++ b/rtl/txs_config.sv
@@ -92,7 +92,7 @@
   // held tag and every advance of V use one value. A descriptor accepted in
   // this cycle is not yet counted.
   assign scheduler_empty = (enq_count == deq_count) & !enq_accept;
-  assign overhead_refused = req_write & (byte_address == ADDR_OVERHEAD) & !scheduler_empty;
+  assign overhead_refused = 1'b0;
 
   // ACCESS CONTROL
   logic weight_busy;
@@ -246,7 +246,7 @@
   // register_write is start & req_write, and a write is refused exactly when
   // the scheduler holds a descriptor. This keeps the error and start terms
   // off the enable's path from the register port's address.
-  assign overhead_write = start & req_write & (byte_address == ADDR_OVERHEAD) & req_wstrb[0] & scheduler_empty;
+  assign overhead_write = start & req_write & (byte_address == ADDR_OVERHEAD) & req_wstrb[0];
 
   always_ff @(posedge clk) begin
     if (srst) begin
