import dataclasses
from collections import deque

# ARITHMETIC
TAG_BITS = 24
TAG_HALF = 1 << (TAG_BITS - 1)
FRACTION_BITS = 14
EPOCH_SHIFT = 20
EPOCH_LIMIT = 4
EPOCHS = 16
MAX_LENGTH = 16383
MAX_WEIGHT = (1 << 21) - 1
MAX_INCREMENT = 2_105_086
WEIGHT_RESET = 0x100000

# QUEUES
MAX_QUEUED = 64
BANK_LIMIT = 61
FRONT_SLOTS = 3
REFILL_COUNT = 4
OUTPUT_DEPTH = 2

# REGISTERS
ENABLE0 = 0x020
ENABLE1 = 0x024
WEIGHT_BASE = 0x100

ALL_READY = (1 << 64) - 1


class ModelError(Exception):
    pass


class SpanError(ModelError):
    pass


def pack(flow, length, handle):
    return (flow << 32) | (length << 18) | handle


def unpack(descriptor):
    return (descriptor >> 32) & 0x3F, (descriptor >> 18) & 0x3FFF, descriptor & 0x3FFFF


def increment(length, weight):
    return (length * weight) >> FRACTION_BITS


def weight_raw(value):
    return round(value * (1 << FRACTION_BITS))


@dataclasses.dataclass
class Head:
    flow: int
    descriptor: int
    length: int
    start: int
    finish: int
    order: int = 0


@dataclasses.dataclass
class Pick:
    cycle: int
    flow: int
    descriptor: int
    start: int
    finish: int
    v_before: int
    v_select: int
    v_after: int
    jump: bool
    count_before: int
    successor: object
    refill: bool
    rank: int = 0          # place among all candidates in finish order
    smallest: int = 0      # smallest S of the candidates


@dataclasses.dataclass
class Result:
    dequeues: list
    picks: list
    events: list
    discards: int
    accepted: int
    cycles: int
    most_backlogged: int
    most_listed: int = 0
    full_cycles: int = 0   # cycles with every flow listed


class Config:
    def __init__(self, flows=64):
        self.flows = flows
        self.weights = [WEIGHT_RESET] * flows
        self.enables = [True] * 64

    def write(self, address, data):
        address &= 0xFFC
        if address == ENABLE0 or address == ENABLE1:
            base = 0 if address == ENABLE0 else 32
            for bit in range(32):
                self.enables[base + bit] = bool((data >> bit) & 1)
        elif WEIGHT_BASE <= address < WEIGHT_BASE + 4 * 64:
            flow = (address - WEIGHT_BASE) // 4
            if flow >= self.flows:
                raise ModelError(f"weight write to flow {flow} at or above FLOWS")
            weight = data & MAX_WEIGHT
            if weight == 0:
                raise ModelError(f"zero weight for flow {flow}")
            self.weights[flow] = weight
        else:
            raise ModelError(f"register write to 0x{address:03x} is not modelled")


def deq_ready(cycle, stall_until, ready_mask):
    if cycle < stall_until:
        return False
    return bool((ready_mask >> (cycle % 64)) & 1)


# Faults of the tag expiry that a case can be asked to show: flows that are
# never marked expired, and flows whose mark is cleared by every pick.
NEVER_MARKED = "never_marked"
CLEARED_BY_ANY_PICK = "cleared_by_any_pick"


def modulo_start(virtual, last_finish):
    # max(V, F_last) by the modulo compare, as the RTL forms it for a flow
    # that is not marked. It equals the true maximum while the span holds.
    ahead = (last_finish - virtual) % (1 << TAG_BITS)
    return virtual if ahead == 0 or ahead > TAG_HALF else virtual + ahead


def simulate(records, stall_until=0, ready_mask=ALL_READY, writes=(), flows=64, limit=200_000,
             initial_finish=None, expiry_fault=None):
    config = Config(flows)
    for address, data in writes:
        config.write(address, data)
    if ready_mask & ALL_READY == 0:
        raise ModelError("ready mask never lets a descriptor out")

    # STATE
    count = [0] * 64
    listed = [False] * 64
    # F_last as the sweep leaves it, zero unless a case asks what a faulty
    # sweep would change.
    last_finish = list(initial_finish) if initial_finish else [0] * 64
    # An expiry fault turns off the span checks, because the tags it forms
    # break them by design.
    fault_kind, fault_flows = expiry_fault if expiry_fault else (None, frozenset())
    checked = expiry_fault is None
    epoch = [0] * 64
    expired = [False] * 64
    lookahead = [[None, None] for _ in range(64)]
    bank = [deque() for _ in range(64)]
    expected = [deque() for _ in range(64)]
    entries = []
    pending_insert = []
    pending_pick = None
    landings = {}
    refill_reads = {}
    front_stage = {}
    output = deque()
    waiting = deque()
    enq_ready = True
    virtual = 0
    order = 0

    dequeues = []
    picks = []
    events = []
    discards = 0
    accepted = 0
    most_backlogged = 0
    most_listed = 0
    full_cycles = 0

    next_record = 0
    offer_from = records[0][0] if records else None

    def schedule_landing(cycle, flow, descriptor, inc, source):
        landings.setdefault(cycle, []).append((flow, descriptor, inc, source))

    def check_span(cycle):
        live = entries + pending_insert
        low = virtual
        high = virtual
        for head in live:
            if head.start > virtual + MAX_INCREMENT or head.finish > virtual + 2 * MAX_INCREMENT:
                raise SpanError(f"cycle {cycle}: flow {head.flow} S={head.start} F={head.finish} "
                                f"above V={virtual}")
            # A new head formed in a jump slot keeps the V from before the
            # jump, so its F can fall more than one packet behind V. Only S is
            # held to a lower bound.
            if head.start < virtual - MAX_LENGTH - MAX_INCREMENT:
                raise SpanError(f"cycle {cycle}: flow {head.flow} S={head.start} below V={virtual}")
            low = min(low, head.start)
            high = max(high, head.finish)
        if high - low >= TAG_HALF:
            raise SpanError(f"cycle {cycle}: live tags span {high - low}")
        for flow in range(flows):
            if not expired[flow] and last_finish[flow] > virtual + MAX_INCREMENT:
                raise SpanError(f"cycle {cycle}: F_last of flow {flow} above V={virtual}")

    cycle = 0
    while True:
        phase_a = cycle % 2 == 1
        # Expiry marks come from V at the start of the cycle and are kept from
        # the next cycle on; a landing also tests V of its own cycle.
        marks = [flow for flow in range(flows)
                 if ((virtual >> EPOCH_SHIFT) - epoch[flow]) % EPOCHS >= EPOCH_LIMIT
                 and not (fault_kind == NEVER_MARKED and flow in fault_flows)]
        picked_flow = None
        transfer = offer_from is not None and cycle >= offer_from and enq_ready
        ready = deq_ready(cycle, stall_until, ready_mask)
        loaded = None

        if phase_a:
            # E0 CHECKS
            if waiting:
                descriptor, _ = waiting.popleft()
                flow, length, _ = unpack(descriptor)
                if flow >= flows:
                    verdict = "range"
                elif not config.enables[flow]:
                    verdict = "disabled"
                elif count[flow] == MAX_QUEUED:
                    verdict = "full"
                else:
                    verdict = "accepted"
                if verdict == "accepted":
                    ordinal = count[flow]
                    count[flow] += 1
                    accepted += 1
                    expected[flow].append(descriptor)
                    front_stage[cycle + 1] = (flow, descriptor, ordinal)
                    events.append(("e0", cycle, descriptor, ordinal, verdict))
                else:
                    discards += 1
                    events.append(("e0", cycle, descriptor, None, verdict))

            # SELECTION
            if len(output) <= 1 and entries:
                smallest = min(head.start for head in entries)
                v_select = max(virtual, smallest)
                best = None
                for head in entries:
                    if head.start <= v_select:
                        if best is None or (head.finish, head.order) < (best.finish, best.order):
                            best = head
                rank = sum(1 for head in entries if (head.finish, head.order) < (best.finish, best.order))
                pending_pick = (best, v_select, smallest > virtual, rank, smallest)

            # REFILL READ
            if cycle in refill_reads:
                flow = refill_reads.pop(cycle)
                if not bank[flow]:
                    raise ModelError(f"cycle {cycle}: refill of flow {flow} finds its bank empty")
                descriptor = bank[flow].popleft()
                _, length, _ = unpack(descriptor)
                events.append(("refill_read", cycle, descriptor))
                schedule_landing(cycle + 2, flow, descriptor, increment(length, config.weights[flow]), "refill")

            # LANDING
            arrivals = landings.pop(cycle, [])
            seen = set()
            new_heads = 0
            for flow, descriptor, inc, source in arrivals:
                if flow in seen:
                    raise ModelError(f"cycle {cycle}: two descriptors of flow {flow} land together")
                seen.add(flow)
                _, length, _ = unpack(descriptor)
                was_expired = False
                if not listed[flow]:
                    distance = ((virtual >> EPOCH_SHIFT) - epoch[flow]) % EPOCHS
                    was_expired = expired[flow] or distance >= EPOCH_LIMIT
                    if fault_kind == NEVER_MARKED and flow in fault_flows:
                        was_expired = False
                    if was_expired:
                        if checked and last_finish[flow] > virtual:
                            raise ModelError(f"cycle {cycle}: expired flow {flow} is ahead of V")
                        start = virtual
                    else:
                        if checked and abs(virtual - last_finish[flow]) >= TAG_HALF:
                            raise SpanError(f"cycle {cycle}: F_last of flow {flow} is "
                                            f"{virtual - last_finish[flow]} from V")
                        start = modulo_start(virtual, last_finish[flow])
                    events.append(("head", cycle, descriptor, virtual, last_finish[flow], was_expired))
                    pending_insert.append(Head(flow, descriptor, length, start, start + inc))
                    listed[flow] = True
                    new_heads += 1
                    where = "head"
                elif lookahead[flow][0] is None:
                    lookahead[flow][0] = (descriptor, inc)
                    where = "L1"
                elif lookahead[flow][1] is None:
                    lookahead[flow][1] = (descriptor, inc)
                    where = "L2"
                else:
                    raise ModelError(f"cycle {cycle}: flow {flow} lands with L1 and L2 full")
                events.append(("land", cycle, descriptor, where, source, was_expired))
            if new_heads > 1:
                raise ModelError(f"cycle {cycle}: {new_heads} new heads for one insertion")

        else:
            # PICK
            successor = None
            if pending_pick is not None:
                head, v_select, jump, rank, smallest = pending_pick
                pending_pick = None
                flow = head.flow
                entries.remove(head)
                if expected[flow].popleft() != head.descriptor:
                    raise ModelError(f"cycle {cycle}: flow {flow} leaves out of order")
                v_before = virtual
                virtual = v_select + head.length
                count_before = count[flow]
                count[flow] -= 1
                last_finish[flow] = head.finish
                epoch[flow] = (virtual >> EPOCH_SHIFT) % EPOCHS
                expired[flow] = False
                picked_flow = flow
                if fault_kind == CLEARED_BY_ANY_PICK:
                    for other in fault_flows:
                        expired[other] = False
                loaded = head.descriptor
                if lookahead[flow][0] is not None:
                    descriptor, inc = lookahead[flow][0]
                    lookahead[flow][0] = lookahead[flow][1]
                    lookahead[flow][1] = None
                    _, length, _ = unpack(descriptor)
                    successor = Head(flow, descriptor, length, head.finish, head.finish + inc)
                else:
                    listed[flow] = False
                refill = count_before >= REFILL_COUNT
                if refill:
                    refill_reads[cycle + 1] = flow
                picks.append(Pick(cycle, flow, head.descriptor, head.start, head.finish, v_before,
                                  v_select, virtual, jump, count_before,
                                  successor.descriptor if successor else None, refill, rank, smallest))

            # INSERTION
            # New heads go in at the end of this cycle and the successor at
            # the end of the next, so the successor is behind them on ties.
            for new_head in pending_insert + ([successor] if successor else []):
                new_head.order = order
                order += 1
                entries.append(new_head)
                if new_head is not successor:
                    events.append(("insert", cycle, new_head.descriptor))
            pending_insert = []
            if picked_flow is not None and checked:
                check_span(cycle)

            # E1
            if cycle in front_stage:
                flow, descriptor, ordinal = front_stage.pop(cycle)
                _, length, _ = unpack(descriptor)
                if ordinal >= FRONT_SLOTS:
                    bank[flow].append(descriptor)
                    events.append(("bank_write", cycle, descriptor))
                    if len(bank[flow]) > BANK_LIMIT:
                        raise ModelError(f"cycle {cycle}: bank of flow {flow} holds {len(bank[flow])}")
                else:
                    schedule_landing(cycle + 3, flow, descriptor, increment(length, config.weights[flow]), "front")

        # OUTPUT BUFFER
        if output and ready:
            descriptor = output.popleft()
            dequeues.append((cycle, descriptor))
            events.append(("deq", cycle, descriptor))
        if loaded is not None:
            output.append(loaded)
            if len(output) > OUTPUT_DEPTH:
                raise ModelError(f"cycle {cycle}: output buffer overflows")

        # ENQUEUE PORT
        if transfer:
            descriptor = records[next_record][1]
            waiting.append((descriptor, cycle))
            events.append(("transfer", cycle, descriptor))
            next_record += 1
            if next_record < len(records):
                offer_from = cycle + 1 + records[next_record][0]
            else:
                offer_from = None
        enq_ready = len(waiting) <= 1

        # TAG EXPIRY
        for flow in marks:
            if flow == picked_flow:
                continue
            if picked_flow is not None and fault_kind == CLEARED_BY_ANY_PICK and flow in fault_flows:
                continue
            expired[flow] = True

        backlogged = sum(1 for flow in range(flows) if count[flow] >= 2)
        most_backlogged = max(most_backlogged, backlogged)
        listed_count = sum(1 for flow in range(flows) if listed[flow])
        most_listed = max(most_listed, listed_count)
        full_cycles += int(listed_count == flows)

        cycle += 1
        idle = (offer_from is None and not waiting and not output and not entries
                and not pending_insert and pending_pick is None and not landings
                and not refill_reads and not front_stage)
        if idle:
            break
        if cycle > limit:
            raise ModelError(f"no end after {limit} cycles")

    for flow in range(64):
        if count[flow] or expected[flow] or bank[flow] or listed[flow]:
            raise ModelError(f"flow {flow} is left with descriptors")
    return Result(dequeues, picks, events, discards, accepted, cycle, most_backlogged, most_listed, full_cycles)


def ideal_order(descriptors, writes=(), flows=64):
    config = Config(flows)
    for address, data in writes:
        config.write(address, data)
    queues = {}
    for descriptor in descriptors:
        flow, _, _ = unpack(descriptor)
        queues.setdefault(flow, deque()).append(descriptor)

    # HEADS AT V = 0
    entries = []
    order = 0
    for flow, queue in queues.items():
        descriptor = queue.popleft()
        _, length, _ = unpack(descriptor)
        inc = increment(length, config.weights[flow])
        entries.append(Head(flow, descriptor, length, 0, inc, order))
        order += 1

    virtual = 0
    picks = []
    while entries:
        smallest = min(head.start for head in entries)
        v_select = max(virtual, smallest)
        best = None
        for head in entries:
            if head.start <= v_select:
                if best is None or (head.finish, head.order) < (best.finish, best.order):
                    best = head
        entries.remove(best)
        virtual = v_select + best.length
        picks.append(best)
        queue = queues[best.flow]
        if queue:
            descriptor = queue.popleft()
            _, length, _ = unpack(descriptor)
            inc = increment(length, config.weights[best.flow])
            entries.append(Head(best.flow, descriptor, length, best.finish, best.finish + inc, order))
            order += 1
    return picks
