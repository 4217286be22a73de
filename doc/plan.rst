Doorway-TXS specification
=========================

Doorway-TXS is the transmit sequencer of one 200 GbE SmartNIC port. The host
queue manager hands it buffer descriptors, and it releases them to the MAC in
WF2Q+ order, one enqueue and one dequeue every two core cycles. The chip
carries four copies. We build it as one flat block in ASAP7, closed at 850 MHz
with 18 SRAM macros, and take one late change (a per-packet overhead in the
finish tag) as an ECO on the signed-off database.

Ports and registers are in the interface page (Doorway-TXS ports and
registers). This page gives the scheduling rules exactly as built, the cycle
schedule behind them, the memories, clocks and resets, and the floorplan.

Scheduling rules
----------------

Each flow ``f`` has a reciprocal weight ``w_f`` (unsigned 7.14 fixed point,
below 128) and a FIFO of descriptors. The descriptor at the front of a
backlogged flow is its head, and carries a start tag ``S`` and a finish tag
``F``. The system virtual time is ``V``.

- The increment of a descriptor is ``inc = ((length + OVERHEAD) * w) >> 14``,
  with the weight read from the weight memory for that descriptor (see the
  schedule). ``OVERHEAD`` is the per-packet overhead of section "Per-packet
  overhead (ECO)", and it is zero on the frozen database.
- A head that follows a picked head of the same flow (a successor) gets
  ``S = F_prev`` and ``F = S + inc``, where ``F_prev`` is the finish tag of
  the picked head. This is the WF2Q+ rule for a flow that stays backlogged.
- A head that starts a flow (a new head) gets ``S = max(V, F_last)`` and
  ``F = S + inc``, where ``F_last`` is the finish tag of the flow's most
  recent pick (zero after reset) and ``V`` is taken in the cycle in which the
  head is formed.
- In each slot with at least one listed head and room at the output, one head
  is picked. Let ``Smin`` be the smallest ``S`` of all listed heads and
  ``Vsel = max(V, Smin)``. A head is eligible when ``S <= Vsel``. The pick is
  the eligible head with the smallest ``F``; among equal ``F`` the head listed
  first wins.
- After a pick, ``V = Vsel + length + OVERHEAD``, with the length of the
  picked descriptor.

Raising ``V`` to ``Smin`` when nothing else is eligible is the WF2Q+ virtual
time function, ``V = max(V + work, min S)``, applied at the pick. Weights are
reciprocal shares in bytes of tag per byte of data, so the shares are
``1/w_f``. The host must keep the shares of all flows that can be backlogged
at a sum of at most one. The reset weights (64.0 for each flow) sum to
``FLOWS/64``.

Deviation from ideal WF2Q+
~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow whose head is picked while its next descriptor is still in the
enqueue pipeline (taken less than about three slots earlier) has no successor
ready. The flow then leaves the lists, and that descriptor becomes a new head
when it lands: it gets ``S = max(V, F_last)`` in place of ``F_prev``, and the
flow misses the selections of at most two slots. The reference model applies
the same rule, and the testbench measures the effect in the mixed-length run.
Flows fed from the queue banks never see this case: their refills land in
time for a pick in every slot.

Arithmetic
----------

Tags and ``V`` are 24 bits and compare modulo 2^24: ``a <= b`` when
``(b - a) mod 2^24 < 2^23``. We write ``Lw`` for the largest wire length
(length plus overhead), 16,446, and ``I`` for the largest increment,
2,105,086, both derived in section "Per-packet overhead (ECO)". On the frozen
database the overhead is zero, so its lengths and increments stay within
these bounds, and the proofs below hold there as written.

Span of live tags
~~~~~~~~~~~~~~~~~

The modulo compare is correct while the two tags of every compare lie within
2^23 of each other. The live tags are the ``S`` and ``F`` of listed heads and
of the successor, which are compared with ``V`` and with one another, and
``F_last`` of flows that are not expired, which is compared only with ``V``
(when a new head forms ``max(V, F_last)``).

- Every ``S`` is formed at most ``I`` above the ``V`` of that moment. A new
  head gets ``max(V, F_last)`` with ``F_last <= V + I`` (below). A successor
  gets ``F_prev = S_prev + inc``, and the picked head had ``S_prev <= Vsel``,
  so ``S <= V_after + I``. As ``V`` never falls, every ``F`` stays within
  ``V + 2I = V + 4,210,172``.
- ``F_last``: the picked head had ``S <= Vsel``, so ``F_last <= V_after + I``.
- ``V`` moves by at most ``I + Lw = 2,121,532`` at one pick, since ``Smin``
  is never more than ``I`` above ``V`` and a pick adds at most ``Lw``.
- With shares summing to at most one, WF2Q+ serves every eligible head before
  ``V`` passes its ``F`` by more than one maximum packet (Bennett and Zhang,
  WF2Q+: Hierarchical Packet Fair Queueing, section 4). The packet here is
  ``Lw`` bytes, because ``V`` and the tags count the same wire bytes. A new
  head takes ``V`` of its landing cycle, and the pick in the next cycle can
  jump ``V`` before the head is listed, so a head can start up to one step of
  ``V`` behind it: ``S >= V - I - Lw``.

So the ``S`` and ``F`` of listed heads and of the successor lie in
``[V - I - Lw, V + 2I]``, a span of ``3I + Lw = 6,331,704``, which is
2,056,904 below 2^23. ``F_last`` has a bound of its own,
``(V - 6,332,282, V + I]``: the upper end is given above, and the lower end
in section "Idle-flow tag expiry". An idle flow's ``F_last`` can lie further
behind ``V`` than any listed tag, and more than 2^23 from a listed ``F``, but
both ends of its bound are within 2^23 of ``V``, the only tag it meets.

The reference model computes every tag and ``V`` as unbounded integers. After
every pick it checks that the ``S`` and ``F`` of listed heads keep to their
bounds and span less than 2^23, and that no ``F_last`` of a flow that is not
expired is above ``V + I``. At every new head it checks that ``F_last`` is
less than 2^23 from ``V``. The RTL's modulo results must match it exactly,
which the wraparound case shows.

Idle-flow tag expiry
~~~~~~~~~~~~~~~~~~~~

An idle flow's ``F_last`` falls behind ``V`` without bound, so it must stop
taking part in the compare before it is 2^23 behind. Each flow has a 4-bit
epoch and an expired bit in flops. At each pick of flow ``f`` the epoch takes
``V[23:20]`` of the updated ``V`` and the expired bit clears. At the end of
every cycle, a flow whose ``(V[23:20] - epoch) mod 16`` is 4 or more is marked
expired. A new head of flow ``f`` gets ``S = V`` when ``f`` is marked, or when
the same difference, taken with ``V`` of the landing cycle, is 4 or more.

- ``V`` moves by at most ``I + Lw``, less than three epochs of 2^20, in one
  step, so the difference cannot step over the range 4 to 15 unseen.
- When the difference reaches 4, ``V`` is more than ``3 * 2^20 = 3,145,728``
  past its value at the flow's last pick, and ``F_last`` was at most ``I``
  above that value, so ``F_last < V`` and ``S = V`` is the true
  ``max(V, F_last)``.
- Below 4, ``V`` is less than ``4 * 2^20`` past it. ``F_last`` was at most
  ``I + 2Lw`` below it: the picked head had ``S >= V - I - Lw`` and the pick
  added at most ``Lw`` more. So ``F_last`` lies less than 6,340,000 behind
  ``V`` (``4 * 2^20 + I + 2Lw = 6,332,282``, rounded up), where the modulo
  compare is still right.

Structures
----------

================  ============================  ==========================================
structure         where                         contents
================  ============================  ==========================================
finish list       flops, FLOWS entries          listed heads {F, S, flow, length, handle},
                                                ordered by F, then by insertion
start list        flops, FLOWS entries          {S, flow} of the same heads, ordered by S
bypass            flops                         the successor formed in the last cycle
lookahead table   flops, FLOWS entries          two descriptors a flow, L1 and L2, each
                                                {length, handle, inc, valid}
flow counts       flops, FLOWS x 7 bits         descriptors held for the flow, 0 to 64
listed bits       flops                         the flow has a head in a list or the bypass
epoch, expired    flops                         tag expiry (above)
flow state        ``u_state_ram`` (64x64 1R1W)  F_last, queue head slot, queue tail slot
weights           ``u_weight_ram`` (64x21)      reciprocal weight of each flow
queue banks       ``u_queue_ram[0..15]``        {length, handle}, 64 slots a flow
================  ============================  ==========================================

A flow's descriptors are, oldest first: its head, L1, L2, and then those in
its queue bank. The count of a flow is kept in flops, because the acceptance
decision needs it in the first cycle, before any memory can answer. The flow
state memory holds the queue pointers, from which the bank's occupancy
follows, and the last finish tag.

The lookahead is a table indexed by flow rather than a field of each list
entry: both of its writers (enqueue fills and refills) address it by flow,
and keeping it out of the list halves the width that every list shift moves.
The picked flow's L1 is read by flow number in the pick's second cycle.

Queue bank ``b`` holds flows with ``flow[3:0] = b``, at address
``{flow[5:4], slot[5:0]}``. The head and tail slots wrap at 64. A bank holds
at most 61 descriptors of a flow, because three are held in the head, L1 and
L2, so the head and tail slots are equal exactly when the bank is empty.

Cycle schedule
--------------

After a core reset and its sweep, cycles alternate between A and B. A slot is
an A cycle followed by a B cycle. The first cycle with ``enq_ready`` high is
a B cycle. In the tables, "at the end of" a cycle means at its closing edge.

==================  ===================  ===================  ===================  ====================
memory              A cycle read         A cycle write        B cycle read         B cycle write
==================  ===================  ===================  ===================  ====================
flow state          enqueue (F_last,     dequeue (F_last,     dequeue (head)       enqueue (tail)
                    tail)                head)
queue bank          refill               none                 none                 enqueue
weight              refill               register port        enqueue              register port
                                         when free                                 when free
==================  ===================  ===================  ===================  ====================

The two threads write different fields of the flow state word, under the
write mask. A read in the cycle of a write to the same word returns the old
word. No thread depends on the other's pointer, and the one shared field,
``F_last``, is forwarded from the last three picks.

Enqueue thread
~~~~~~~~~~~~~~

A descriptor is transferred at the end of port cycle ``c`` into the input
register. At each A cycle the scheduler takes the oldest waiting descriptor
that was transferred before that cycle; this A cycle is its ``e0``. A taken
descriptor is checked in ``e0``, in this order: flow at or above ``FLOWS``
(discarded, range), flow disabled (discarded, disabled), flow count equal to
64 (discarded, full). Otherwise it is accepted with ordinal ``k`` equal to
the flow's count, and the count rises by one at the end of ``e0``. A
discarded descriptor is counted in ``DISCARD_COUNT`` and flagged at the end
of its ``e1``, as ``ENQ_COUNT`` counts an accepted one.

==========  ======  =====================================================================
stage       cycle   work
==========  ======  =====================================================================
e0          A       checks, count, flow state read (F_last, tail)
e1          B       bank-bound (k >= 3): bank write at the tail slot, tail + 1 written
                    back. Front-bound (k <= 2): weight read
e2          A       front-bound: weight and wire length (length plus overhead) captured
e3          B       multiply, increment captured
e4          A       landing (below); a new head forms S and F
e5          B       a new head is inserted into both lists
e6          A       a new head can be picked
==========  ======  =====================================================================

A front-bound descriptor never overtakes an older one of its flow: ``k <= 2``
means that every older descriptor is in the head, L1 or L2, or is landing
there in an earlier cycle.

``enq_ready`` in cycle ``c + 1`` is high when the block is out of reset and
sweep, and at most one descriptor waits at the start of ``c + 1``. So at most
two descriptors wait.

Selection loop and dequeue thread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidates of the A cycle of slot ``n`` are the listed heads and the
bypass (the successor formed at the end of slot ``n - 1``). The bypass is
inserted into both lists at the end of that A cycle, after every list entry
with an equal ``F``, so it also loses ties in the selection.

==========  ======  =====================================================================
cycle       phase   work
==========  ======  =====================================================================
n.A         A       Smin, Vsel, eligibility and the pick, if the output buffer holds at
                    most one descriptor at the start of the cycle; bypass insertion
n.B         B       V update, output buffer load, removal from both lists, count - 1,
                    F_last and epoch, successor from L1 into the bypass (L2 moves to L1),
                    or, with L1 empty, the flow leaves the lists. Flow state read (head)
n+1.A       A       refill when the count in ``n.B``, before its decrement, is 4 or more (it
                    includes a descriptor accepted in ``n.A``): bank read at the head slot
                    and weight read. Head + 1 and F_last written back
n+1.B       B       bank word, weight and wire length (bank length plus overhead) captured
n+2.A       A       multiply, and the refill lands at the end of the cycle
==========  ======  =====================================================================

Inside the lists some of this work is retimed without changing what the
selection sees. The next A cycle's ``Vsel`` and each entry's compare against
it are formed in the B cycle, so the A cycle holds one compare an entry. In a
B cycle that picks, they are formed from the registered ``Vsel`` plus the
overhead (``select_wire``) and the picked length. In a B cycle without a pick
(the output buffer was full), ``V`` keeps its value and they are formed
against ``V``. A picked entry is found by its flow in the B cycle and masked
from the next selection, then removed together with the next insertion. The start list
takes new entries through a one-entry register, which counts as a candidate
for ``Smin``.

A refill reads the flow's oldest bank descriptor. A bank-bound descriptor is
written at the end of its ``e1``, and the earliest pick that can make it the
refill target is in the same slot, whose refill reads the bank one cycle
later, so a bank read never meets a write still in flight.

Landing
~~~~~~~

Descriptors land at the end of A cycles: front-bound ones at the end of
``e4``, refills at the end of ``n+2.A``. At most one descriptor of a flow
lands in one cycle, and older ones land first. A landing descriptor of flow
``f``:

1. becomes a new head when ``f`` is not listed: ``S`` and ``F`` are formed in
   the landing cycle and inserted at the end of the next B cycle, and ``f`` is
   listed;
2. otherwise fills L1 when L1 is empty;
3. otherwise fills L2.

A pick in the next B cycle sees what landed, so a flow fed from its bank can
be picked in every slot until it drains.

At most one new head lands in a cycle, so one insertion in each B cycle is
enough. Front-bound descriptors land one a slot at most. A refill never lands
as a new head: a pick that finds L1 empty leaves the flow with its next
descriptor still in the enqueue pipeline, and a flow whose second descriptor
was taken less than two slots before the pick cannot yet hold the four
descriptors that a refill needs.

Output buffer
~~~~~~~~~~~~~

The output buffer holds two descriptors and presents the oldest on
``deq_desc``. A pick loads it at the end of the B cycle, and a transfer on the
dequeue port removes the oldest at the end of any cycle. Only the buffer sees
``deq_ready``.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A descriptor taken on the enqueue port at the end of cycle ``c`` has ``e0`` at
``c + 1`` or ``c + 2``. For an idle flow with an idle scheduler it is picked
in ``e6``, loaded at the end of ``e7`` and presented from ``e8``, so
``deq_valid`` rises 9 or 10 cycles after the transfer cycle, against the limit
of 12. With eight or more flows backlogged every slot has a listed eligible
head, since ``Vsel >= Smin``, so every slot with room at the output picks one:
2.0 cycles per dequeue. The scheduler takes one descriptor in each A cycle,
and no memory conflict ever holds it: 2.0 cycles per enqueue.

Hazards
~~~~~~~

+------------------------------------------+--------------------------------------------------------------+
| case                                     | resolution                                                   |
+==========================================+==============================================================+
| enqueue to a flow in the slot that picks | pick first (count 1, 0, 1): the new descriptor has k = 0 and |
| its last descriptor                      | lands as a new head. Enqueue first: k = 1, it lands after    |
|                                          | the flow has left the lists and becomes a new head           |
+------------------------------------------+--------------------------------------------------------------+
| the only listed descriptor leaves while  | the landing rule makes the next one a new head with S =      |
| the next is still in the enqueue         | max(V, F_last) (deviation above)                             |
| pipeline                                 |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| a new descriptor while an older one is   | k >= 3 sends it to the bank, behind the older one            |
| being refilled                           |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| bank read of a descriptor whose write is | cannot occur: the write is at the end of e1, the earliest    |
| in flight                                | read one cycle later                                         |
+------------------------------------------+--------------------------------------------------------------+
| back-to-back operations on one flow      | each thread owns its pointer field and writes it back before |
|                                          | its next read; F_last comes from the last three picks when   |
|                                          | they match                                                   |
+------------------------------------------+--------------------------------------------------------------+
| jump slot, and a new head while V jumps  | Vsel = max(V, Smin) at the pick; a new head takes V of its   |
|                                          | landing cycle                                                |
+------------------------------------------+--------------------------------------------------------------+
| one flow picked in consecutive slots     | successor from L1 through the bypass; L1 refilled within two |
|                                          | slots                                                        |
+------------------------------------------+--------------------------------------------------------------+
| full, disabled or out-of-range flow      | discarded in e0, counted and flagged                         |
+------------------------------------------+--------------------------------------------------------------+

Weight memory arbitration
-------------------------

The weight memory has one port. Front-bound descriptors read it in their
``e1`` (B cycles) and refills in the A cycle after their pick. A register
access takes the first cycle, of either phase, in which no descriptor reads,
and never takes a used one, so it costs the threads nothing. Every descriptor
needs one read in its life and the scheduler takes at most one descriptor a
slot, so over any run free cycles are at least the descriptors that went
through the banks without a read. A register access waits at most one cycle
plus one slot for each descriptor held in the queue banks when it arrives.
After a core reset the sweep owns the memory for 64 cycles.

Memories
--------

==================  =================  =====  =============================================
instance            macro              count  use
==================  =================  =====  =============================================
``u_queue_ram[b]``  fakeram7_256x32    16     one write (B) and one read (A) a slot
``u_state_ram``     fakeregfile_64x64  1      word {unused[63:36], F_last[35:12],
                                              head[11:6], tail[5:0]}
``u_weight_ram``    fakeram7_64x21     1      one access a cycle
==================  =================  =====  =============================================

Every memory output is captured in a flop in the cycle after its read, since
the SRAM models drive unknown data after a cycle without a read. The kit ships
the fakeregfile with a model whose ports differ from its LEF, so we use our
own model of it (one write port with a bit mask, one read port, a read that
meets a write to the same word returns the old word). The SRAM views are
typical only, so their timing carries a 10% derate, and every figure that
rests on them is an estimate.

Clocks, resets, modes and scan
------------------------------

``clk`` (1.176 ns) and ``axi_clk`` (2.352 ns) come from the port's clock unit,
which divides ``axi_clk`` from ``clk`` outside this block. Their rising edges
are aligned, with at most 25 ps of offset between the two pins at the block
boundary, which the chip must hold. The SDC creates both clocks on their pins
with a common origin, adds the 25 ps to the setup and hold uncertainty of
paths between them, and times those paths as one core period.

``axi_clk`` clocks only the register port slave (``txs_axi_slave``, in the
west band). Configuration, counters and the weight memory are in the core
domain.

Resets
~~~~~~

Each reset pin feeds two synchronizers in its own domain:

- a two-stage chain that asserts asynchronously and releases synchronously
  (DFFASRHQNx1). It clears only the port handshake registers of its domain,
  so the handshake falls as soon as the pin asserts, at power-up too. Their
  outputs drive the ports and nothing that crosses between the domains;
- a plain two-stage chain that asserts and releases synchronously. Every
  other flop resets synchronously from it, including each domain's side of the
  transfer, so no state is ever cleared at an arbitrary point in a cycle.

``rst_n`` must be low for at least 4 ``clk`` cycles: two for the chain, one
for the reset to act, and one spare. ``axi_rst_n`` must be low for at least 4
``axi_clk`` cycles. In ``shift`` both pins are held high and the asynchronous
clears are forced off by ``scan_en``.

A core reset clears the scheduler, the queues, ``V`` and the counters,
returns the configuration to its reset values, and starts the 64-cycle sweep
of the flow state and weight memories. A reset of the register port alone aborts the access in flight and
keeps the configuration and the traffic.

Transfer between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port forwards one access at a time to the core over a four-phase
handshake of registers: ``req`` with the access (axi_clk side) and ``ack``
with the response (clk side). The slave raises ``req`` only while ``ack`` is
low, the core answers by raising ``ack``, the slave then drops ``req``, and the
core drops ``ack``. The core also presents ``core_ready`` (out of reset and
sweep). The slave answers SLVERR by itself, without forwarding, while
``core_ready`` is low, and answers SLVERR to a forwarded access when
``core_ready`` falls before ``ack`` rises. All these paths are synchronous and
timed as one core period. A reset of one side clears that side's register
synchronously; the other side completes or drops its half by the same
handshake, so neither a stale ``ack`` nor a phantom ``req`` can be taken.

Modes and scan
~~~~~~~~~~~~~~

In ``func`` ``scan_en`` is 0. In ``shift`` it is 1 and both clocks run at
10 ns. Every flop is scanned: after floorplan our own script swaps each
DFFHQN for SDFH, and the few asynchronous-clear flops of the port handshakes
get a mux in front of D. There are 8 chains, stitched by location: 7 in the
``clk`` domain and 1 in the ``axi_clk`` domain, so no chain crosses a clock,
and no chain ends on a synchronizer's first stage.

The chains are stitched after the clock tree, so that a chain takes the flops
of one leaf buffer one after another: a shift path within a leaf has no skew
to repair, while one between leaves needs hold buffers. The ``clk`` leaves
are sorted by the mean height of their flops, and their flops cut into seven
stripes of equal count, a leaf on a cut going partly to each side. Each chain
runs west through the leaves of the lower half of its stripe and back east
through those of the upper half, walking a leaf's flops in columns of 4 um,
so that it starts and ends near the scan pins in the middle of the east edge.
The ``axi_clk`` flops form chain 7 in the same way. In run r11 the seven
``clk`` chains hold 1,817 flops each (1,803 or 1,804 before the
selection-loop change) and chain 7 holds 96. The chains invert at every
flop, because SDFH has only QN.

Clock gates (``txs_clock_gate``, ICGx1, test enable tied to ``scan_en``) gate
groups of list entries, lookahead entries, pipeline registers and counters.
The clock tree stage makes every gate an ICGx2 in SLVT, about 18 ps faster at
SS, and takes one delay buffer out ahead of the ungated register tree so that
both kinds of register move down together (clk insertion, run r09).
The enable of each gate includes its domain's synchronous reset, so gated
flops see the reset. A gate is clocked about 180 ps ahead of its registers,
because each gate drives a subtree of its own, so an enable must come from
registers through little logic. The finish list entries therefore open their
gates on any change to the list, and an entry that does not move takes its
own value through its shift mux.

Floorplan and clocking
----------------------

The die is a 1.6:1 rectangle, wider than tall, sized once for a utilization
of 52%, counting standard cells and macros over the core area (section
"Sizes and margins"). The signal layers are M1 to M7, and M8 and M9 carry
power.

- Queue banks ring the list in four groups of four, flush with the core edge:
  banks 0 to 7 along the north edge (NW, NE) and banks 8 to 15 along the south
  edge (SW, SE). Each group is a row of four upright banks with a pin channel
  of at least 5 um at each pin edge. Pins face the centre: the west groups are
  mirrored (MY), the east groups are not (R0). No macro is turned by 90
  degrees, which would move its M4 pins off their tracks.
- The north and south centre spans carry the enqueue and dequeue pins and
  their stages. The state memory is in the east band between the NE and SE
  groups, pins facing west. The weight memory is at the east end of the north
  centre span, flush with the north edge, pins facing west. The tag unit and
  the flow state pipeline sit between the two memories and the list, and about
  5% of that region stays free for the ECO.
- The register port slave and the configuration block are in the west band
  between the NW and SW groups, where the register pins are. The SW group
  leaves a 12 um column at the west edge for the clock entry.
- The lists, the lookahead table and the selector take the centre.
- Channels between banks carry soft placement blockages, so they hold hold
  buffers and routes rather than logic.

``clk`` enters at the southwest corner and runs on a trunk to the centre of
the lists, then on a balanced tree. SRAM clock pins are taken off the tree
before it is built and joined to the register tree after it. Insertion is at
most 350 ps on ``clk`` and 420 ps on ``axi_clk``, with at most 80 ps of skew,
SRAM clock pins included, at every corner.

- The tree builder places the root buffer at the centre of the registers,
  which is the centre of the lists, and the wire from the pin to it is
  buffered as the trunk. Leaf clusters hold at most 40 registers within
  60 um. The clock gates form a tree of their own, balanced against the
  tree of the ungated registers, and each gate drives a subtree.
- The ungated registers are sparse, so their leaves spread wide and their
  first tree level drives up to 23 leaves across half the die. Clock slew is
  held at most 60 ps at TT on register pins: a tree buffer whose loads see
  more than 50 ps at SS on the placement's estimate becomes a BUFx16f, and a
  net that still does and drives more than 8 tree buffers is split into
  groups of at most 6, each behind a buffer of its own.
- Each SRAM gets a leaf buffer beside its clock pin, fed from the net that
  feeds the nearest register leaf buffer, so that it is clocked at the depth
  of the registers.
- ``axi_clk`` enters beside ``clk`` and its tree lies in the west band. The
  two clocks are synchronous, so buffers at the root of ``axi_clk`` delay it
  until its mean arrival at SS is within 10 ps of that of ``clk``. Otherwise
  its tree, far shorter, would clock the register port about 180 ps early and
  every path between the clocks would need hold buffers.
- The constraints are read again once the tree is built, so that the port
  budgets count from each clock's mean arrival, and timing is repaired after
  that.

After routing and extraction, an ECO stage works on the routed database
with its extracted parasitics, and the final database is made from its
result. It repairs slew and capacitance within a 10% margin of their limits,
then setup first by threshold swaps alone, which keep every cell's layout
and therefore every wire, then what is left by sizing and pin swaps, and
hold by buffers where the extracted slack is negative. No margin is added
there, because the extracted wires give sign-off's own figures. Every cell that the repair leaves alone is locked while the
new and resized cells are legalized, so no routed cell moves. Only the nets
with a pin that is new, gone, moved to another net or on a changed cell lose
their wires and are routed again; when no such net exists, the router does
not run. A pin that the router finds without access (DRT-1231) has its net
routed again too. The result is extracted once more. The detailed router
visits the whole die however few nets change: on r09's database a pass over
232 changed nets took as long and as much memory (about 32 GB) as a pass of
the full route, so threshold swaps come first.

Sizes and margins
~~~~~~~~~~~~~~~~~

The planned size is about 77,500 cells at FLOWS = 48. The first estimate of
50,000 cells did not count the lists' shift and compare logic; the figure
was corrected from synthesis, with no logic added or removed to reach it.
Cell counts are Yosys's standard cells at synthesis unless a stage is named:

- FLOWS = 64, first RTL: 90,031 cells, 16,850 of them flops (run r01). The
  sizing rule therefore sets FLOWS to 48, the end of the accepted range
  nearest the estimate.
- FLOWS = 48, first RTL: 69,001 cells (run r03).
- FLOWS = 48, frozen RTL (commit dc3141a; the finish list entries hold
  through their shift mux): 77,488 cells, 10,478.8 um2, and 79,426 cells in
  the final database (run r09).
- FLOWS = 48, with the selection-loop change (section "RTL freeze"): 76,966
  cells, 10,433.8 um2 (run r11).

The outline was derived once, from the frozen RTL at 52% utilization
(standard cells and 5,913.7 um2 of macros over the core), rounded to whole
rows and tracks, with a 2.16 um margin around the core for the pins: a core
of 227.232 x 140.400 um (31,903 um2) and a die of 231.552 x 144.720 um
(33,510 um2), 1.6:1. The floorplan takes these as fixed figures, so the
outline does not move when the cell area does; the selection-loop change
gives 51.24% at the floorplan (run r11). The finish list, start list and
lookahead table hold most of the flops, so they take the centre.

- Latency: an idle flow's descriptor is presented 9 or 10 cycles after its
  transfer, so 2 to 3 cycles of the 12-cycle limit are left for re-pipelining.
- Enqueue budget: 640 ps outside leaves 536 ps of the period, less 35 ps of
  uncertainty, for the input register's setup and for the two gates from
  ``enq_valid`` into the ``enq_ready`` register.
- Dequeue budget: 420 ps outside leaves about 720 ps for ``deq_ready`` through
  the output buffer's enables.
- Register port: 1,060 ps outside of a 2,352 ps period.
- Paths between the clocks are timed as one core period with 95 ps of setup and
  33 ps of hold uncertainty, which include the 25 ps of pin offset.

Power
~~~~~

The supply is 0.7 V at TT and 0.63 V at SS. The grid has M1 and M2 followpins,
M5 and M6 straps, and an M8 and M9 mesh that forms the block's supply pins,
with vias through M7. Macro supply pins on M4 are strapped on M5. Static IR
drop is judged at SS and must stay within 3% on each rail, with 1.5 mW for
each queue bank and 1.0 mW for each other macro added to the workload's
power.

Per-packet overhead (ECO)
-------------------------

After sign-off, fairness moves from descriptor bytes to wire bytes. A
programmable overhead of 0 to 63 bytes is added to the length of every
descriptor ahead of the finish-tag multiply, beside the weight memory, and
``V`` advances by the same sum. We call the sum the wire length. The reset
value, 20 bytes, is the Ethernet preamble, start delimiter and inter-frame
gap.

The change is an ECO on run r11's signed-off database, with the outline, pins
and targets unchanged. The frozen RTL stays as it is, so that make still
rebuilds the frozen database. The change is a patch that the ECO level
applies to a copy of the RTL. On the frozen database the overhead is zero
wherever this plan names it, 0x00C reads as zero and ignores writes, and
``ID`` gives version 1. Latency and throughput do not change, since no stage
is added.

Register
~~~~~~~~

``OVERHEAD`` (0x00C) holds the overhead in bits 5:0 and sits in
``txs_config`` with the other registers. The core reset sets it to 20,
synchronously and in the same cycles as the rest of the configuration. A
reset of the register port alone keeps it. Bits 31:6 read as zero and are
ignored on writes, and a write with ``s_axi_wstrb[0]`` low leaves the value
unchanged. ``ID`` gives version 2 on the ECO database.

The tag unit keeps a copy, ``overhead_copy``, beside the weight memory. It
loads the register in every cycle, and the core reset sets it to 20
directly, so the minimum reset lengths do not change. The two multiply paths
read the copy, which keeps the wire from the west band off them.

Write rule
~~~~~~~~~~

A write to ``OVERHEAD`` is judged in the core cycle ``W`` in which
``txs_config`` takes it from the register port. It is refused, answered SLVERR
with no effect whatever its strobes, when in ``W`` an accepted descriptor is
in its ``e1``, or has passed ``e1`` and is not yet counted in ``DEQ_COUNT``.
Otherwise it is performed, and the register holds the new value from
``W + 1``. Reads are served as for every register.

The RTL forms the rule from the event counters. ``enq_accept`` is registered
at the end of an accepted descriptor's ``e0``, so it is high in its ``e1``,
and ``ENQ_COUNT`` counts the descriptor at the end of ``e1``. ``deq_transfer``
is registered at the end of the cycle of a transfer on the dequeue port, so
``DEQ_COUNT`` counts the descriptor at the end of the next cycle. A write is
performed only when, in ``W``, ``ENQ_COUNT`` equals ``DEQ_COUNT`` and
``enq_accept`` is low. Note that the flow's own count, which the ``e0`` checks
read, rises a cycle earlier, at the end of ``e0``.

The write enable is formed in full, as the access's start, the write, the
address, strobe 0 and that count comparison, rather than from the general
register-write term and the refusal. The two forms are equal, because
``OVERHEAD`` lies outside the weight space, so no access to it starts a
weight access. In the full form the error and start terms do not lie on the
enable's path from the register port's address, which in run r15 crossed
14 new cells and missed setup by 101.8 ps. For the same reason, a weight
access starts on the errors of the weight space alone, as in the frozen
design, and the refusal joins only the response's error.

A performed write therefore finds every descriptor whose ``e0`` came before
``W`` already sent, so no descriptor charged with the old value is left in the
block. A descriptor whose ``e0`` is ``W`` or later, including one still in the
input register or the waiting entry, takes the new value. Its wire length is
formed from the copy in its ``e2``, or for a bank-bound one in its refill's
``n+1.B``, both from ``W + 2`` on, and the copy holds the new value from
``W + 2``. Its pick is in ``e6`` or later, and its B cycle reads
``select_wire``, which adds the new value from ``W + 2``. Every tag of a held
descriptor and every advance of ``V`` use one value, so ``V`` cannot drift
from the tags of backlogged flows through a change of the overhead. The
``F_last`` of an idle flow may come from an earlier value, but ``I`` and
``Lw`` are taken at the largest overhead, so the bounds of sections "Span of
live tags" and "Idle-flow tag expiry" hold for any sequence of values.

At the ports, we count ``clk`` edges from ``E``, the ``axi_clk`` edge that
takes the write's address and data, which is also a ``clk`` edge. The slave
holds the access from ``E`` and raises ``req`` at the next ``axi_clk`` edge,
``E + 2``, when the core is out of reset and sweep (``ack`` of the access
before has fallen long before). The core takes it in the cycle from ``E + 2``
to ``E + 3``, which is ``W``, raises ``ack`` at ``E + 3``, and
``s_axi_bvalid`` rises at ``E + 4``. ``W`` is later only for the first access
after a reset of the register port that left a forwarded ``WEIGHT`` access
waiting for the weight memory. The core takes nothing until that access is
done, and ``W`` is then the first cycle from ``E + 2`` on after it. A
descriptor taken on the enqueue port at edge ``t`` has its ``e0`` in the cycle
that ends at ``t + 1``, ``t + 2`` or ``t + 3``, by the slot phase and by
whether another descriptor waits ahead of it, and a descriptor sent at edge
``s`` is counted in ``DEQ_COUNT`` at ``s + 1``. So a descriptor taken at
``E - 1`` or earlier, and not discarded, refuses the write unless it was sent
at ``E + 1`` or earlier, one taken at ``E`` or ``E + 1`` may refuse it, and
one taken at ``E + 2`` or later never does. The interface page gives the
outcomes at the ports from these figures.

Increment and widths
~~~~~~~~~~~~~~~~~~~~

The increment is ``inc = ((length + OVERHEAD) * w) >> 14``, truncated once.
The sum is formed ahead of the multiply, so the product equals
``length * w + OVERHEAD * w`` ahead of the shift.

- The wire length is at most ``Lw = 16,383 + 63 = 16,446``, which needs 15
  bits.
- The product is at most ``16,446 * (2^21 - 1) = 34,489,745,346``, above
  2^35, within the 36 bits that the RTL carries.
- The increment is at most ``I = 2,105,086`` (0x201EFE), within the 22 bits
  that the RTL carries.

Each of the two multipliers (front-bound and refill) stays a 14 x 21
multiplier and keeps its cells. It takes wire-length bits 13:0 in place of the
length, which gives the increment below 2^14. A wire length of 2^14 or more is
``16,384 + r`` with ``r`` at most 62, and because ``16,384 * w`` has no bits
below 2^14, its increment is exactly ``w + ((r * w) >> 14)``. A second
multiplier beside each one forms this as ``((2^14 + r) * w) >> 14`` from
wire-length bits 5:0, a 7 x 21 multiply whose top row is the weight itself,
and wire-length bit 14 selects between the two at the output, after the
main product's reset choice, so that the frozen multiplier and its reset
gating stay as they are. It has half the rows of the main multiplier, so it
settles first. Both forms equal the
increment above for every wire length and weight.

Bit 21 of the increment is set only for a wire length of 16,385 or more and
a weight of 2,089,246 (about 127.5) or more. The frozen design's increments
stay below 2^21, so synthesis removed bit 21 from its netlist, and the ECO
adds it back (below). Where a finish tag is formed (the new head's and the
successor's), bit 21 is added to the top three bits after the frozen
design's sum of the lower bits and its reset choice, as a three-bit
increment, so that the frozen adders stay as they are.

Virtual time
~~~~~~~~~~~~

After a pick, ``V = Vsel + length + OVERHEAD``. In WF2Q+, ``V`` advances by
the work done in the unit in which the tags charge it, and only then does a
share sum of at most one keep every eligible head within one packet of ``V``.
If the tags charged wire bytes and ``V`` advanced by length alone, ``V`` would
fall behind the tags by the overhead at every pick and move mostly by jumps to
``Smin``. Eligibility would then no longer hold back a flow that runs ahead.
With tags and ``V`` in wire bytes, the proofs of sections "Span of live tags"
and "Idle-flow tag expiry" hold with ``Lw`` as the largest packet and ``I`` at
overhead 63. One pick moves ``V`` by at most ``I + Lw``, the live tags span at
most ``3I + Lw``, and an idle flow that is not expired lies less than
``4 * 2^20 + I + 2Lw`` behind ``V``, with the figures in those sections. The
write rule leaves no drift term to add.

For example, two flows of equal weight, one sending 64-byte descriptors and
the other 1,500-byte ones, get equal wire bytes. At the reset value the
first sends (1,500 + 20) / (64 + 20) = 18.1 descriptors for each one of the
second, against 1,500 / 64 = 23.4 at overhead zero.

Where the sums are formed
~~~~~~~~~~~~~~~~~~~~~~~~~

The sums go where the schedule has room:

- A front-bound descriptor's wire length is formed in ``e2`` from the length
  captured in ``e1`` and the copy. It is captured with the weight, on the
  weight's clock gate (``front_wire_length``), and the ``e3`` multiply reads
  it.
- A refill's wire length is formed in ``n+1.B`` from the bank length and the
  copy, and captured beside the weight, bits 13:0 in ``refill_length`` and
  bit 14 in ``refill_wire_top``. The bank word arrives late in the cycle, so
  the sum is a carry-select: the low six bits with the overhead, and the
  high bits as read or plus one, chosen by the low sum's carry. The
  ``n+2.A`` multiply reads them.
- In the selector, ``select_wire`` loads ``select_time + OVERHEAD`` in every
  cycle. ``select_time`` loads only at the end of B cycles, so in each B
  cycle ``select_wire`` holds ``Vsel`` plus the overhead. It replaces
  ``select_time`` in the B cycle's five sums (the advance of ``V`` and the
  four compares against the updated ``V``), which keep three operands.
  These sums are used only in a B cycle that picks. ``V`` loads only on a
  pick, and a B cycle without a pick compares the candidates against ``V``,
  as on the frozen database. The overhead is therefore added only in a slot
  that picks, and a MAC stall does not move ``V``. ``select_time`` keeps its
  other uses.

Timing
~~~~~~

The slack figures are from run r11's sign-off parasitics, at SS in
``func``. They rest on the typical-only SRAM views, so they are estimates.
The final figures come from the ECO level's sign-off run, which has the
frozen design's targets.

=====================================  =====  =========  ===============================================
path                                   cycle  r11 slack  what the ECO adds
=====================================  =====  =========  ===============================================
front length to wire length            e2     new        a 15-bit addition, a whole cycle from registers
bank length to ``refill_length``       n+1.B  208.7 ps   a 15-bit addition with the copy
front multiply to the increment        e3     69.8 ps    the select at the multiplier output
refill multiply to L1 and L2           n+2.A  51.8 ps    the select at the multiplier output
increment to the new head's ``F``      e4     351.2 ps   a live bit 21 in the adders
``V`` to the new head's ``F``          e4     49.7 ps    a live bit 21 in the adders
pick flow to the successor's ``F``     B      2.1 ps     a live bit 21 in the L1 select and the adder
worst to the ``select_time`` copies    B      23.5 ps    ``select_wire`` in place of ``select_time`` as
                                                         an operand
``select_time`` to the pick registers  A      31.5 ps    one more load on ``select_time``, the
                                                         ``select_wire`` adder
=====================================  =====  =========  ===============================================

The successor's ``F`` ends the worst setup paths of run r11 (2.1 ps to
14.4 ps on bits 23 to 21). The live bit 21 turns bit 21 of its adder from a
half adder into a full adder, so it is the first path to read in the ECO's
timing.

Size of the change
~~~~~~~~~~~~~~~~~~

The ECO adds 149 flops:

- 6 for the register and 6 for its copy;
- 15 for the front wire length and 1 for bit 14 of the refill's;
- 24 for ``select_wire``;
- 97 for bit 21 of the front increment and of L1 and L2 in each of the 48
  flows.

The two multipliers keep their cells, and the selects sit at their outputs.
The second product of each path, the increment of a wire length of 2^14 or
more, ``((2^14 + r) * w) >> 14`` with ``r`` below 64, is the module
``txs_top_increment``: the six partial products of ``r`` and the row
``w << 14`` summed in four levels of full adders to two rows, and the two
rows by a Kogge-Stone adder of six levels. The two rows and each adder
level are kept wires, so that synthesis maps the adder level by level. In
the fourth patch the product was one expression, and synthesis mapped its
carry through 15 cells; the edit stage of that patch could not repair the
refill's path into the lookahead entries past -50 ps on its merged
parasitics.
Each new cell starts at the mean place of the cells it shares nets with,
and only new cells move when the placement is legalized. So the wire-length
sums, the second multipliers and the selects land in the space kept free
beside the tag unit and the weight memory, ``select_wire`` beside the
selector, and bit 21 of L1 and L2 in the lookahead region.

At least 97% of the standard cells must stay where they are. The share
counts the standard cells of run r11's final database (taps, end caps,
fillers and decaps left out) that the ECO database keeps with the same name,
location and orientation, over the count of that start database. A removed
cell counts as moved, and a resized cell that stays in place counts as
unmoved. ``make unmoved-share`` measures it.

Routing of the change
~~~~~~~~~~~~~~~~~~~~~

The edit stage takes the wires off every net whose pins the edit or its
repairs change, and the frozen flow's ECO stage routes them in one router
run with the nets of its own repairs. The detailed router works the die in
workers of 7 gcells (570 nm each), shifted by 0, -2 and -5 gcells from pass
to pass, and it computes every pin's access points again when it starts. A
worker takes a pin into a net when a wire point of that net lies in its box,
and it stops the whole run with DRT-1231 when none of the pin's access points
lies there. A frozen wire with a point exactly on a worker edge, inside a
pin whose access points now lie beyond that edge, therefore stops the run,
and the stage's retry starts every pass again. This happened three times in
run r14. The edit stage therefore also takes the wires off each net with a
wire point on a worker edge inside one of its pins (36 nets on r14's edit),
and the router connects them with the changed nets.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The edit stage repairs the new cones twice. First on the placement
estimate, in rounds (all moves, threshold swaps, sizing, all moves and
sizing again). Then in three rounds on merged parasitics: each net that
keeps its frozen wires and pins takes the frozen database's extracted
parasitics, and each net without wires the global router's estimate
(``eco/merge_spef.py``). On run r15's edit database the placement estimate
read -65.9 ps and the merged parasitics -63.8 ps, but on the two worst paths
(the overhead write enable and the refill's increment into the lookahead)
the placement estimate read +17.2 and -32.5 ps, the merged parasitics -50.1
and -50.0 ps, and the extraction after routing -101.8 and -92.1 ps. Over
the changed nets the extracted capacitance is 1.06 times the global
router's estimate, so the gap builds up stage by stage along paths of up
to 24 new cells, and the merged rounds repair setup to a margin of 40 ps.
Frozen cells stay locked in these rounds, except those that a round resizes
to another layout, which are legalized with the new cells and lose the
wires of their nets. A net that a repair changes takes the placement
estimate until the next round's global route. The last merged parasitics
are the ECO stage's ``route.spef``. In run r16 they read +17.1 ps after
the rounds, and the extraction after routing -74.8 ps: the worst endpoints,
bit 21 of the lookahead entries, hang on a broadcast tree that the rounds
built on estimated wires, and there the gap was at least 90 ps.

Repairs on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO level's own stage after its ECO stage (``make eco-post``,
``eco/post_route.tcl``, in the level's folder ``post``) reads the ECO
stage's routed database with its extraction and mends what the extraction
shows, so that no repair rests on estimated wires alone:

- Clock leaves. A new flop counts as placed on its leaf when a frozen load
  of that leaf lies within 10 um of it. Any other new flop moves to the leaf
  of the same tree with the nearest frozen load within 10 um that holds
  fewer loads than the most that any leaf of the tree holds in the frozen
  design. The rest are grouped (within 30 um of the group's first flop by
  name, no more flops than that most) and each group gets a leaf of its
  own: a buffer of the same cell as the leaf driver nearest the group's
  centre, placed at that centre and driven from that driver's input net, so
  that its flops see the latency of a leaf one level down like their
  neighbours. Every leaf that keeps new flops is then read on the merged
  parasitics (below), and where one of its pins reads more than 55 ps at
  SS (the limit is 60 ps at TT; on run r16's tree a pin read 3% to 40%
  more at SS than at TT), its new flops move to new leaves as well. The moves are listed in
  ``post/reports/post_clock_leaves.txt``.
- Branches. A new leaf hangs on the input net of the leaf driver that it
  copies only where every load of that net reads at most 50 ps at SS on the
  extraction. Otherwise it hangs on a branch: a copy of that net's driver,
  placed beside it and driven from the driver's own input net, which all
  new leaves of that net share, so that a long trunk keeps its frozen loads
  and wires. In run r17 two new leaves on ``clknet_2_2_0_clk_regs`` (a trunk
  of 230 um whose far loads read 70 to 81 ps at TT in the frozen design)
  raised its cap from 35.4 to 40.9 fF and the input slew of its far leaf
  ``clknet_leaf_30_clk_regs`` from 74 to 95 ps, which took that leaf's
  frozen flops to 67 ps; a BUFx24 driving the trunk gave 67.1 ps on the
  extraction, since the trunk's wire sets that slew.
- Split of frozen leaves. A frozen leaf that holds no new flop (a net of
  the tree whose loads are mostly flops) and reads more than 61 ps at SS
  on the ECO stage's extraction is split: the half of its flops farthest
  from its driver move to a new leaf, a copy of that driver at their
  centre, on the driver's input net or a branch of it. In run r17 the
  selector's gated leaf ``clknet_3_0_0_u_selector.bypass_clock`` (19
  flops), whose wires the edit stage had taken and the ECO stage routed
  again, came back with 84 of its 90 um on M2 and M3 (49 um in the frozen
  route) and read 64 ps at TT against 53.6 ps frozen; a BUFx24 in place of
  its BUFx16f gave 63.4 ps. The global router keeps only non-leaf clock
  nets to the clock layers, so routing such a leaf again promises nothing.
  Where the wire sets the slew a pin reads 3% to 6% more at SS than at TT
  on run r17's extraction, so 61 ps at SS is 57 to 59 ps at TT. A leaf
  whose new flops all move to new leaves on the merged parasitics (above)
  keeps only frozen flops, but its wires are gone and the router takes it
  again; where it read more than 61 ps at SS with its new flops, it is
  split the same way once they have moved (run r19's
  ``clknet_leaf_30_clk_regs``, below: 66.0 ps at TT against 48.0 ps
  frozen, its BUFx16f driver's output at 21.8 ps and the wire making the
  rest).
- Three rounds of repairs on merged parasitics, as in the edit stage: each
  net that keeps its wires and pins takes the extraction, each other net
  the global router's estimate. Slew and capacitance are repaired within
  10% of their limits, setup to a margin of 15 ps (every move allowed),
  hold to a margin of 5 ps with scan enable free and the hold delay
  cells allowed, and slew and capacitance once more, since the setup
  repair's upsized loads can push a wired net over its slew limit. Frozen
  cells stay locked in legalization, except those resized to another
  layout.
- Every net whose pins changed loses its wires; the global router gives it
  guides and the detailed router connects it among the wires that stay
  (with the DRT-1231 retry of the frozen flow's ECO stage). The result is
  extracted again and becomes the finish stage's input; the finish stage
  of the frozen flow runs in the same folder, and its database, views and
  the last extraction (``final.spef``) are copied to the level's folder.

In run r17 the stage took r16's extracted -74.8 ps setup and -5.5 ps hold
to +5.3 and +3.9 ps, with 29 cells added, 15 resized to another layout and
107 nets routed again; data slew passes. Clock slew at TT stays over the
limit on 9 frozen flops (67.25 ps): seven on a gated clock net of the
selector that lost its frozen wires in the edit stage, two on a leaf whose
driver's input net was routed again when a new leaf joined it. In run r18,
with the branches and the split, the stage reached +2.3 ps setup and
+4.0 ps hold with 41 cells added and 128 nets routed again; the bypass
leaf's halves read 21.2 and 16.9 ps, and two frozen flops of
``clknet_leaf_30_clk_regs`` stay over the limit (66.0 ps): that leaf gave
up its two new flops, so this stage routed it again, with 90 of its 118 um
on M2 and M3 (34 of 113 um in the frozen route). In run r20, with the
split of leaves that give up their new flops, that leaf and
``clknet_leaf_9_clk_regs`` were split, 48 cells were added and 140 nets
routed again; the stage reached +2.2 ps setup and +4.0 ps hold on its
extraction, leaf 30's halves read 18.9 and 38.9 ps at TT, and sign-off's
clock slew check passes.

Clock balance of the new buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A branch and its leaves drive short nets, so their flops see the clock
early: on run r18's database the earliest clk arrival at SS was 256.7 ps,
at new ``select_wire`` flops on a branch, against 338.8 ps at the latest
(skew 82.1 ps against 80 ps). The stage after the repairs on the routed
database (``make eco-balance``, ``eco/clock_balance.tcl``, folder
``balance``) gives each new branch and leaf buffer, all SLVT like the
frozen tree's, the RVT cell of the same drive. The two cells have the same
layout and pins (their libraries differ only in the threshold layers), so
every wire stays and the post-route extraction serves unchanged; the
finish stage then runs in that folder. The copies of frozen leaf drivers
that take half of a split frozen leaf keep their cell, so that both halves
stay alike. The swaps are listed in ``balance/reports/clock_balance.txt``.

Scan
~~~~

The new flops are scan flops (SDFH), like every other flop. Each one is
paired with a frozen flop on the same clock net whose name is nearest its own
(its sibling), and joins the sibling's chain directly after it, or after the
new flops that already follow it. Among the frozen flops whose names are
equally near, the sibling is the one whose clock leaf net has the fewest
loads, new flops counted, and the new flop joins that leaf net. In run r15,
where the first such flop was taken, six new flops joined one leaf net of
25 loads and took its clock slew to 64.3 ps at TT, over the 60 ps limit.
In run r16 the rule moved those six off that leaf, but five of the
selector's new ``select_wire`` flops joined leaf net
``clknet_leaf_30_clk_regs`` (29 loads), whose pins then read up to 107 ps
at TT: the load count alone does not judge a leaf. The netlist edit keeps
this rule, and the ECO level's repairs on the routed database (section
"Repairs on the routed database") then move each new flop that lies more
than 10 um from every frozen load of its leaf to a nearer leaf or to a
new leaf of its own. Every new flop is clocked by ``clk``, so
all 149 go to the seven core chains, and chain 7 on ``axi_clk`` keeps its 96
flops. Each core chain grows by the new flops whose siblings it holds, and
the chains are not balanced again. The netlist step of the ECO level writes the chain list with
the new lengths, and the ECO level's sign-off runs the chain trace and the
scan flush on the ECO database.

RTL freeze
----------

The RTL is frozen at commit dc3141a. Its last change opened the finish list's
entry clock gates on any change to the list, because the entries' own load
decisions missed the gates' setup after the clock tree (run r04). From here on
an RTL change needs a reason from a report, a review or a failing test, and
the reason is recorded with the change. The outline follows from this RTL: a
die of 231.552 x 144.720 um (33,510 um2) and a core of 227.232 x 140.400 um
(31,903 um2).

Changes after the freeze:

- Commit 0933249, the selection loop. Reason: the sign-off setup report of
  run r09, -97.6 ps at SS on 146 endpoints (TNS -3.90 ns), worst from
  ``select_time`` through the finish list's eligibility compares to the pick
  registers (the selector's A cycle), where each 24-bit modulo tag compare
  was mapped as a ripple chain of about 17 gates. Change: each compare is a
  grouped generate/propagate tree (``txs_tag_compare``: four groups of six
  bits, then pairs) whose group and pair terms are kept through synthesis;
  the finish list's front and back halves read their own copies of
  ``select_time``, of the bypass entry's finish tag and of the new head's
  finish tag, each second copy held inverted so that synthesis keeps the
  two apart. The copies of ``select_time`` load in every cycle on the
  ungated clock and are read only in A cycles, which always follow a B cycle
  or the reset. Behaviour at the ports is unchanged. A proof that the
  compare equals the modulo compare of section "Arithmetic" for every input runs
  in CI (``make compare-proof``), and a bench assertion checks that every
  copy equals its original wherever it is read. The outline stays as frozen.
