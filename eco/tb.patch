--- a/tb/doorway_txs_tb.sv	2026-12-26 07:55:52.973237512 +0000
+++ b/tb/doorway_txs_tb.sv	2026-12-26 07:55:52.975956801 +0000
@@ -22,6 +22,8 @@
   localparam logic [20:0] WEIGHT_RESET = 21'h100000;   // 64.0
   localparam logic [20:0] WEIGHT_MAX   = 21'h1FFFFF;
   localparam int          LENGTH_MAX   = 16383;
+  localparam logic [5:0]  OVERHEAD_RESET = 6'd20;        // bytes a packet
+  localparam logic [7:0]  ID_VERSION   = 8'd2;
 
   // DESCRIPTOR OUTCOMES
   localparam int ACCEPT   = 0;
@@ -51,6 +53,7 @@
   localparam int MIX_ETHERNET = 0;   // 64 to 1,500 bytes with some jumbo frames
   localparam int MIX_ANY      = 1;   // 0 to 16,383 bytes
   localparam int MIX_LARGEST  = 2;
+  localparam int MIX_SHARES   = 3;   // lengths of each flow of the share run
 
   // BENCH SIZES
   localparam int FIFO_DEPTH       = 128;
@@ -241,6 +244,7 @@
   logic [20:0] weight_bound  [0:63];   // largest weight of the run, for the fairness bounds
   logic [63:0] enable_shadow;
   logic [2:0]  flags_shadow;
+  logic [5:0]  overhead_shadow;
   int unsigned accepted_count;         // since the last core reset
   int unsigned discarded_count;
   int unsigned sent_count;
@@ -335,6 +339,40 @@
   int          expect_next;
   bit          case_on;
 
+  // WIRE-BYTE ORDER
+  localparam int ORDER_KINDS = 8;
+  localparam int ORDER_DEPTH = 12;                 // descriptors a flow
+  localparam int ORDER_SIZE  = ORDER_KINDS * ORDER_DEPTH;
+  logic [37:0] plan_desc   [0:ORDER_SIZE-1];       // in the order taken
+  int          plan_count;
+  int          plan_items  [0:63][0:ORDER_DEPTH-1];
+  int          plan_size   [0:63];
+  int          plan_next   [0:63];
+  longint      plan_start  [0:63];
+  longint      plan_finish [0:63];
+  int          plan_rank   [0:63];
+  bit          plan_active [0:63];
+  logic [37:0] order_desc  [0:ORDER_SIZE+1];       // two blocking descriptors, then the plan
+  logic [37:0] order_other [0:ORDER_SIZE-1];
+  int          order_total;
+  int          order_next;
+  int          order_mismatches;
+  bit          order_on;
+
+  // WIRE-BYTE SHARES
+  localparam int SHARE_FLOWS  = 8;
+  localparam int SHARE_WARMUP = 300;               // dequeues before the window
+  localparam int SHARE_WINDOW = 3000;              // dequeues in the window
+  bit          share_phase;                        // dequeues of the share flows are followed
+  bit          shares_on;                          // and counted
+  logic [63:0] share_mask;
+  int          share_turn    [0:63];
+  int          share_count   [0:63];
+  longint      share_wire    [0:63];
+  longint      share_plain   [0:63];
+  int          share_largest [0:63];               // largest wire length of the flow since the phase began
+  int          share_dry;                          // window dequeues with a share flow below three descriptors
+
   // MEASUREMENT WINDOWS
   bit measure_on;
   int ready_run;                     // cycles in a row with deq_ready high
@@ -409,6 +447,11 @@
     return product >> 14;
   endfunction
 
+  // Tags and V count wire bytes: the length plus the per-packet overhead.
+  function automatic int wire_length(input int length);
+    return length + int'(overhead_shadow);
+  endfunction
+
   // Outcome of a taken descriptor, in the order of the acceptance checks.
   function automatic int judge(input logic [37:0] desc, input bit full);
     int flow;
@@ -428,6 +471,7 @@
 
     enable_shadow = '1;
     flags_shadow = '0;
+    overhead_shadow = OVERHEAD_RESET;
     accepted_count = 0;
     discarded_count = 0;
     sent_count = 0;
@@ -532,6 +576,8 @@
       log_cycle[log_count] = cycle;
       log_count = log_count + 1;
     end
+    if (order_on) order_dequeue(desc);
+    if (share_phase) share_dequeue(desc);
     if (case_on) begin
       case_dequeue(desc);
       return;
@@ -539,7 +585,7 @@
     if (!scoreboard_on) return;
     head = fifo_desc[flow][fifo_head[flow]];
     if (fifo_count[flow] > 0 && head == desc) begin
-      inc = increment(length, weight_bound[flow]);
+      inc = increment(wire_length(length), weight_bound[flow]);
       if (fairness_on && idle_before[handle]) begin
         // NEW HEAD BOUND
         // A flow served recently restarts at its last finish tag, which V may not have reached yet.
@@ -564,7 +610,7 @@
       if (has_last[flow]) increment_sum[flow] = increment_sum[flow] + inc_at_last[flow];
       fifo_pop(flow);
       handle_state[handle] = SENT;
-      bytes_sent = bytes_sent + length;
+      bytes_sent = bytes_sent + wire_length(length);
       bytes_at_last[flow] = bytes_sent;
       inc_at_last[flow] = inc;
       last_sent[flow] = cycle;
@@ -588,6 +634,7 @@
   endtask
 
   // MODEL CASE CHECK
+  string case_dir;   // folder of the case files, relative to the run's directory
   string case_name;
   int    case_mismatches;
 
@@ -684,7 +731,7 @@
     end else
       return;
     if (flow < 0) return;
-    length = random_length(source_mix);
+    length = source_mix == MIX_SHARES ? share_length(flow) : random_length(source_mix);
     offer_desc = make_desc(flow, length);
     offer_ready = 1'b1;
     if (source_budget > 0) source_budget = source_budget - 1;
@@ -700,7 +747,7 @@
         if (offer_ready && cycle >= offer_from + offer_gap) begin
           offering = 1'b1;
           offer_ready = 1'b0;
-          if (desc_length(offer_desc) > length_largest) length_largest = desc_length(offer_desc);
+          if (wire_length(desc_length(offer_desc)) > length_largest) length_largest = wire_length(desc_length(offer_desc));
         end
       end
       enq_valid = offering;
@@ -1167,9 +1214,10 @@
       return;
     end
     case (word)
-      REG_ID:            data = {16'h5458, 8'd1, 8'(flows)};
+      REG_ID:            data = {16'h5458, ID_VERSION, 8'(flows)};
       REG_STATUS:        data = 32'd1;
       REG_DISCARD_FLAGS: data = {29'd0, flags_shadow};
+      REG_OVERHEAD:      data = {26'd0, overhead_shadow};
       REG_ENQ_COUNT:     data = accepted_count;
       REG_DEQ_COUNT:     data = sent_count;
       REG_DISCARD_COUNT: data = discarded_count;
@@ -1186,6 +1234,7 @@
     word = {addr[11:2], 2'b00};
     if (!core_up || word >= REG_END) return 1'b0;
     if (word >= REG_WEIGHT) return int'(word - REG_WEIGHT) / 4 < flows && strb[2:0] == 3'b111;
+    if (word == REG_OVERHEAD) return !overhead_held();
     return 1'b1;
   endfunction
 
@@ -1210,6 +1259,7 @@
       end
     end
     if (word == REG_DISCARD_FLAGS && strb[0]) flags_shadow = flags_shadow & ~data[2:0];
+    if (word == REG_OVERHEAD && strb[0]) overhead_shadow = data[5:0];
   endtask
 
   // REGISTER ACCESS
@@ -1388,8 +1438,8 @@
     end
     flows = int'(data[7:0]);
     $display("ID %08h: FLOWS is %0d", data, flows);
-    if (data[31:16] !== 16'h5458 || data[15:8] !== 8'd1)
-      fail($sformatf("ID reads %08h, expected 5458 and version 1 above FLOWS", data));
+    if (data[31:16] !== 16'h5458 || data[15:8] !== ID_VERSION)
+      fail($sformatf("ID reads %08h, expected 5458 and version %0d above FLOWS", data, ID_VERSION));
     if (flows < 48 || flows > 64) begin
       $display("BENCH FAIL: FLOWS %0d is outside 48 to 64", flows);
       $finish;
@@ -1636,7 +1686,7 @@
     int discards;
     int last;
     logic [63:0] word;
-    path = {"tests/cases/", name, ".mem"};
+    path = {case_dir, "/", name, ".mem"};
     case_name = name;
     case_mismatches = 0;
     file = $fopen(path, "r");
@@ -2297,6 +2347,22 @@
     reg_check(weight_address(40));
     reg_check(REG_ENABLE0);
     check_quiet_registers();
+
+    // OVERHEAD
+    // The core reset above has set the reset value again. Only bits 5:0 are kept, from byte lane 0.
+    reg_check(REG_OVERHEAD);
+    for (int b = 0; b < 6; b++) begin
+      reg_write(REG_OVERHEAD, 32'h1 << b);
+      reg_check(REG_OVERHEAD);
+    end
+    reg_write(REG_OVERHEAD, 32'hFFFF_FFC0);
+    reg_check(REG_OVERHEAD);
+    for (int strobes = 0; strobes < 16; strobes++) begin
+      reg_write_strobe(REG_OVERHEAD, random32(), 4'(strobes));
+      reg_check(REG_OVERHEAD);
+    end
+    reg_write(REG_OVERHEAD, {26'd0, OVERHEAD_RESET});
+    reg_check(REG_OVERHEAD);
   endtask
 
   // FLOWS
@@ -2524,6 +2590,715 @@
     report_rates();
   endtask
 
+  // PER-PACKET OVERHEAD
+  // A write to OVERHEAD is refused while the block holds a descriptor. The register model judges it only where the
+  // outcome is certain, with nothing taken or with descriptors held back by the stopped output.
+  function automatic bit overhead_held();
+    return queued_total > 0;
+  endfunction
+
+  // WIRE-BYTE ORDER
+  // Two descriptors of a ninth flow fill the stopped output first, so every head of the eight flows below lands
+  // before any of them is picked, and all start at the same V. From there the specification's rules give the order
+  // exactly, with tags and V counted in wire bytes: the bench forms it and every dequeue must follow it.
+  localparam int ORDER_BLOCKER = 40;
+
+  function automatic int order_flow(input int kind);
+    case (kind)
+      0: return 2;
+      1: return 7;
+      2: return 12;
+      3: return 19;
+      4: return 25;
+      5: return 30;
+      6: return 36;
+      default: return 43;
+    endcase
+  endfunction
+
+  // Shares 1/4, 4 x 1/8, 2 x 1/16 and 1/8, summing to one.
+  function automatic logic [20:0] order_weight(input int kind);
+    if (kind == 0) return 21'h10000;              // 4.0
+    if (kind == 5 || kind == 6) return 21'h40000; // 16.0
+    return 21'h20000;                             // 8.0
+  endfunction
+
+  function automatic int order_length(input int kind);
+    case (kind)
+      0: return 0;
+      1: return 64;
+      2: return 1500;
+      3: return random_range(0, 127);
+      4: return random_range(64, 1500);
+      5: return 9000;
+      6: return random_range(0, LENGTH_MAX);
+      default: return 256;
+    endcase
+  endfunction
+
+  // WF2Q+ over the plan at the given overhead: Vsel = max(V, smallest S), the eligible head with the smallest F
+  // (ties to the head listed first) is picked, V = Vsel + length + overhead, and a successor gets S = F of the
+  // picked head and is listed behind every head already listed.
+  task automatic wire_order(input int overhead, input bit other);
+    int flow;
+    int best;
+    int rank;
+    int index;
+    longint virtual_time;
+    longint smallest;
+    longint select;
+    for (int f = 0; f < flow_slots; f++) begin
+      plan_size[f] = 0;
+      plan_next[f] = 0;
+      plan_active[f] = 1'b0;
+    end
+    for (int i = 0; i < plan_count; i++) begin
+      flow = desc_flow(plan_desc[i]);
+      plan_items[flow][plan_size[flow]] = i;
+      plan_size[flow] = plan_size[flow] + 1;
+    end
+
+    // FIRST HEADS
+    rank = 0;
+    for (int i = 0; i < plan_count; i++) begin
+      flow = desc_flow(plan_desc[i]);
+      if (plan_next[flow] == 0) begin
+        plan_start[flow] = 0;
+        plan_finish[flow] = increment(desc_length(plan_desc[i]) + overhead, weight_shadow[flow]);
+        plan_rank[flow] = rank;
+        rank = rank + 1;
+        plan_next[flow] = 1;
+        plan_active[flow] = 1'b1;
+      end
+    end
+
+    // PICKS
+    virtual_time = 0;
+    for (int step = 0; step < plan_count; step++) begin
+      smallest = -1;
+      for (int f = 0; f < flow_slots; f++)
+        if (plan_active[f] && (smallest < 0 || plan_start[f] < smallest)) smallest = plan_start[f];
+      select = smallest > virtual_time ? smallest : virtual_time;
+      best = -1;
+      for (int f = 0; f < flow_slots; f++)
+        if (plan_active[f] && plan_start[f] <= select
+            && (best < 0 || plan_finish[f] < plan_finish[best]
+                || (plan_finish[f] == plan_finish[best] && plan_rank[f] < plan_rank[best])))
+          best = f;
+      index = plan_items[best][plan_next[best] - 1];
+      if (other) order_other[step] = plan_desc[index];
+      else order_desc[step + 2] = plan_desc[index];
+      virtual_time = select + desc_length(plan_desc[index]) + overhead;
+      if (plan_next[best] < plan_size[best]) begin
+        index = plan_items[best][plan_next[best]];
+        plan_start[best] = plan_finish[best];
+        plan_finish[best] = plan_start[best] + increment(desc_length(plan_desc[index]) + overhead, weight_shadow[best]);
+        plan_rank[best] = rank;
+        rank = rank + 1;
+        plan_next[best] = plan_next[best] + 1;
+      end else
+        plan_active[best] = 1'b0;
+    end
+  endtask
+
+  task automatic order_dequeue(input logic [37:0] desc);
+    if (order_next >= order_total) begin
+      if (order_mismatches < 3)
+        fail($sformatf("overhead %0d: dequeued %h after the %0d expected", overhead_shadow, desc, order_total));
+      order_mismatches = order_mismatches + 1;
+    end else if (desc !== order_desc[order_next]) begin
+      if (order_mismatches < 3)
+        fail($sformatf("overhead %0d: dequeue %0d is %h of flow %0d, the WF2Q+ order of wire bytes gives %h of flow %0d",
+                       overhead_shadow, order_next, desc, desc_flow(desc), order_desc[order_next],
+                       desc_flow(order_desc[order_next])));
+      order_mismatches = order_mismatches + 1;
+    end
+    order_next = order_next + 1;
+  endtask
+
+  // Loads the eight flows behind the stopped output at the given overhead, written when idle after a core reset,
+  // and checks the order in which they leave. With refuse set, two writes of another value are made while every
+  // descriptor is held: both must be refused, and the order must stay that of the value before them.
+  task automatic wire_order_run(input logic [5:0] value, input bit refuse);
+    logic [37:0] desc;
+    logic [5:0] other;
+    int first;
+    bit same;
+    string note;
+    source_mode = SOURCE_IDLE;
+    sink_mode = SINK_STOP;
+    core_reset_pulse();
+    wait_core_up();
+    if (value != OVERHEAD_RESET) reg_write(REG_OVERHEAD, {26'd0, value});
+    reg_check(REG_OVERHEAD);
+    for (int kind = 0; kind < ORDER_KINDS; kind++)
+      reg_write(weight_address(order_flow(kind)), {11'd0, order_weight(kind)});
+
+    // BLOCKING DESCRIPTORS
+    list_start();
+    list_push(make_desc(ORDER_BLOCKER, 0), 0, 1'b0);
+    list_push(make_desc(ORDER_BLOCKER, 0), 0, 1'b0);
+    order_desc[0] = list_desc[0];
+    order_desc[1] = list_desc[1];
+    wait_list_taken(100);
+    tick(30);
+    if (deq_valid !== 1'b1)
+      fail("the output holds nothing after two descriptors to an idle design");
+
+    // LOAD
+    list_start();
+    plan_count = 0;
+    for (int round = 0; round < ORDER_DEPTH; round++) begin
+      first = random_range(0, ORDER_KINDS - 1);
+      for (int i = 0; i < ORDER_KINDS; i++) begin
+        desc = make_desc(order_flow((first + i) % ORDER_KINDS), order_length((first + i) % ORDER_KINDS));
+        list_push(desc, 0, 1'b0);
+        plan_desc[plan_count] = desc;
+        plan_count = plan_count + 1;
+      end
+    end
+    wait_list_taken(4 * ORDER_SIZE);
+    tick(30);
+
+    // REFUSED WRITES
+    if (refuse) begin
+      reg_write(REG_OVERHEAD, {26'(random32()), 6'(value + 6'd17)});
+      reg_write_strobe(REG_OVERHEAD, {26'(random32()), 6'(value + 6'd29)}, 4'b0000);
+      reg_check(REG_OVERHEAD);
+    end
+
+    // EXPECTED ORDER
+    // The run must tell the value from the reset value, from 0 and from 63.
+    wire_order(int'(overhead_shadow), 1'b0);
+    order_total = plan_count + 2;
+    for (int i = 0; i < 3; i++) begin
+      other = i == 0 ? 6'd0 : i == 1 ? OVERHEAD_RESET : 6'd63;
+      if (other != overhead_shadow) begin
+        wire_order(int'(other), 1'b1);
+        same = 1'b1;
+        for (int k = 0; k < plan_count; k++)
+          if (order_other[k] !== order_desc[k + 2]) same = 1'b0;
+        if (same)
+          fail($sformatf("the order at overhead %0d equals the one at %0d, so the run cannot tell them apart",
+                         overhead_shadow, other));
+      end
+    end
+
+    // RELEASE
+    order_next = 0;
+    order_mismatches = 0;
+    order_on = 1'b1;
+    sink_mode = SINK_READY;
+    drain(4 * ORDER_SIZE + 400);
+    order_on = 1'b0;
+    if (order_mismatches == 0 && order_next != order_total)
+      fail($sformatf("overhead %0d: %0d of %0d expected dequeues", overhead_shadow, order_next, order_total));
+    note = refuse ? ", after two refused writes" : "";
+    if (order_mismatches == 0)
+      $display("overhead %0d: %0d dequeues in the WF2Q+ order of wire bytes%s", overhead_shadow, order_next, note);
+  endtask
+
+  // WRITE RACE
+  // One write raced by one descriptor, with a discarded descriptor offered just ahead of it when ahead is set. Edges
+  // are clk rising edges, counted from E, the edge that takes the write's address and data. The response rises at
+  // E + 4. A descriptor taken at E - 1 or earlier and unsent after E + 1 makes the answer SLVERR, and one sent by
+  // E + 1, or taken at E + 2 or later, leaves it OKAY. One taken at E or E + 1 allows either answer. A discarded
+  // descriptor holds nothing. The value read back must follow the answer. The outcome is RACE_HELD, RACE_CLEAR,
+  // RACE_EITHER or -1 for a write that did not complete, and the offsets are the edges that took the two
+  // descriptors, counted from E.
+  localparam int RACE_HELD   = 0;
+  localparam int RACE_CLEAR  = 1;
+  localparam int RACE_EITHER = 2;
+
+  task automatic overhead_race(input int trial, input logic [37:0] desc, input bit ahead, input logic [37:0] ahead_desc,
+                               input int offered, input int issued, input int released,
+                               output int outcome, output int offset, output int ahead_offset);
+    logic [1:0] resp;
+    logic [5:0] value;
+    bit done;
+    bit finished;
+    int handle;
+    int ahead_handle;
+    int sent_edge;
+    int taken_edge;
+    int write_edge;
+    int rose;
+    string behind;
+    string fate;
+    handle = int'(desc[17:0]);
+    value = overhead_shadow + 6'(random_range(1, 62));
+    outcome = -1;
+    offset = 0;
+    ahead_offset = 0;
+    sent_edge = -1;
+    finished = 1'b0;
+    fork
+      begin
+        while (cycle < issued) tick(1);
+        axi_write(REG_OVERHEAD, {26'd0, value}, 4'hF, resp, done);
+        finished = 1'b1;
+      end
+      watch_access(1'b0, write_edge, rose);
+      begin
+        while (!finished && cycle < issued + AXI_TIMEOUT) begin
+          if (cycle == offered) begin
+            list_start();
+            if (ahead) list_push(ahead_desc, 0, 1'b0);
+            list_push(desc, 0, 1'b0);
+          end
+          if (cycle >= released) sink_mode = SINK_READY;
+          tick(1);
+          if (sent_edge < 0 && handle_state[handle] == SENT) sent_edge = cycle;
+        end
+      end
+    join
+    sink_mode = SINK_READY;
+    if (!done || write_edge < 0 || rose < 0) begin
+      fail("a write to OVERHEAD near a dequeue did not complete");
+      return;
+    end
+    taken_edge = handle_state[handle] == UNUSED ? rose + 1 : taken_cycle[handle] + 1;
+    offset = taken_edge - write_edge;
+    behind = "";
+    if (ahead) begin
+      ahead_handle = int'(ahead_desc[17:0]);
+      ahead_offset = handle_state[ahead_handle] == UNUSED ? offset : taken_cycle[ahead_handle] + 1 - write_edge;
+      behind = $sformatf(", behind a discarded one taken at %0d", ahead_offset);
+    end
+    if (rose != write_edge + 4)
+      fail($sformatf("trial %0d: the response to a write taken at edge %0d rose at %0d, expected E + 4", trial,
+                     write_edge, rose));
+    fate = sent_edge < 0 ? "not sent" : $sformatf("sent at %0d", sent_edge - write_edge);
+    if (taken_edge < write_edge && (sent_edge < 0 || sent_edge > write_edge + 1)) begin
+      outcome = RACE_HELD;
+      if (resp !== SLVERR)
+        fail($sformatf("trial %0d: OKAY with the only held descriptor taken at %0d and %s, edges from E%s", trial,
+                       offset, fate, behind));
+    end else if (taken_edge > write_edge + 1 || (sent_edge >= 0 && sent_edge <= write_edge + 1)) begin
+      outcome = RACE_CLEAR;
+      if (resp !== OKAY)
+        fail($sformatf("trial %0d: SLVERR with the only held descriptor taken at %0d and %s, edges from E%s", trial,
+                       offset, fate, behind));
+    end else
+      outcome = RACE_EITHER;
+    if (resp === OKAY) write_apply(REG_OVERHEAD, {26'd0, value}, 4'hF);
+    reg_check(REG_OVERHEAD);
+    drain(200);
+  endtask
+
+  // SLOT PHASE
+  // A core reset whose first ready cycle, a B cycle, has the given parity. axi_clk rises at the even clk edges, so the
+  // parity sets the slot phase at every register access until the next core reset. The sweep has a fixed length, so
+  // releasing the reset one cycle later gives the other parity.
+  task automatic core_reset_phase(input int parity);
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      while (cycle % 2 != attempt) tick(1);
+      core_reset_pulse();
+      wait_core_up();
+      if (ready_cycle % 2 == parity) return;
+    end
+    fail($sformatf("no core reset gave a first ready cycle of parity %0d", parity));
+  endtask
+
+  // WRITE RULE
+  // A write while a descriptor is held gets SLVERR and leaves the value. One with nothing held gets OKAY and takes
+  // bits 5:0 from byte lane 0. The value holds through a register port reset, and a core reset sets 20 again.
+  task automatic overhead_write_rule();
+    logic [1:0] resp;
+    logic [5:0] value;
+    logic [37:0] desc;
+    logic [37:0] ahead_desc;
+    bit done;
+    int flow;
+    int newest;
+    int offered;
+    int issued;
+    int held;
+    int clear;
+    int either;
+    int released;
+    int outcome;
+    int offset;
+    int ahead_offset;
+    int trial;
+    int behind [0:1];   // by kind of discard: taken at E - 1 behind one taken at E - 2, and held
+    string summary;
+    source_mode = SOURCE_IDLE;
+    sink_mode = SINK_READY;
+    drain(1000);
+    core_reset_pulse();
+    wait_core_up();
+
+    // BITS AND STROBES
+    reg_check(REG_OVERHEAD);
+    reg_write(REG_OVERHEAD, 32'hFFFF_FFC5);
+    reg_check(REG_OVERHEAD);
+    reg_write_strobe(REG_OVERHEAD, 32'h3F, 4'b1110);
+    reg_check(REG_OVERHEAD);
+    reg_write_strobe(REG_OVERHEAD, 32'hFFFF_FF2A, 4'b0001);
+    reg_check(REG_OVERHEAD);
+    reg_write(REG_OVERHEAD + 12'h003, 32'h11);
+    reg_check(REG_OVERHEAD + 12'h001);
+
+    // REGISTER PORT RESET ALONE
+    reg_write(REG_OVERHEAD, 32'd37);
+    axi_align();
+    axi_reset_assert();
+    #(period_ns / 8.0);
+    check_axi_handshakes();
+    tick(2 * AXI_RESET_CYCLES);
+    axi_rst_n = 1'b1;
+    axi_align();
+    reg_check(REG_OVERHEAD);
+
+    // CORE RESET
+    core_reset_pulse();
+    reg_write(REG_OVERHEAD, 32'd9);
+    reg_check(REG_OVERHEAD);
+    if (core_up) fail("the sweep ended before the bench could write OVERHEAD during it");
+    wait_core_up();
+    reg_check(REG_OVERHEAD);
+
+    // HELD DESCRIPTORS
+    wire_order_run(OVERHEAD_RESET, 1'b1);
+    wire_order_run(6'd7, 1'b1);
+
+    // DISCARDED DESCRIPTORS HOLD NOTHING
+    reg_write(REG_ENABLE0, ~(32'h1 << 9));
+    list_start();
+    for (int i = 0; i < 4; i++) list_push(make_desc(9, random_length(MIX_ANY)), 0, 1'b0);
+    wait_list_taken(100);
+    tick(10);
+    reg_write(REG_OVERHEAD, 32'd11);
+    reg_check(REG_OVERHEAD);
+    reg_write(REG_ENABLE0, 32'hFFFF_FFFF);
+    reg_check(REG_DISCARD_COUNT);
+
+    // REFUSED IN TRAFFIC
+    // The newest descriptor of the fullest flow is held at the write. Where it is still held at the response, the
+    // answer must be SLVERR.
+    source_flows = flows_below(8);
+    source_cap = 20;
+    source_mix = MIX_ANY;
+    source_permille = 900;
+    source_budget = -1;
+    source_mode = SOURCE_RANDOM;
+    sink_permille = 450;
+    sink_mode = SINK_RANDOM;
+    tick(200);
+    held = 0;
+    for (int i = 0; i < 16; i++) begin
+      flow = 0;
+      for (int f = 1; f < flow_slots; f++) if (fifo_count[f] > fifo_count[flow]) flow = f;
+      newest = -1;
+      if (fifo_count[flow] > 0)
+        newest = int'(fifo_desc[flow][(fifo_head[flow] + fifo_count[flow] - 1) % FIFO_DEPTH][17:0]);
+      value = overhead_shadow + 6'(random_range(1, 62));
+      axi_write(REG_OVERHEAD, {26'd0, value}, 4'hF, resp, done);
+      if (!done)
+        fail("a write to OVERHEAD in traffic did not complete");
+      else if (newest >= 0 && handle_state[newest] == QUEUED) begin
+        held = held + 1;
+        if (resp !== SLVERR)
+          fail($sformatf("a write to OVERHEAD with descriptor %05h held throughout was answered %0d", newest, resp));
+      end else if (resp === OKAY)
+        write_apply(REG_OVERHEAD, {26'd0, value}, 4'hF);
+      reg_check(REG_OVERHEAD);
+      tick(random_range(1, 20));
+    end
+    if (held < 12) fail($sformatf("only %0d of 16 writes in traffic met a held descriptor", held));
+    sink_mode = SINK_READY;
+    drain(4000);
+
+    // RACES WITH ONE DESCRIPTOR
+    clear = 0;
+    either = 0;
+    held = 0;
+    for (trial = 0; trial < 48; trial++) begin
+      sink_mode = SINK_STOP;
+      tick(random_range(2, 6));
+      offered = cycle + 6;
+      issued = cycle + (trial % 24) * 2 + random_range(0, 1);
+      released = offered + random_range(0, 36);
+      desc = make_desc(random_range(0, flows - 1), random_range(0, 1500));
+      overhead_race(trial, desc, 1'b0, '0, offered, issued, released, outcome, offset, ahead_offset);
+      if (outcome == RACE_HELD) held = held + 1;
+      if (outcome == RACE_CLEAR) clear = clear + 1;
+      if (outcome == RACE_EITHER) either = either + 1;
+    end
+    $display("overhead writes: %0d with the descriptor held (SLVERR), %0d after it left (OKAY), %0d racing it",
+             held, clear, either);
+    if (held < 4 || clear < 4) fail("the races did not reach both certain outcomes often enough");
+
+    // RACES BEHIND A DISCARDED DESCRIPTOR
+    // A descriptor that waits behind another one reaches e0 one slot later. Taken at E - 1 behind one taken at E - 2,
+    // it is still in e1 in the core cycle that judges the write when E begins a B cycle, and ENQ_COUNT counts it only
+    // after that cycle. The one ahead goes to a flow out of range or to a disabled flow (flow 9), so nothing else
+    // refuses the write, and the answer must be SLVERR. Each slot phase is set by a core reset, and the pair is
+    // offered so that the raced descriptor is taken at every edge from E - 7 to E + 4. The write is issued in an
+    // odd cycle, so that E falls at the same distance from it in every trial.
+    if (flows == 64) $display("overhead: FLOWS is 64, so both kinds of discard ahead go to the disabled flow");
+    for (int phase = 0; phase < 2; phase++) begin
+      core_reset_phase(phase);
+      reg_write(REG_ENABLE0, ~(32'h1 << 9));
+      clear = 0;
+      either = 0;
+      held = 0;
+      for (int kind = 0; kind < 2; kind++) begin
+        behind[kind] = 0;
+        for (int step = 0; step < 12; step++) begin
+          sink_mode = SINK_STOP;
+          tick(random_range(2, 6));
+          issued = cycle + 12 + (cycle + 13) % 2;
+          offered = issued + step - 6;
+          released = offered + random_range(0, 36);
+          ahead_desc = make_desc(kind == 0 && flows < 64 ? random_range(flows, 63) : 9, random_range(0, 1500));
+          desc = make_desc(random_range(10, flows - 1), random_range(0, 1500));
+          overhead_race(trial, desc, 1'b1, ahead_desc, offered, issued, released, outcome, offset, ahead_offset);
+          trial = trial + 1;
+          if (outcome == RACE_HELD) held = held + 1;
+          if (outcome == RACE_CLEAR) clear = clear + 1;
+          if (outcome == RACE_EITHER) either = either + 1;
+          if (outcome == RACE_HELD && offset == -1 && ahead_offset == -2) behind[kind] = behind[kind] + 1;
+        end
+      end
+      summary = $sformatf("overhead writes behind a discard, E beginning the %s cycle: %0d with the descriptor held",
+                          phase == 0 ? "B" : "A", held);
+      $display("%s (SLVERR), %0d after it left (OKAY), %0d racing it, at E - 1 behind E - 2: %0d and %0d",
+               summary, clear, either, behind[0], behind[1]);
+      if (behind[0] == 0 || behind[1] == 0)
+        fail($sformatf("no race with E beginning the %s cycle took a descriptor at E - 1 behind both kinds of discard",
+                       phase == 0 ? "B" : "A"));
+    end
+
+    // BACK TO THE RESET VALUE
+    core_reset_pulse();
+    wait_core_up();
+    reg_check(REG_OVERHEAD);
+  endtask
+
+  // WIRE-BYTE SHARES
+  // Eight flows with shares summing to at most one and mixed lengths stay backlogged with no output stall. Over a
+  // window of SHARE_WINDOW dequeues each flow's wire bytes must match its share of the total within the one-packet
+  // bound. A backlogged flow's last finish tag stays between V - Lmax - inc_max and V + inc_max, inc_max being its
+  // own largest increment, so its tags over the window cover the advance of V within Lmax + 2 inc_max. Its wire bytes
+  // are its share s times those tags, plus at most s for each packet from the rounding of the increment. With
+  // D = s (Lmax + n) + 2 L_own, n its packets and L_own its largest wire length, and e = s / sum(s), the tolerance
+  // is D + e sum(D). At a nonzero overhead some flow's bytes without it must fall outside the same tolerance, so
+  // that the run tells wire-byte fairness from byte fairness.
+  function automatic int share_flow(input int kind);
+    case (kind)
+      0: return 1;
+      1: return 10;
+      2: return 19;
+      3: return 28;
+      4: return 37;
+      5: return 45;
+      6: return 6;
+      default: return 15;
+    endcase
+  endfunction
+
+  // Three flows at 8.0, two at 4.0, one each at 12.0, 32.0 and 127.0.
+  function automatic logic [20:0] share_weight(input int kind);
+    case (kind)
+      0, 1, 2: return 21'h20000;
+      3, 4: return 21'h10000;
+      5: return 21'h30000;
+      6: return 21'h80000;
+      default: return 21'h1FC000;
+    endcase
+  endfunction
+
+  function automatic int share_length(input int flow);
+    int kind;
+    kind = 0;
+    for (int k = 0; k < SHARE_FLOWS; k++) if (share_flow(k) == flow) kind = k;
+    share_turn[flow] = share_turn[flow] + 1;
+    case (kind)
+      0, 5: return 1500;
+      1: return random_range(64, 1500);
+      2: return share_turn[flow] % 2 == 0 ? 64 : 1500;
+      3: return random_range(256, 1500);
+      4: return random_range(1024, 4096);
+      6: return 64;
+      default: return 0;
+    endcase
+  endfunction
+
+  task automatic share_dequeue(input logic [37:0] desc);
+    int flow;
+    int bytes;
+    flow = desc_flow(desc);
+    if (!share_mask[flow]) return;
+    bytes = wire_length(desc_length(desc));
+    if (bytes > share_largest[flow]) share_largest[flow] = bytes;
+    if (!shares_on) return;
+    for (int k = 0; k < SHARE_FLOWS; k++)
+      if (fifo_count[share_flow(k)] < 3) begin
+        share_dry = share_dry + 1;
+        break;
+      end
+    share_count[flow] = share_count[flow] + 1;
+    share_wire[flow] = share_wire[flow] + bytes;
+    share_plain[flow] = share_plain[flow] + desc_length(desc);
+  endtask
+
+  task automatic share_run(input logic [5:0] value);
+    int start;
+    int last;
+    int apart;
+    int flow;
+    int largest;
+    longint wire_total;
+    longint plain_total;
+    real share;
+    real share_sum;
+    real own [0:SHARE_FLOWS-1];
+    real own_sum;
+    real expected;
+    real tolerance;
+    real deviation;
+    real worst;
+    source_mode = SOURCE_IDLE;
+    sink_mode = SINK_READY;
+    drain(1000);
+    core_reset_pulse();
+    wait_core_up();
+    if (value != OVERHEAD_RESET) reg_write(REG_OVERHEAD, {26'd0, value});
+    reg_check(REG_OVERHEAD);
+    share_mask = '0;
+    for (int k = 0; k < SHARE_FLOWS; k++) begin
+      flow = share_flow(k);
+      reg_write(weight_address(flow), {11'd0, share_weight(k)});
+      share_mask[flow] = 1'b1;
+      share_turn[flow] = 0;
+      share_count[flow] = 0;
+      share_wire[flow] = 0;
+      share_plain[flow] = 0;
+      share_largest[flow] = 0;
+    end
+    share_dry = 0;
+    share_phase = 1'b1;
+
+    // PRELOAD
+    source_flows = share_mask;
+    source_cap = 60;
+    source_mix = MIX_SHARES;
+    sink_mode = SINK_STOP;
+    source_budget = 24 * SHARE_FLOWS;
+    source_mode = SOURCE_BACKLOG;
+    wait_taken(enq_taken + 24 * SHARE_FLOWS, 1000);
+
+    // WINDOW
+    measure_on = 1'b1;
+    sink_mode = SINK_READY;
+    source_budget = -1;
+    start = deq_taken;
+    last = cycle + 4 * (SHARE_WARMUP + SHARE_WINDOW);
+    while (deq_taken < start + SHARE_WARMUP && cycle < last) tick(1);
+    shares_on = 1'b1;
+    start = deq_taken;
+    while (deq_taken < start + SHARE_WINDOW && cycle < last) tick(1);
+    shares_on = 1'b0;
+    if (deq_taken < start + SHARE_WINDOW)
+      fail($sformatf("only %0d of %0d window dequeues by cycle %0d", deq_taken - start, SHARE_WINDOW, cycle));
+    drain(4000);
+    measure_on = 1'b0;
+    share_phase = 1'b0;
+
+    // SHARES
+    wire_total = 0;
+    plain_total = 0;
+    share_sum = 0.0;
+    own_sum = 0.0;
+    largest = 0;
+    for (int k = 0; k < SHARE_FLOWS; k++)
+      if (share_largest[share_flow(k)] > largest) largest = share_largest[share_flow(k)];
+    for (int k = 0; k < SHARE_FLOWS; k++) begin
+      flow = share_flow(k);
+      wire_total = wire_total + share_wire[flow];
+      plain_total = plain_total + share_plain[flow];
+      share = 16384.0 / real'(share_weight(k));
+      share_sum = share_sum + share;
+      own[k] = share * real'(largest + share_count[flow]) + 2.0 * real'(share_largest[flow]);
+      own_sum = own_sum + own[k];
+    end
+    apart = 0;
+    worst = 0.0;
+    for (int k = 0; k < SHARE_FLOWS; k++) begin
+      flow = share_flow(k);
+      share = 16384.0 / real'(share_weight(k)) / share_sum;
+      expected = share * real'(wire_total);
+      tolerance = own[k] + share * own_sum;
+      deviation = real'(share_wire[flow]) - expected;
+      if (deviation < 0.0) deviation = -deviation;
+      if (deviation / tolerance > worst) worst = deviation / tolerance;
+      $display("shares at overhead %0d: flow %0d, %0d descriptors, %0d wire bytes, share %0.1f, tolerance %0.1f",
+               value, flow, share_count[flow], share_wire[flow], expected, tolerance);
+      if (deviation > tolerance)
+        fail($sformatf("flow %0d sent %0d wire bytes at overhead %0d, its share is %0.1f within %0.1f", flow,
+                       share_wire[flow], value, expected, tolerance));
+      deviation = real'(share_plain[flow]) - share * real'(plain_total);
+      if (deviation < 0.0) deviation = -deviation;
+      if (deviation > tolerance) apart = apart + 1;
+    end
+    $display("shares at overhead %0d: %0d wire bytes in %0d dequeues, largest deviation %0.3f of the tolerance, byte shares outside it for %0d flows",
+             value, wire_total, SHARE_WINDOW, worst, apart);
+    if (share_dry > 0)
+      fail($sformatf("a share flow held fewer than three descriptors at %0d window dequeues", share_dry));
+    if (value != 0 && apart == 0)
+      fail($sformatf("at overhead %0d the byte shares also lie within the tolerance", value));
+  endtask
+
+  // ECO CASES
+  task automatic overhead_cases();
+    string names;
+    string name;
+    int start;
+    names = "overhead_zero,overhead_max,wire_shares,boundary_front_low,boundary_front_high,boundary_refill_low,boundary_refill_high";
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        name = names.substr(start, i - 1);
+        start = i + 1;
+        if (name.len() > 0) run_case(name);
+      end
+    end
+  endtask
+
+  // Parts run in the order given, each from a core reset: +part=reset,zero,max,write,fairness,cases.
+  task automatic run_overhead();
+    string part;
+    int start;
+    bit measured;
+    power_up();
+    reg_check(REG_OVERHEAD);
+    measured = 1'b0;
+    start = 0;
+    for (int i = 0; i <= part_name.len(); i++) begin
+      if (i == part_name.len() || part_name[i] == ",") begin
+        part = part_name.substr(start, i - 1);
+        start = i + 1;
+        $display("overhead part %s", part);
+        if (part == "reset") wire_order_run(OVERHEAD_RESET, 1'b0);
+        else if (part == "zero") wire_order_run(6'd0, 1'b0);
+        else if (part == "max") wire_order_run(6'd63, 1'b0);
+        else if (part == "write") overhead_write_rule();
+        else if (part == "fairness") begin
+          share_run(OVERHEAD_RESET);
+          share_run(6'd63);
+          measured = 1'b1;
+        end else if (part == "cases") overhead_cases();
+        else begin
+          $display("BENCH FAIL: unknown part %s of test overhead", part);
+          $finish;
+        end
+      end
+    end
+    if (measured) report_rates();
+  endtask
+
   // RUN
   initial begin
     rst_n = 1'b1;
@@ -2600,6 +3375,16 @@
     expect_next = 0;
     case_on = 1'b0;
     case_mismatches = 0;
+    order_on = 1'b0;
+    order_total = 0;
+    order_next = 0;
+    order_mismatches = 0;
+    plan_count = 0;
+    share_phase = 1'b0;
+    shares_on = 1'b0;
+    share_mask = '0;
+    share_dry = 0;
+    for (int f = 0; f < 64; f++) share_turn[f] = 0;
     measure_on = 1'b0;
     ready_run = 0;
     window_open = 1'b0;
@@ -2650,6 +3435,7 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("part=%s", part_name)) part_name = "core";
     if (!$value$plusargs("group=%d", group_number)) group_number = 0;
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
     if (random_state == 0) random_state = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
@@ -2664,6 +3450,7 @@
     else if (test_name == "flows") run_flows();
     else if (test_name == "wrap") run_wrap();
     else if (test_name == "newheads") run_new_heads();
+    else if (test_name == "overhead") run_overhead();
     else begin
       $display("BENCH FAIL: unknown test %s", test_name);
       $finish;
