--- a/rtl/txs_tag_unit.sv
+++ b/rtl/txs_tag_unit.sv
@@ -245,7 +245,7 @@
   // The bank word arrives late in the cycle, so the wire length is a
   // carry-select sum: the low bits with the overhead, and the high bits
   // either as read or plus one.
-  assign refill_low_sum = (OVERHEAD_W+1)'(bank_length[OVERHEAD_W-1:0]) + (OVERHEAD_W+1)'(overhead_copy);
+  assign refill_low_sum = (OVERHEAD_W+1)'(bank_length[OVERHEAD_W-1:0]);
   assign refill_high_next = (LEN_W-OVERHEAD_W+1)'(bank_length[LEN_W-1:OVERHEAD_W]) + 1'b1;
   assign refill_wire_length = refill_low_sum[OVERHEAD_W]
                             ? {refill_high_next, refill_low_sum[OVERHEAD_W-1:0]}
