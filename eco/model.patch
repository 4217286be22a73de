diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 05:30:51.853567739 +0000
+++ b/model/gen_cases.py	2026-12-26 05:40:07.793824462 +0000
@@ -129,7 +129,7 @@
     for _ in range(900):
         flow = min(clock, key=lambda flow: (clock[flow], flow))
         case.send(flow, lengths[flow])
-        clock[flow] += lengths[flow]
+        clock[flow] += lengths[flow] + model.OVERHEAD_RESET
     finish(case)
     if case.result.discards:
         raise SystemExit("dr1_mixed: a flow overflowed")
@@ -148,10 +148,11 @@
     ideal = model.ideal_order([descriptor for _, descriptor in case.records], case.writes, FLOWS)
     ideal_window = ideal[:len(window)]
 
+    # Shares are of wire bytes, the length plus the overhead.
     def shares(flows_and_lengths):
         slots = sum(1 for flow, _ in flows_and_lengths if flow == 0)
-        total = sum(length for _, length in flows_and_lengths)
-        own = sum(length for flow, length in flows_and_lengths if flow == 0)
+        total = sum(length + model.OVERHEAD_RESET for _, length in flows_and_lengths)
+        own = sum(length + model.OVERHEAD_RESET for flow, length in flows_and_lengths if flow == 0)
         return 100.0 * slots / len(flows_and_lengths), 100.0 * own / total
 
     pipelined = [(pick.flow, model.unpack(pick.descriptor)[1]) for pick in window]
@@ -159,8 +160,8 @@
     slots, data = shares(pipelined)
     ideal_slots, ideal_data = shares(reference)
     print(f"  dr1_mixed: {len(window)} picks with every flow backlogged")
-    print(f"  flow 0 pipelined: {slots:.2f}% of slots, {data:.2f}% of bytes")
-    print(f"  flow 0 ideal:     {ideal_slots:.2f}% of slots, {ideal_data:.2f}% of bytes")
+    print(f"  flow 0 pipelined: {slots:.2f}% of slots, {data:.2f}% of wire bytes")
+    print(f"  flow 0 ideal:     {ideal_slots:.2f}% of slots, {ideal_data:.2f}% of wire bytes")
     print("  ideal order:     " + ",".join(str(head.flow) for head in ideal[:16]))
     print("  pipelined order: " + ",".join(str(pick.flow) for pick in after[:16]))
 
@@ -471,7 +472,7 @@
 
 # WRAP
 # Four flows at the largest weight send 16,383-byte descriptors, so each of
-# their picks moves their tags by 2,097,023 and V follows them through jump
+# their picks moves their tags by 2,099,582 and V follows them through jump
 # slots. About 140 such picks carry V across four multiples of 2^24. Four
 # light flows start with a backlog and then send a descriptor now and then,
 # so new heads form far from zero and after their F_last has expired.
@@ -569,7 +570,7 @@
     for flow in disabled:
         case.send(flow, 256, gap=3)
     for index in range(6):
-        case.send(5, 1000 + index, gap=5)
+        case.send(5, 1000 + index, gap=8)
     finish(case)
     verdicts = [event[4] for event in case.result.events if event[0] == "e0"]
     again = [event[4] for event in case.result.events
@@ -820,7 +821,7 @@
 # between descriptors to flows already started, so each first head meets a
 # listed head with V still small. Its S is max(V, F_last) with F_last zero
 # from the sweep. The case is kept only if, for every flow but the one picked
-# first, an F_last of 8192 left in that flow alone changes the output. A
+# first, an F_last of 32768 left in that flow alone changes the output. A
 # fault that leaves every flow with the same F_last moves V and every tag by
 # the same amount after the first pick, which no port can show.
 
@@ -855,7 +856,7 @@
     blind = []
     for flow in flows:
         stale = [0] * 64
-        stale[flow] = 8192
+        stale[flow] = 32768
         changed = model.simulate(case.records, case.stall_until, case.ready_mask, case.writes, FLOWS,
                                  initial_finish=stale)
         if changed.dequeues == case.result.dequeues and flow != first:
@@ -1131,10 +1132,10 @@
 # NEAR TAGS
 # Finish tags that differ only in bits 0 to 4 reach the lowest group of each
 # entry's compare tree. All flows but eight stay backlogged at a share of
-# 1/FLOWS with lengths of 0 and 1 byte, so every increment is 0 or about
-# FLOWS and the listed finish tags lie within about a hundred of V. The other
-# eight flows take a descriptor now and then, and each lands as a new head
-# among them. The case is kept only if, at every list position from 1 to
+# 1/FLOWS with descriptors of length 0. Each of them is charged the overhead
+# alone, so their finish tags step together and many are equal. The other
+# eight flows take a descriptor of 0 to 39 bytes now and then, and each lands
+# as a new head among them. The case is kept only if, at every list position from 1 to
 # FLOWS - 8, some new head belongs ahead of the entry before that position
 # while the entry there has a finish tag that equals the head's above bit 4.
 # A compare at that position that takes such a pair the wrong way puts the
@@ -1186,7 +1187,7 @@
     clock = {flow: 0 for flow in backlogged}
 
     def send(flow):
-        length = rng.randrange(2)
+        length = 0 if flow in clock else rng.randrange(40)
         case.send(flow, length, handle=next(handles))
         if flow in clock:
             clock[flow] += length + 1
@@ -1211,6 +1212,430 @@
     return case
 
 
+# PER-PACKET OVERHEAD
+# The overhead register is written before traffic, when no descriptor is
+# held. Every case above runs at the reset value.
+
+def write_overhead(case, value):
+    case.writes.append((model.OVERHEAD, value))
+
+
+# OVERHEAD SETTINGS
+# Twelve flows with shares summing to one send zero-length and short
+# descriptors, Ethernet frames and jumbo frames, first behind the held output
+# and then in a stream with random gaps and output stops. At overhead 0 a
+# zero-length descriptor costs no tag at all, and at 63 a short one costs
+# twice its length. The case is kept only if the same records at the reset
+# value give another output.
+
+OVERHEAD_SETTINGS = [
+    ("overhead_zero", 505, 0),
+    ("overhead_max", 606, model.MAX_OVERHEAD),
+]
+
+
+def overhead_setting(name, seed, value):
+    rng = random.Random(seed)
+    case = Case(name)
+    write_overhead(case, value)
+    flows = rng.sample(range(FLOWS), 12)
+    draws = [rng.random() ** 2 + 0.02 for _ in flows]
+    for flow, share in zip(flows, spread_shares(draws, 1.0)):
+        case.weight(flow, weight_for_share(share))
+    kinds = {flow: index % 4 for index, flow in enumerate(flows)}
+    sent = {flow: 0 for flow in flows}
+
+    def send(flow, gap=0):
+        kind = kinds[flow]
+        if kind == 0:
+            length = rng.choice([0, 0, 1, 16])
+        elif kind == 1:
+            length = rng.choice([64, 128])
+        elif kind == 2:
+            length = rng.randrange(64, 1501)
+        else:
+            length = rng.choice([9000, model.MAX_LENGTH, rng.randrange(model.MAX_LENGTH + 1)])
+        case.send(flow, length, gap)
+        sent[flow] += 1
+
+    for flow in flows:
+        for _ in range(3):
+            send(flow)
+    case.stall_until = 2 * len(case.records) + 10
+    mask = model.ALL_READY
+    for _ in range(3):
+        stop = rng.randrange(64)
+        for bit in range(stop, stop + rng.randrange(2, 8)):
+            mask &= ~(1 << (bit % 64))
+    case.ready_mask = mask
+    while len(case.records) < 660:
+        flow = rng.choice(flows)
+        if sent[flow] < 55:
+            send(flow, 0 if rng.random() < 0.7 else rng.randrange(6))
+    finish(case)
+
+    reset = model.simulate(case.records, case.stall_until, case.ready_mask, case.writes[1:], FLOWS)
+    if reset.dequeues == case.result.dequeues:
+        raise SystemExit(f"{name}: the output at overhead {value} equals the one at the reset value")
+    moved = sum(1 for first, second in zip(reset.dequeues, case.result.dequeues) if first != second)
+    print(f"  {name}: overhead {value}, {moved} of {len(reset.dequeues)} dequeues differ from the reset value")
+    return case
+
+
+# WIRE-BYTE SHARES
+# Eight flows with shares summing to at most one and mixed lengths: three at
+# 1/8 with 1,500 bytes, 64 to 1,500 and 64 and 1,500 in turn, two at 1/4
+# with 256 to 1,500 and 1,024 to 4,096, one at 1/12 with 1,500, one at 1/32
+# with 64 and one at 1/127 with zero-length descriptors. They are loaded
+# behind the held output and then fed in the order in which the shares serve
+# them, so each keeps a backlog. Over the picks in which all eight hold a
+# descriptor, each flow's wire bytes must lie within the one-packet bound of
+# its share of the total, and for some flow its bytes without the overhead
+# must not, so that the case tells wire-byte fairness from byte fairness.
+#
+# The bound: a flow that stays backlogged has its last finish tag between
+# V - Lmax - inc_max and V + inc_max (inc_max of its own largest packet), so
+# its tags over the window cover the advance of V within Lmax + 2 inc_max,
+# and its wire bytes are its share times those tags plus at most one byte a
+# packet of rounding. Taken over the total of all flows, this gives the
+# tolerance D + e * sum(D) of wire_share_bound.
+
+SHARE_FLOWS = [3, 12, 21, 30, 39, 44, 8, 17]
+SHARE_WEIGHTS = [8.0, 8.0, 8.0, 4.0, 4.0, 12.0, 32.0, 127.0]
+
+
+def share_length(rng, index, count):
+    if index == 0 or index == 5:
+        return 1500
+    if index == 1:
+        return rng.randrange(64, 1501)
+    if index == 2:
+        return 64 if count % 2 else 1500
+    if index == 3:
+        return rng.randrange(256, 1501)
+    if index == 4:
+        return rng.randrange(1024, 4097)
+    if index == 6:
+        return 64
+    return 0
+
+
+def backlogged_picks(result, flows):
+    # The longest run of picks before each of which every flow holds a
+    # descriptor in the scheduler.
+    counts = {flow: 0 for flow in flows}
+    steps = [(event[1], 0, model.unpack(event[2])[0]) for event in result.events
+             if event[0] == "e0" and event[4] == "accepted"]
+    steps += [(pick.cycle, 1, pick) for pick in result.picks]
+    best = []
+    run = []
+    for _, kind, item in sorted(steps, key=lambda step: step[:2]):
+        if kind == 0:
+            if item in counts:
+                counts[item] += 1
+            continue
+        if all(count > 0 for count in counts.values()):
+            run.append(item)
+            if len(run) > len(best):
+                best = list(run)
+        else:
+            run = []
+        if item.flow in counts:
+            counts[item.flow] -= 1
+    return best
+
+
+def wire_share_bound(picks, flows, weights, overhead):
+    largest = max(model.unpack(pick.descriptor)[1] for pick in picks) + overhead
+    shares = {flow: (1 << model.FRACTION_BITS) / weights[flow] for flow in flows}
+    share_sum = sum(shares.values())
+    own = {}
+    for flow in flows:
+        mine = [model.unpack(pick.descriptor)[1] + overhead for pick in picks if pick.flow == flow]
+        own[flow] = shares[flow] * (largest + len(mine)) + 2 * max(mine)
+    total = sum(own.values())
+    return {flow: own[flow] + shares[flow] / share_sum * total for flow in flows}, shares, share_sum
+
+
+def wire_shares():
+    case = Case("wire_shares")
+    rng = random.Random(8080)
+    weights = {}
+    for flow, weight in zip(SHARE_FLOWS, SHARE_WEIGHTS):
+        weights[flow] = model.weight_raw(weight)
+        case.weight(flow, weights[flow])
+    clock = {flow: 0 for flow in SHARE_FLOWS}
+    sent = {flow: 0 for flow in SHARE_FLOWS}
+
+    def send(index):
+        flow = SHARE_FLOWS[index]
+        length = share_length(rng, index, sent[flow])
+        case.send(flow, length)
+        sent[flow] += 1
+        clock[flow] += (length + model.OVERHEAD_RESET) * weights[flow]
+
+    for _ in range(12):
+        for index in range(len(SHARE_FLOWS)):
+            send(index)
+    case.stall_until = 2 * len(case.records) + 10
+    while len(case.records) < 1300:
+        send(min(range(len(SHARE_FLOWS)), key=lambda index: (clock[SHARE_FLOWS[index]], index)))
+    finish(case)
+
+    window = backlogged_picks(case.result, SHARE_FLOWS)
+    bound, shares, share_sum = wire_share_bound(window, SHARE_FLOWS, weights, model.OVERHEAD_RESET)
+    wire = {flow: 0 for flow in SHARE_FLOWS}
+    plain = {flow: 0 for flow in SHARE_FLOWS}
+    for pick in window:
+        length = model.unpack(pick.descriptor)[1]
+        wire[pick.flow] += length + model.OVERHEAD_RESET
+        plain[pick.flow] += length
+    wire_total = sum(wire.values())
+    plain_total = sum(plain.values())
+    worst = 0.0
+    apart = []
+    for flow in SHARE_FLOWS:
+        expected = shares[flow] / share_sum
+        error = abs(wire[flow] - expected * wire_total)
+        worst = max(worst, error / bound[flow])
+        if abs(plain[flow] - expected * plain_total) > bound[flow]:
+            apart.append(flow)
+    if len(window) < 800 or worst > 1.0 or not apart:
+        raise SystemExit(f"wire_shares: {len(window)} backlogged picks, largest error {worst:.2f} of the bound, "
+                         f"byte shares outside it for flows {apart}")
+    print(f"  wire_shares: {len(window)} picks with all eight flows backlogged, {wire_total} wire bytes; "
+          f"largest error {worst:.2f} of the bound; byte shares outside it for flows {apart}")
+    return case
+
+
+# BOUNDARY INCREMENTS
+# Wire lengths 16,383, 16,384, 16,385 and 16,446 at weights 1, 2,089,245,
+# 2,089,246 and the largest, at overhead 63, on each increment path: a
+# descriptor with at most two older ones of its flow takes the front-bound
+# path, and the fourth of a flow that holds four is refilled from its bank.
+# Each boundary descriptor is met by two probe flows whose finish tags are
+# one apart around its own, arranged so that an increment one too large or
+# one too small changes the order. Front-bound descriptors and their probes
+# all land behind the held output with the same start tag. A refilled
+# descriptor follows three zero-length ones of its flow. Its probes land with
+# it behind the held output at weight 1, and otherwise later, while four
+# pacing flows of the largest length carry V past its start tag. The case is
+# kept only if each such error, a lost bit 21, a lost bit 14 of the wire
+# length and an overhead left out on the path each change the output.
+
+WIRE_BOUNDARIES = (16383, 16384, 16385, 16446)
+BOUNDARY_SETS = [
+    ("boundary_front_low", "front", (1, 2_089_245)),
+    ("boundary_front_high", "front", (2_089_246, model.MAX_WEIGHT)),
+    ("boundary_refill_low", "refill", (1, 2_089_245)),
+    ("boundary_refill_high", "refill", (2_089_246, model.MAX_WEIGHT)),
+]
+PACERS = 4
+PACER_STREAM = 90
+
+
+def probe_shape(target):
+    # A wire length and weight whose increment is exactly target, below the
+    # 2^14 boundary where the weight range allows it.
+    overhead = model.MAX_OVERHEAD
+    if target == 0:
+        return overhead, 1
+    wires = list(range(model.MAX_LENGTH, overhead - 1, -1)) + list(range(1 << 14, model.MAX_WIRE_LENGTH + 1))
+    for wire in wires:
+        weight = -(-(target << model.FRACTION_BITS) // wire)
+        if weight <= model.MAX_WEIGHT and (wire * weight) >> model.FRACTION_BITS == target:
+            return wire, weight
+    return None
+
+
+def path_faults(path):
+    # Increment faults on one path, as (label, fault) pairs.
+    def lost_bit_21(descriptor, source, wire, weight, inc):
+        return inc & ~(1 << 21) if source == path else inc
+
+    def lost_bit_14(descriptor, source, wire, weight, inc):
+        return ((wire % (1 << 14)) * weight) >> model.FRACTION_BITS if source == path else inc
+
+    def no_overhead(descriptor, source, wire, weight, inc):
+        return ((wire - model.MAX_OVERHEAD) * weight) >> model.FRACTION_BITS if source == path else inc
+
+    return [("bit 21 lost", lost_bit_21), ("bit 14 of the wire length lost", lost_bit_14),
+            ("overhead left out", no_overhead)]
+
+
+def one_off(target, delta):
+    def fault(descriptor, source, wire, weight, inc):
+        return inc + delta if descriptor == target else inc
+    return fault
+
+
+def simulate_case(case, fault=None):
+    return model.simulate(case.records, case.stall_until, case.ready_mask, case.writes, FLOWS,
+                          increment_fault=fault)
+
+
+def shows_one_off(case, result, descriptor, increment):
+    for delta in (1, -1):
+        if increment + delta >= 0 and simulate_case(case, one_off(descriptor, delta)).dequeues == result.dequeues:
+            return False
+    return True
+
+
+def probe_records(case, flows, starts, tag, offsets):
+    # Records and weight writes of single-descriptor probe flows whose finish
+    # tags are tag + offset when they start at the given tags.
+    records = []
+    writes = []
+    for flow, start, offset in zip(flows, starts, offsets):
+        target = tag + offset - start
+        shape = probe_shape(target) if 0 <= target <= model.MAX_INCREMENT else None
+        if shape is None:
+            return None
+        wire, weight = shape
+        case.handle = (case.handle + 1) & 0x3FFFF
+        records.append((0, model.pack(flow, wire - model.MAX_OVERHEAD, case.handle)))
+        writes.append((model.WEIGHT_BASE + 4 * flow, weight))
+    return records, writes
+
+
+def head_starts(result):
+    return {event[2]: event[3] for event in result.events if event[0] == "head"}
+
+
+def place_in_stream(case, descriptor, flows, first, last):
+    # Tries each position of the stream for the two probes of a refilled
+    # descriptor, with the offset pairs of a probe listed after it and of one
+    # listed before it. Returns the position, or None.
+    base_records = case.records
+    base_writes = case.writes
+    for position in range(first, last):
+        case.records = list(base_records)
+        case.writes = list(base_writes)
+        placeholders = [(0, model.pack(flow, 0, (1 << 18) - 1 - index)) for index, flow in enumerate(flows)]
+        case.records[position:position] = placeholders
+        nominal = simulate_case(case)
+        starts = head_starts(nominal)
+        starts = [starts[record[1]] for record in placeholders]
+        tag = next(pick.finish for pick in nominal.picks if pick.descriptor == descriptor)
+        for offsets in ((0, -1), (1, 0)):
+            made = probe_records(case, flows, starts, tag, offsets)
+            if made is None:
+                continue
+            case.records = list(base_records)
+            case.records[position:position] = made[0]
+            case.writes = base_writes + made[1]
+            result = simulate_case(case)
+            pick = next(pick for pick in result.picks if pick.descriptor == descriptor)
+            landed = head_starts(result)
+            if (pick.finish == tag and [landed.get(record[1]) for record in made[0]] == starts
+                    and shows_one_off(case, result, descriptor, pick.finish - pick.start)):
+                return position
+    case.records = base_records
+    case.writes = base_writes
+    return None
+
+
+def boundary_case(name, path, weights):
+    case = Case(name)
+    write_overhead(case, model.MAX_OVERHEAD)
+    free = iter(range(FLOWS))
+    blocker = next(free)
+    case.send(blocker, 0)
+    case.send(blocker, 0)
+    targets = []
+    gap = 30
+    for weight in weights:
+        for wire in WIRE_BOUNDARIES:
+            flow = next(free)
+            case.weight(flow, weight)
+            if path == "refill":
+                for _ in range(3):
+                    case.send(flow, 0, gap)
+                    gap = 0
+            targets.append((case.send(flow, wire - model.MAX_OVERHEAD, gap), weight))
+            gap = 0
+    pacers = []
+    if path == "refill":
+        pacers = [next(free) for _ in range(PACERS)]
+        for flow in pacers:
+            case.weight(flow, model.weight_raw(8.0))
+        for _ in range(4):
+            for flow in pacers:
+                case.send(flow, model.MAX_LENGTH)
+
+    # PROBES BEHIND THE HELD OUTPUT
+    # Every head that lands here starts at the same tag. A front-bound
+    # descriptor with finish tag F is listed before its probes, which go at F
+    # and F - 1. A refilled one is listed after them, so they go at F + 1
+    # and F, which only weight 1 keeps within one increment of that start.
+    case.stall_until = 2 * len(case.records) + 400
+    result = simulate_case(case)
+    picks = {pick.descriptor: pick for pick in result.picks}
+    start = picks[case.records[2][1]].start
+    late = []
+    for descriptor, weight in targets:
+        pick = picks[descriptor]
+        if path == "front":
+            offsets = (0, -1) if pick.finish > pick.start else (0,)
+        elif weight == 1:
+            offsets = (1, 0)
+        else:
+            late.append(descriptor)
+            continue
+        flows = [next(free) for _ in offsets]
+        made = probe_records(case, flows, [start] * len(offsets), pick.finish, offsets)
+        if made is None:
+            raise SystemExit(f"{name}: no probe fits the finish tag of {descriptor:010x}")
+        case.records += made[0]
+        case.writes += made[1]
+    case.stall_until = 2 * len(case.records) + 40
+
+    # PROBES IN THE PACING STREAM
+    # The pacers carry V past the start tag of a refilled descriptor of a
+    # large weight. Its probes land later, as new heads while it is listed.
+    # Descriptors are taken in finish order, each after the probes placed
+    # before it, so that no insertion moves an earlier one.
+    if path == "refill":
+        position = len(case.records)
+        for index in range(PACER_STREAM):
+            case.send(pacers[index % PACERS], model.MAX_LENGTH)
+        finishes = {pick.descriptor: pick.finish for pick in simulate_case(case).picks}
+        for descriptor in sorted(late, key=lambda descriptor: finishes[descriptor]):
+            flows = [next(free), next(free)]
+            position = place_in_stream(case, descriptor, flows, position, len(case.records))
+            if position is None:
+                raise SystemExit(f"{name}: no place in the stream shows an error of one in {descriptor:010x}")
+            position += len(flows)
+
+    # CHECKS
+    finish(case, backlog=False)
+    result = case.result
+    sources = {event[2]: event[4] for event in result.events if event[0] == "land"}
+    picks = {pick.descriptor: pick for pick in result.picks}
+    for descriptor, _ in targets:
+        pick = picks[descriptor]
+        if sources[descriptor] != path or not shows_one_off(case, result, descriptor, pick.finish - pick.start):
+            raise SystemExit(f"{name}: an error of one in the increment of {descriptor:010x} is not shown")
+    # Bit 21 is set only at weights from 2,089,246 on.
+    shown = []
+    for label, fault in path_faults(path):
+        if label == "bit 21 lost" and max(weights) < 2_089_246:
+            continue
+        if simulate_case(case, fault).dequeues == result.dequeues:
+            raise SystemExit(f"{name}: {label} on the {path} path leaves the output unchanged")
+        shown.append(label)
+    print(f"  {name}: {len(targets)} boundary descriptors on the {path} path, each shows an increment one off; "
+          f"{', '.join(shown)}, each changes the output")
+    return case
+
+
+def overhead_cases():
+    cases = [overhead_setting(*settings) for settings in OVERHEAD_SETTINGS]
+    cases.append(wire_shares())
+    cases += [boundary_case(*settings) for settings in BOUNDARY_SETS]
+    return cases
+
+
 # FILES
 
 def build_all():
@@ -1218,6 +1643,7 @@
     for settings in RANDOM_SETTINGS:
         cases.append(random_case(*settings))
     cases += [full_list(), positions(), first_heads(), jump_slots(), expiry(), epochs(), near_tags()]
+    cases += overhead_cases()
     return cases
 
 
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 05:30:51.853452082 +0000
+++ b/model/test_model.py	2026-12-26 05:30:53.342720688 +0000
@@ -22,9 +22,10 @@
 
 
 def test_successor_and_jump():
-    # Weight 64.0: inc = 64 * length. The second descriptor lands in L1 at 7,
-    # before the first pick at 8, so it follows as the successor.
-    result = model.simulate([(0, pack(3, 100, 1)), (0, pack(3, 200, 2))])
+    # Weight 64.0 and no overhead: inc = 64 * length. The second descriptor
+    # lands in L1 at 7, before the first pick at 8, so it follows as the
+    # successor.
+    result = model.simulate([(0, pack(3, 100, 1)), (0, pack(3, 200, 2))], overhead=0)
     first, second = result.picks
     assert (first.start, first.finish) == (0, 6400)
     assert (first.v_select, first.v_after) == (0, 100)
@@ -43,7 +44,7 @@
     # leave in the order in which they were listed.
     records = [(0, pack(60, 100, 1)), (0, pack(60, 100, 2)),
                (20, pack(5, 100, 3)), (0, pack(2, 100, 4)), (0, pack(1, 100, 5))]
-    result = model.simulate(records, stall_until=60)
+    result = model.simulate(records, stall_until=60, overhead=0)
     assert flows_of(result) == [60, 60, 5, 2, 1]
     tied = result.picks[2:]
     assert [(pick.start, pick.finish) for pick in tied] == [(6500, 12900)] * 3
@@ -55,7 +56,7 @@
     # successor with S = F_prev. The first pick sees a count of 4 and refills
     # the fourth descriptor from the bank.
     records = [(0, pack(0, 64, handle)) for handle in range(5)]
-    result = model.simulate(records)
+    result = model.simulate(records, overhead=0)
     assert [pick.cycle for pick in result.picks] == [8, 10, 12, 14, 16]
     assert [pick.start for pick in result.picks] == [0, 4096, 8192, 12288, 16384]
     assert [cycle for cycle, _ in result.dequeues] == [9, 11, 13, 15, 17]
@@ -93,10 +94,70 @@
     for handle in range(20):
         for flow in range(8):
             descriptors.append(pack(flow, 64 if flow == 0 else 1500, handle))
-    order = [head.flow for head in model.ideal_order(descriptors, writes)[:10]]
+    order = [head.flow for head in model.ideal_order(descriptors, writes, overhead=0)[:10]]
     assert order == [0, 1, 0, 0, 0, 2, 0, 0, 0, 3]
 
 
+def test_wire_increments():
+    # Tags charge the length plus the overhead. The largest increment needs
+    # bit 21, which only a wire length above 2^14 and a weight of at least
+    # 2,089,246 reach.
+    assert model.MAX_WIRE_LENGTH == 16446
+    assert model.increment(16383, model.MAX_WEIGHT, 63) == model.MAX_INCREMENT == 2_105_086
+    assert model.increment(16383, 2_089_246, 63) == 1 << 21
+    assert model.increment(16383, 2_089_245, 63) == (1 << 21) - 1
+    assert model.increment(16322, model.MAX_WEIGHT, 63) == 2_097_278
+    assert model.increment(16321, 2_089_245, 63) == 2_089_245
+    assert model.increment(16364, 1, 20) == 1
+    assert model.increment(16363, 1, 20) == 0
+    assert model.increment(0, model.WEIGHT_RESET, 20) == 1280
+
+    # Spans of the specification with I and Lw.
+    span = 3 * model.MAX_INCREMENT + model.MAX_WIRE_LENGTH
+    assert span == 6_331_704 and span < model.TAG_HALF
+    assert 4 * (1 << 20) + model.MAX_INCREMENT + 2 * model.MAX_WIRE_LENGTH == 6_332_282 < model.EXPIRY_REACH
+
+
+def test_overhead_in_tags_and_virtual_time():
+    # Reset overhead 20 and weight 64.0: inc = 64 * (length + 20), and V
+    # moves by length + 20 at each pick.
+    result = model.simulate([(0, pack(3, 100, 1)), (0, pack(3, 200, 2))])
+    first, second = result.picks
+    assert (first.start, first.finish) == (0, 7680)
+    assert (first.v_select, first.v_after) == (0, 120)
+    assert (second.start, second.finish) == (7680, 7680 + 14080)
+    assert second.jump
+    assert (second.v_before, second.v_select, second.v_after) == (120, 7680, 7900)
+    assert [cycle for cycle, _ in result.dequeues] == [9, 11]
+
+
+def test_overhead_register():
+    # Bits 5:0 of a write to 0x00C set the overhead.
+    config = model.Config(48)
+    assert config.overhead == 20
+    config.write(model.OVERHEAD, 0xFFFFFFC5)
+    assert config.overhead == 5
+    result = model.simulate([(0, pack(3, 100, 1))], writes=[(model.OVERHEAD, 0xFFFFFFFF)])
+    assert (result.picks[0].finish, result.picks[0].v_after) == (163 * 64, 163)
+    result = model.simulate([(0, pack(3, 0, 1))], writes=[(model.OVERHEAD, 0)])
+    assert (result.picks[0].finish, result.picks[0].v_after) == (0, 0)
+
+
+def test_ideal_wire_fairness():
+    # Weight 8.0 for both flows. With the overhead, flow 0 (64 bytes) takes
+    # (1,500 + 20) / (64 + 20) = 18.1 slots for each of flow 1 (1,500 bytes),
+    # so both send the same wire bytes; without it, 1,500 / 64 = 23.4. The
+    # count is taken between the 10th and the 29th pick of flow 1.
+    writes = [(model.WEIGHT_BASE + 4 * flow, model.weight_raw(8.0)) for flow in range(2)]
+    descriptors = [pack(0, 64, handle) for handle in range(800)]
+    descriptors += [pack(1, 1500, 1000 + handle) for handle in range(30)]
+    for overhead in (20, 0):
+        order = [head.flow for head in model.ideal_order(descriptors, writes, overhead=overhead)]
+        long_picks = [index for index, flow in enumerate(order) if flow == 1]
+        short = order[long_picks[9]:long_picks[28]].count(0)
+        assert abs(short - 19 * (1500 + overhead) / (64 + overhead)) <= 1, (overhead, short)
+
+
 if __name__ == "__main__":
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
diff -ruN -x __pycache__ a/model/txs_model.py b/model/txs_model.py
--- a/model/txs_model.py	2026-12-26 05:30:51.853512004 +0000
+++ b/model/txs_model.py	2026-12-26 05:30:53.342939859 +0000
@@ -9,9 +9,13 @@
 EPOCH_LIMIT = 4
 EPOCHS = 16
 MAX_LENGTH = 16383
+MAX_OVERHEAD = 63
+MAX_WIRE_LENGTH = MAX_LENGTH + MAX_OVERHEAD
 MAX_WEIGHT = (1 << 21) - 1
 MAX_INCREMENT = 2_105_086
+EXPIRY_REACH = 6_340_000    # F_last of a flow that is not expired stays this close behind V
 WEIGHT_RESET = 0x100000
+OVERHEAD_RESET = 20
 
 # QUEUES
 MAX_QUEUED = 64
@@ -21,6 +25,7 @@
 OUTPUT_DEPTH = 2
 
 # REGISTERS
+OVERHEAD = 0x00C
 ENABLE0 = 0x020
 ENABLE1 = 0x024
 WEIGHT_BASE = 0x100
@@ -44,8 +49,9 @@
     return (descriptor >> 32) & 0x3F, (descriptor >> 18) & 0x3FFF, descriptor & 0x3FFFF
 
 
-def increment(length, weight):
-    return (length * weight) >> FRACTION_BITS
+# Tags charge wire bytes: the length plus the per-packet overhead.
+def increment(length, weight, overhead=OVERHEAD_RESET):
+    return ((length + overhead) * weight) >> FRACTION_BITS
 
 
 def weight_raw(value):
@@ -94,14 +100,17 @@
 
 
 class Config:
-    def __init__(self, flows=64):
+    def __init__(self, flows=64, overhead=OVERHEAD_RESET):
         self.flows = flows
         self.weights = [WEIGHT_RESET] * flows
         self.enables = [True] * 64
+        self.overhead = overhead
 
     def write(self, address, data):
         address &= 0xFFC
-        if address == ENABLE0 or address == ENABLE1:
+        if address == OVERHEAD:
+            self.overhead = data & MAX_OVERHEAD
+        elif address == ENABLE0 or address == ENABLE1:
             base = 0 if address == ENABLE0 else 32
             for bit in range(32):
                 self.enables[base + bit] = bool((data >> bit) & 1)
@@ -136,9 +145,12 @@
     return virtual if ahead == 0 or ahead > TAG_HALF else virtual + ahead
 
 
+# An increment fault is a function of (descriptor, source, wire length,
+# weight, increment) that returns the increment to use, so that a case can
+# show what a wrong increment on one path, or of one descriptor, changes.
 def simulate(records, stall_until=0, ready_mask=ALL_READY, writes=(), flows=64, limit=200_000,
-             initial_finish=None, expiry_fault=None):
-    config = Config(flows)
+             initial_finish=None, expiry_fault=None, overhead=OVERHEAD_RESET, increment_fault=None):
+    config = Config(flows, overhead)
     for address, data in writes:
         config.write(address, data)
     if ready_mask & ALL_READY == 0:
@@ -150,10 +162,10 @@
     # F_last as the sweep leaves it, zero unless a case asks what a faulty
     # sweep would change.
     last_finish = list(initial_finish) if initial_finish else [0] * 64
-    # An expiry fault turns off the span checks, because the tags it forms
-    # break them by design.
+    # An expiry or increment fault turns off the span checks, because the tags
+    # it forms break them by design.
     fault_kind, fault_flows = expiry_fault if expiry_fault else (None, frozenset())
-    checked = expiry_fault is None
+    checked = expiry_fault is None and increment_fault is None
     epoch = [0] * 64
     expired = [False] * 64
     lookahead = [[None, None] for _ in range(64)]
@@ -186,6 +198,14 @@
     def schedule_landing(cycle, flow, descriptor, inc, source):
         landings.setdefault(cycle, []).append((flow, descriptor, inc, source))
 
+    def charge(descriptor, flow, source):
+        _, length, _ = unpack(descriptor)
+        weight = config.weights[flow]
+        inc = increment(length, weight, config.overhead)
+        if increment_fault:
+            inc = increment_fault(descriptor, source, length + config.overhead, weight, inc)
+        return inc
+
     def check_span(cycle):
         live = entries + pending_insert
         low = virtual
@@ -197,7 +217,7 @@
             # A new head formed in a jump slot keeps the V from before the
             # jump, so its F can fall more than one packet behind V. Only S is
             # held to a lower bound.
-            if head.start < virtual - MAX_LENGTH - MAX_INCREMENT:
+            if head.start < virtual - MAX_WIRE_LENGTH - MAX_INCREMENT:
                 raise SpanError(f"cycle {cycle}: flow {head.flow} S={head.start} below V={virtual}")
             low = min(low, head.start)
             high = max(high, head.finish)
@@ -262,9 +282,8 @@
                 if not bank[flow]:
                     raise ModelError(f"cycle {cycle}: refill of flow {flow} finds its bank empty")
                 descriptor = bank[flow].popleft()
-                _, length, _ = unpack(descriptor)
                 events.append(("refill_read", cycle, descriptor))
-                schedule_landing(cycle + 2, flow, descriptor, increment(length, config.weights[flow]), "refill")
+                schedule_landing(cycle + 2, flow, descriptor, charge(descriptor, flow, "refill"), "refill")
 
             # LANDING
             arrivals = landings.pop(cycle, [])
@@ -286,7 +305,8 @@
                             raise ModelError(f"cycle {cycle}: expired flow {flow} is ahead of V")
                         start = virtual
                     else:
-                        if checked and abs(virtual - last_finish[flow]) >= TAG_HALF:
+                        if checked and (abs(virtual - last_finish[flow]) >= TAG_HALF
+                                        or virtual - last_finish[flow] >= EXPIRY_REACH):
                             raise SpanError(f"cycle {cycle}: F_last of flow {flow} is "
                                             f"{virtual - last_finish[flow]} from V")
                         start = modulo_start(virtual, last_finish[flow])
@@ -318,7 +338,7 @@
                 if expected[flow].popleft() != head.descriptor:
                     raise ModelError(f"cycle {cycle}: flow {flow} leaves out of order")
                 v_before = virtual
-                virtual = v_select + head.length
+                virtual = v_select + head.length + config.overhead
                 count_before = count[flow]
                 count[flow] -= 1
                 last_finish[flow] = head.finish
@@ -360,14 +380,13 @@
             # E1
             if cycle in front_stage:
                 flow, descriptor, ordinal = front_stage.pop(cycle)
-                _, length, _ = unpack(descriptor)
                 if ordinal >= FRONT_SLOTS:
                     bank[flow].append(descriptor)
                     events.append(("bank_write", cycle, descriptor))
                     if len(bank[flow]) > BANK_LIMIT:
                         raise ModelError(f"cycle {cycle}: bank of flow {flow} holds {len(bank[flow])}")
                 else:
-                    schedule_landing(cycle + 3, flow, descriptor, increment(length, config.weights[flow]), "front")
+                    schedule_landing(cycle + 3, flow, descriptor, charge(descriptor, flow, "front"), "front")
 
         # OUTPUT BUFFER
         if output and ready:
@@ -420,8 +439,8 @@
     return Result(dequeues, picks, events, discards, accepted, cycle, most_backlogged, most_listed, full_cycles)
 
 
-def ideal_order(descriptors, writes=(), flows=64):
-    config = Config(flows)
+def ideal_order(descriptors, writes=(), flows=64, overhead=OVERHEAD_RESET):
+    config = Config(flows, overhead)
     for address, data in writes:
         config.write(address, data)
     queues = {}
@@ -435,7 +454,7 @@
     for flow, queue in queues.items():
         descriptor = queue.popleft()
         _, length, _ = unpack(descriptor)
-        inc = increment(length, config.weights[flow])
+        inc = increment(length, config.weights[flow], config.overhead)
         entries.append(Head(flow, descriptor, length, 0, inc, order))
         order += 1
 
@@ -450,13 +469,13 @@
                 if best is None or (head.finish, head.order) < (best.finish, best.order):
                     best = head
         entries.remove(best)
-        virtual = v_select + best.length
+        virtual = v_select + best.length + config.overhead
         picks.append(best)
         queue = queues[best.flow]
         if queue:
             descriptor = queue.popleft()
             _, length, _ = unpack(descriptor)
-            inc = increment(length, config.weights[best.flow])
+            inc = increment(length, config.weights[best.flow], config.overhead)
             entries.append(Head(best.flow, descriptor, length, best.finish, best.finish + inc, order))
             order += 1
     return picks
