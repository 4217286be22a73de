diff -ru a/rtl/doorway_txs.sv b/rtl/doorway_txs.sv
--- a/rtl/doorway_txs.sv	2026-12-27 00:00:26.088836433 +0000
+++ b/rtl/doorway_txs.sv	2026-12-27 00:00:26.097181110 +0000
@@ -92,6 +92,7 @@
   logic [31:0]         ack_rdata;
   logic                core_ready;
   logic [FLOWS-1:0]    flow_enable;
+  logic [OVERHEAD_W-1:0] overhead;
   logic                weight_req;
   logic                weight_write;
   logic [FLOW_W-1:0]   weight_flow;
@@ -152,6 +153,7 @@
     .core_ready     (core_ready),
     .sweep_done     (sweep_done),
     .flow_enable    (flow_enable),
+    .overhead       (overhead),
     .weight_req     (weight_req),
     .weight_write   (weight_write),
     .weight_flow    (weight_flow),
@@ -293,6 +295,7 @@
     .scan_en               (scan_en),
     .cycle_a               (cycle_a),
     .vtime                 (vtime),
+    .overhead              (overhead),
     .sweep_write           (sweep_write),
     .sweep_address         (sweep_address),
     .weight_req            (weight_req),
@@ -385,6 +388,7 @@
     .succ_length      (succ_length),
     .succ_handle      (succ_handle),
     .succ_inc         (succ_inc),
+    .overhead         (overhead),
     .vtime            (vtime)
   );
 
diff -ru a/rtl/txs_config.sv b/rtl/txs_config.sv
--- a/rtl/txs_config.sv	2026-12-27 00:00:26.089277990 +0000
+++ b/rtl/txs_config.sv	2026-12-27 00:00:26.097546174 +0000
@@ -21,6 +21,9 @@
   // FLOW ENABLES
   output logic [FLOWS-1:0]     flow_enable,
 
+  // PER-PACKET OVERHEAD
+  output logic [OVERHEAD_W-1:0] overhead,
+
   // WEIGHT ACCESS
   output logic                 weight_req,
   output logic                 weight_write,
@@ -40,13 +43,14 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_DISCARD_FLAGS = 12'h008;
+  localparam logic [11:0] ADDR_OVERHEAD = 12'h00C;
   localparam logic [11:0] ADDR_ENQ_COUNT = 12'h010;
   localparam logic [11:0] ADDR_DEQ_COUNT = 12'h014;
   localparam logic [11:0] ADDR_DISCARD_COUNT = 12'h018;
   localparam logic [11:0] ADDR_ENABLE0 = 12'h020;
   localparam logic [11:0] ADDR_ENABLE1 = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = {16'h5458, 8'd1, 8'(FLOWS)};
+  localparam logic [31:0] ID_VALUE = {16'h5458, 8'd2, 8'(FLOWS)};
   localparam logic [63:0] FLOW_EXISTS = 64'({FLOWS{1'b1}});
 
   logic [2:0]  discard_flags;
@@ -71,14 +75,24 @@
   logic        map_miss;
   logic        flow_missing;
   logic        strobe_short;
+  logic        weight_error;
   logic        access_error;
+  logic        scheduler_empty;
+  logic        overhead_refused;
 
   assign byte_address = {req_addr, 2'b00};
   assign weight_space = req_addr[11:8] == 4'b0001;
   assign map_miss = req_addr[11:9] != 3'b000;
   assign flow_missing = !FLOW_EXISTS[req_addr[7:2]];
   assign strobe_short = req_write & (req_wstrb[2:0] != 3'b111);
-  assign access_error = map_miss | (weight_space & (flow_missing | strobe_short));
+  assign weight_error = map_miss | (weight_space & (flow_missing | strobe_short));
+  assign access_error = weight_error | overhead_refused;
+
+  // The overhead changes only while no descriptor is held, so that every
+  // held tag and every advance of V use one value. A descriptor accepted in
+  // this cycle is not yet counted.
+  assign scheduler_empty = (enq_count == deq_count) & !enq_accept;
+  assign overhead_refused = req_write & (byte_address == ADDR_OVERHEAD) & !scheduler_empty;
 
   // ACCESS CONTROL
   logic weight_busy;
@@ -91,7 +105,9 @@
 
   assign weight_busy = weight_req | weight_capture;
   assign start = req & !ack & core_ready & !weight_busy;
-  assign weight_start = start & weight_space & !access_error;
+  // A refused overhead write is never a weight access, so the weight path
+  // starts on the errors of the weight space alone.
+  assign weight_start = start & weight_space & !weight_error;
 
   // Flop registers, reserved addresses and errors finish in the cycle they start.
   assign direct_finish = start & !weight_start;
@@ -128,6 +144,7 @@
       ADDR_ID:            register_value = ID_VALUE;
       ADDR_STATUS:        register_value = 32'(core_ready);
       ADDR_DISCARD_FLAGS: register_value = 32'(discard_flags);
+      ADDR_OVERHEAD:      register_value = 32'(overhead);
       ADDR_ENQ_COUNT:     register_value = enq_count;
       ADDR_DEQ_COUNT:     register_value = deq_count;
       ADDR_DISCARD_COUNT: register_value = discard_count;
@@ -221,6 +238,24 @@
     end
   end
 
+  // PER-PACKET OVERHEAD
+  logic overhead_write;
+
+  // The write enable in full rather than through register_write and the
+  // refusal: the overhead's address is outside the weight space, so there
+  // register_write is start & req_write, and a write is refused exactly when
+  // the scheduler holds a descriptor. This keeps the error and start terms
+  // off the enable's path from the register port's address.
+  assign overhead_write = start & req_write & (byte_address == ADDR_OVERHEAD) & req_wstrb[0] & scheduler_empty;
+
+  always_ff @(posedge clk) begin
+    if (srst) begin
+      overhead <= OVERHEAD_RESET;
+    end else if (overhead_write) begin
+      overhead <= req_wdata[OVERHEAD_W-1:0];
+    end
+  end
+
   // EVENT COUNTERS
   // Each counter has its own gated clock, which ticks on its event and in reset.
   logic enq_count_clock;
diff -ru a/rtl/txs_pkg.sv b/rtl/txs_pkg.sv
--- a/rtl/txs_pkg.sv	2026-12-27 00:00:26.089639488 +0000
+++ b/rtl/txs_pkg.sv	2026-12-27 00:00:26.097782888 +0000
@@ -16,9 +16,12 @@
   localparam int SLOT_W   = 6;
   localparam int BANKS    = 16;
   localparam int MAX_QUEUED = 64;
+  localparam int OVERHEAD_W = 6;    // per-packet overhead, bytes
+  localparam int WIRE_W   = LEN_W + 1;
 
   // RESET VALUES
   localparam logic [WEIGHT_W-1:0] WEIGHT_RESET = 21'h100000;   // 64.0
+  localparam logic [OVERHEAD_W-1:0] OVERHEAD_RESET = 6'd20;    // preamble and inter-frame gap
 
   // TAG COMPARE
   // a <= b modulo 2^24
diff -ru a/rtl/txs_selector.sv b/rtl/txs_selector.sv
--- a/rtl/txs_selector.sv	2026-12-27 00:00:26.089809798 +0000
+++ b/rtl/txs_selector.sv	2026-12-27 00:00:26.098025503 +0000
@@ -27,6 +27,8 @@
   input  logic [LEN_W-1:0]     succ_length,
   input  logic [HANDLE_W-1:0]  succ_handle,
   input  logic [INC_W-1:0]     succ_inc,
+  // PER-PACKET OVERHEAD
+  input  logic [OVERHEAD_W-1:0] overhead,
   // VIRTUAL TIME
   output logic [TAG_W-1:0]     vtime
 );
@@ -44,6 +46,7 @@
   logic [TAG_W-1:0]    select_time;  // max(V, smallest S), precomputed in the B cycle
   logic [TAG_W-1:0]    select_time_front;
   logic [TAG_W-1:0]    select_time_back;
+  logic [TAG_W-1:0]    select_wire;   // select_time plus the overhead
   logic                found;
   logic                found_bypass;
   logic [TAG_W-1:0]    found_finish;
@@ -155,7 +158,18 @@
     .gclk    (bypass_clock)
   );
 
-  assign successor_finish = pick_finish + {{(TAG_W-INC_W){1'b0}}, succ_inc};
+  // Bit 21 of an increment is added after the reset choice of the sum of
+  // the lower bits, so that the frozen adder and its reset gating stay whole
+  // in front of a short increment of the top bits.
+  localparam int TOP_W = TAG_W - INC_W + 1;
+  logic [TAG_W-1:0] successor_base;
+  (* keep *) logic [TAG_W-1:0] bypass_finish_base;
+  logic [TOP_W-1:0] successor_top;
+
+  assign successor_base = pick_finish + {{(TAG_W-INC_W+1){1'b0}}, succ_inc[INC_W-2:0]};
+  assign bypass_finish_base = srst ? '0 : successor_base;
+  assign successor_top = bypass_finish_base[TAG_W-1:INC_W-1] + {{(TOP_W-1){1'b0}}, succ_inc[INC_W-1] & ~srst};
+  assign successor_finish = {successor_top, successor_base[INC_W-2:0]};
 
   always_ff @(posedge bypass_clock) begin
     bypass_start <= srst ? '0 : pick_finish;
@@ -176,7 +190,7 @@
   logic             vtime_clock;
 
   assign length_wide = {{(TAG_W-LEN_W){1'b0}}, pick_length};
-  assign advance = select_time + length_wide;
+  assign advance = select_wire + length_wide;
   assign vtime_next = pick_valid ? advance : vtime;
   assign vtime_load = srst | pick_valid;
 
@@ -215,10 +229,10 @@
   logic             select_load;
   logic             select_clock;
 
-  assign first_gap = select_time + length_wide - first_start;
-  assign waiting_gap = select_time + length_wide - waiting_start;
-  assign head_gap = select_time + length_wide - head_start;
-  assign successor_gap = select_time + length_wide - pick_finish;
+  assign first_gap = select_wire + length_wide - first_start;
+  assign waiting_gap = select_wire + length_wide - waiting_start;
+  assign head_gap = select_wire + length_wide - head_start;
+  assign successor_gap = select_wire + length_wide - pick_finish;
   assign first_reached = first_valid & (pick_valid ? ~first_gap[TAG_W-1] : tag_le(first_start, vtime));
   assign waiting_reached = waiting_valid & (pick_valid ? ~waiting_gap[TAG_W-1] : tag_le(waiting_start, vtime));
   assign head_reached = head_valid & (pick_valid ? ~head_gap[TAG_W-1] : tag_le(head_start, vtime));
@@ -243,6 +257,15 @@
     select_time <= srst ? '0 : select_next;
   end
 
+  // SELECTION TIME PLUS OVERHEAD
+  // V advances by wire bytes. select_time loads only at the end of B cycles,
+  // so the sum loaded at the end of each A cycle is ready for the next B
+  // cycle, and the B cycle's sums keep three operands.
+
+  always_ff @(posedge clk) begin
+    select_wire <= srst ? '0 : select_time + TAG_W'(overhead);
+  end
+
   // COMPARE COPIES
   // The finish list's eligibility compares read two copies of the selection time, one for
   // each half of the list. They are read only in A cycles, and an A cycle always follows a B
diff -ru a/rtl/txs_tag_unit.sv b/rtl/txs_tag_unit.sv
--- a/rtl/txs_tag_unit.sv	2026-12-27 00:00:26.090237951 +0000
+++ b/rtl/txs_tag_unit.sv	2026-12-27 00:00:26.264443449 +0000
@@ -7,6 +7,7 @@
   input  logic                 scan_en,
   input  logic                 cycle_a,
   input  logic [TAG_W-1:0]     vtime,
+  input  logic [OVERHEAD_W-1:0] overhead,
 
   // SWEEP
   input  logic                 sweep_write,
@@ -62,6 +63,15 @@
 
   assign cycle_b = ~cycle_a;
 
+  // OVERHEAD COPY
+  // A copy beside the weight memory keeps the register's wire off the
+  // multiply paths. The overhead only changes while no descriptor is held.
+  logic [OVERHEAD_W-1:0] overhead_copy;
+
+  always_ff @(posedge clk) begin
+    overhead_copy <= srst ? OVERHEAD_RESET : overhead;
+  end
+
   // WEIGHT MEMORY
   // Front-bound reads take B cycles and refill reads A cycles. The register
   // port gets only the cycles that neither uses.
@@ -158,12 +168,35 @@
     end
   end
 
+  // Wire length, formed in the cycle of the weight capture.
+  logic [WIRE_W-1:0] front_wire_length;
+
+  always_ff @(posedge front_weight_clock) begin
+    if (srst) begin
+      front_wire_length <= '0;
+    end else begin
+      front_wire_length <= WIRE_W'(front_early_length) + WIRE_W'(overhead_copy);
+    end
+  end
+
   // FRONT-BOUND MULTIPLY AND E4
   logic                front_late_valid;
   logic [INC_W-1:0]    front_increment;
   logic                front_late_clock;
-
-  assign front_increment = INC_W'((PROD_W'(front_early_length) * PROD_W'(front_weight)) >> FRAC_W);
+  logic [INC_W-1:0]    front_product;
+  (* keep *) logic [INC_W-1:0] front_product_base;   // the frozen product after its reset choice
+  logic [INC_W-1:0]    front_extra;
+
+  // A wire length of 2^14 or more is 2^14 + r with r below 64, and its
+  // increment is then w + ((r * w) >> 14) exactly.
+  assign front_product = INC_W'((PROD_W'(front_wire_length[LEN_W-1:0]) * PROD_W'(front_weight)) >> FRAC_W);
+  txs_top_increment u_front_extra (
+    .r         (front_wire_length[OVERHEAD_W-1:0]),
+    .w         (front_weight),
+    .increment (front_extra)
+  );
+  assign front_product_base = srst ? '0 : front_product;
+  assign front_increment = front_wire_length[LEN_W] ? front_extra : front_product_base;
 
   always_ff @(posedge clk) begin
     if (srst) begin
@@ -202,8 +235,21 @@
   logic                refill_early;
   logic                refill_late;
   logic [WEIGHT_W-1:0] refill_weight;
-  logic [LEN_W-1:0]    refill_length;
+  logic [LEN_W-1:0]    refill_length;   // low bits of the wire length
+  logic                refill_wire_top;
   logic                refill_clock;
+  logic [OVERHEAD_W:0] refill_low_sum;
+  logic [LEN_W-OVERHEAD_W:0] refill_high_next;
+  logic [WIRE_W-1:0]   refill_wire_length;
+
+  // The bank word arrives late in the cycle, so the wire length is a
+  // carry-select sum: the low bits with the overhead, and the high bits
+  // either as read or plus one.
+  assign refill_low_sum = (OVERHEAD_W+1)'(bank_length[OVERHEAD_W-1:0]) + (OVERHEAD_W+1)'(overhead_copy);
+  assign refill_high_next = (LEN_W-OVERHEAD_W+1)'(bank_length[LEN_W-1:OVERHEAD_W]) + 1'b1;
+  assign refill_wire_length = refill_low_sum[OVERHEAD_W]
+                            ? {refill_high_next, refill_low_sum[OVERHEAD_W-1:0]}
+                            : {1'b0, bank_length[LEN_W-1:OVERHEAD_W], refill_low_sum[OVERHEAD_W-1:0]};
 
   always_ff @(posedge clk) begin
     if (srst) begin
@@ -226,16 +272,28 @@
     if (srst) begin
       refill_weight    <= '0;
       refill_length    <= '0;
+      refill_wire_top  <= 1'b0;
       refill_land_flow <= '0;
     end else begin
       refill_weight    <= ram_rdata;
-      refill_length    <= bank_length;
+      {refill_wire_top, refill_length} <= refill_wire_length;
       refill_land_flow <= refill_read_flow;
     end
   end
 
   // REFILL MULTIPLY
-  assign refill_land_increment = INC_W'((PROD_W'(refill_length) * PROD_W'(refill_weight)) >> FRAC_W);
+  (* keep *) logic [INC_W-1:0] refill_product;
+  (* keep *) logic [INC_W-1:0] refill_increment;
+  logic [INC_W-1:0] refill_extra;
+
+  assign refill_product = INC_W'((PROD_W'(refill_length) * PROD_W'(refill_weight)) >> FRAC_W);
+  txs_top_increment u_refill_extra (
+    .r         (refill_length[OVERHEAD_W-1:0]),
+    .w         (refill_weight),
+    .increment (refill_extra)
+  );
+  assign refill_increment = refill_wire_top ? refill_extra : refill_product;
+  assign refill_land_increment = refill_increment;
   assign refill_land = refill_late;
 
   // NEW HEAD TAGS
@@ -252,11 +310,22 @@
   logic [TAG_W-1:0] head_finish_next;
   logic [TAG_W-1:0] head_finish_inverted;
 
-  assign vtime_finish = vtime + TAG_W'(front_land_increment);
-  assign last_finish = front_last_finish + TAG_W'(front_land_increment);
+  // Bit 21 of the increment is added after the reset choice of the finish
+  // tag of the lower bits, so that the frozen adders and their reset gating
+  // stay whole in front of a short increment of the top bits.
+  localparam int TOP_W = TAG_W - INC_W + 1;
+  logic [TAG_W-1:0] head_finish_low;
+  (* keep *) logic [TAG_W-1:0] head_finish_base;
+  logic [TOP_W-1:0] head_finish_top;
+
+  assign vtime_finish = vtime + TAG_W'(front_land_increment[INC_W-2:0]);
+  assign last_finish = front_last_finish + TAG_W'(front_land_increment[INC_W-2:0]);
   assign start_at_vtime = front_expired | tag_le(front_last_finish, vtime);
   assign front_head = front_land & front_new_head;
-  assign head_finish_next = start_at_vtime ? vtime_finish : last_finish;
+  assign head_finish_low = start_at_vtime ? vtime_finish : last_finish;
+  assign head_finish_base = srst ? '0 : head_finish_low;
+  assign head_finish_top = head_finish_base[TAG_W-1:INC_W-1] + {{(TOP_W-1){1'b0}}, front_land_increment[INC_W-1] & ~srst};
+  assign head_finish_next = {head_finish_top, head_finish_low[INC_W-2:0]};
 
   always_ff @(posedge clk) begin
     if (srst) begin
@@ -296,3 +365,71 @@
   assign head_finish_back = ~head_finish_inverted;
 
 endmodule
+
+// INCREMENT OF A LONG WIRE LENGTH
+// A wire length of 2^14 or more is 2^14 + r with r below 64, and its
+// increment is ((2^14 + r) * w) >> 14. The six partial products of r and
+// the row w << 14 are summed in four levels of full adders to two rows, and
+// the two rows by a prefix adder. The two rows and each prefix level are
+// kept wires, so that synthesis maps the adder level by level; mapped as
+// one cone, its carry ran through 15 cells (run r15).
+module txs_top_increment
+  import txs_pkg::*;
+(
+  input  logic [OVERHEAD_W-1:0] r,
+  input  logic [WEIGHT_W-1:0]   w,
+  output logic [INC_W-1:0]      increment
+);
+  localparam int N = PROD_W;                 // (2^14 + 63) * (2^21 - 1) is below 2^36
+  localparam int LEVELS = $clog2(N);
+
+  logic [N-1:0] row [0:6];
+  for (genvar i = 0; i < 6; i++) begin : g_row
+    assign row[i] = N'(w & {WEIGHT_W{r[i]}}) << i;
+  end
+  assign row[6] = N'(w) << FRAC_W;
+
+  // CARRY-SAVE SUM: 7 rows to 5, 4, 3 and 2.
+  function automatic logic [2*N-1:0] full_add(logic [N-1:0] a, logic [N-1:0] b, logic [N-1:0] c);
+    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
+  endfunction
+
+  logic [N-1:0] s1a, c1a, s1b, c1b, s2, c2, s3, c3;
+  (* keep *) logic [N-1:0] sum_row;
+  (* keep *) logic [N-1:0] carry_row;
+
+  assign {c1a, s1a} = full_add(row[0], row[1], row[2]);
+  assign {c1b, s1b} = full_add(row[3], row[4], row[5]);
+  assign {c2, s2} = full_add(s1a, c1a, s1b);
+  assign {c3, s3} = full_add(s2, c2, c1b);
+  assign {carry_row, sum_row} = full_add(s3, c3, row[6]);
+
+  // PREFIX ADDER (Kogge-Stone): generate and propagate over 2^k bits.
+  logic [N-1:0] half_sum;
+  logic [N-1:0] generate_level [0:LEVELS];
+  logic [N-1:0] propagate_level [0:LEVELS];
+
+  assign half_sum = sum_row ^ carry_row;
+  assign generate_level[0] = sum_row & carry_row;
+  assign propagate_level[0] = half_sum;
+  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
+    localparam int SPAN = 1 << (k - 1);
+    (* keep *) logic [N-1:0] g;
+    (* keep *) logic [N-1:0] p;
+    for (genvar i = 0; i < N; i++) begin : g_bit
+      if (i >= SPAN) begin : g_span
+        assign g[i] = generate_level[k-1][i] | (propagate_level[k-1][i] & generate_level[k-1][i-SPAN]);
+        assign p[i] = propagate_level[k-1][i] & propagate_level[k-1][i-SPAN];
+      end else begin : g_pass
+        assign g[i] = generate_level[k-1][i];
+        assign p[i] = propagate_level[k-1][i];
+      end
+    end
+    assign generate_level[k] = g;
+    assign propagate_level[k] = p;
+  end
+
+  logic [N-1:0] total;
+  assign total = half_sum ^ {generate_level[LEVELS][N-2:0], 1'b0};
+  assign increment = total[FRAC_W +: INC_W];
+endmodule
