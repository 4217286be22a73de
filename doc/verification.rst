Doorway-TXS verification
========================

The block is verified against the specification by one self-checking
testbench of the top level and a reference model in Python. Both were written
from the specification, not from the RTL. The testbench is the one that
``signoff`` runs on the RTL, on the synthesized netlist and on the final
netlist, and from which it draws its mutants and coverage.

Reference model
---------------

``model/txs_model.py`` runs the cycle schedule of the specification with tags
and ``V`` as unbounded integers, so the RTL's 24-bit modulo arithmetic must
give the same order while the span bounds hold. It checks those bounds on every
pick and new head, and its own invariants (flow order, lookahead and buffer
depths, one new head a cycle) on every cycle. ``model/gen_cases.py`` writes the
cases in ``tests/cases`` from fixed seeds; ``--check`` regenerates them and
fails on any difference. ``model/test_model.py`` holds hand-computed checks of
single rules.

The generator can also ask the model what a fault in the tag expiry would
change: a flow that is never marked expired, or one whose mark is cleared by
every pick of any flow. The model then forms a head's ``S`` by the 24-bit
modulo compare, as the RTL would, and skips its span checks. The committed
cases come from the model without a fault. The case epochs is kept only if,
for each of its sleeping flows, both faults in that flow alone change the
dequeue order.

A case file holds the register writes made before traffic, the enqueue
records (gap and descriptor), the dequeue stall pattern and the expected
dequeue records (cycle and descriptor). Traffic cycle 0 is a B cycle an even
number of cycles after the first cycle with ``enq_ready`` high after reset.
The testbench compares every dequeue with its record, descriptor and cycle,
and reads the three counters at the end.

Testbench runs
--------------

Every run keeps a scoreboard: each dequeued descriptor was taken and not
discarded, leaves once and in its flow's order, and every accepted descriptor
leaves. Port rules (``enq_ready`` by the waiting count, held ``deq_valid``,
AXI handshake rules, handshakes low in reset) are checked in every cycle, and a
watchdog ends a run that stalls.

+--------------------------+------------------------------------------------------------------------+
| run                      | what it shows                                                          |
+==========================+========================================================================+
| test=workload            | 16 flows backlogged, mixed lengths, shares summing to one, weights     |
|                          | rewritten during traffic; prints the throughput figures and gives the  |
|                          | activity for power                                                     |
+--------------------------+------------------------------------------------------------------------+
| test=halfshare           | shares summing to one half, so many slots jump V; weight writes during |
|                          | traffic; throughput figures                                            |
+--------------------------+------------------------------------------------------------------------+
| test=newheads            | eight heavy flows backlogged while every other descriptor starts an    |
|                          | idle light flow, with weight accesses during traffic; throughput       |
|                          | figures                                                                |
+--------------------------+------------------------------------------------------------------------+
| test=idle                | descriptors to idle flows at both slot phases; prints                  |
|                          | idle_latency_cycles and requires 9 for a transfer in a B cycle and 10  |
|                          | in an A cycle                                                          |
+--------------------------+------------------------------------------------------------------------+
| test=cases group 0       | cases dr1_mixed, drain, hazards, wrap, first_heads, jumps              |
+--------------------------+------------------------------------------------------------------------+
| test=cases group 1       | cases halfshare, discards, random_1, full_list, expiry, epochs         |
+--------------------------+------------------------------------------------------------------------+
| test=cases group 2       | cases random_2, random_3, random_4, positions, near_tags               |
+--------------------------+------------------------------------------------------------------------+
| test=resets part=core    | rst_n at its minimum length in each cycle of a register access, at     |
|                          | both phases of axi_clk, and of an enqueue, after random traffic; the   |
|                          | edge and code of each response; SLVERR during the sweep; the first     |
|                          | access and enqueue after it                                            |
+--------------------------+------------------------------------------------------------------------+
| test=resets part=axi     | axi_rst_n alone and both resets together over the same offsets, with   |
|                          | response backpressure across the reset; configuration kept and traffic |
|                          | delivered                                                              |
+--------------------------+------------------------------------------------------------------------+
| test=registers           | the register map, reserved addresses, SLVERR cases, strobes, RW1C,     |
|                          | counters, a write and a read offered together                          |
+--------------------------+------------------------------------------------------------------------+
| test=flows               | full, disabled and out-of-range flows, every flow filled to 64 behind  |
|                          | the held output with a 65th discarded, one flow at every gap from 0 to |
|                          | 15, a flow drained at one descriptor a slot                            |
+--------------------------+------------------------------------------------------------------------+
| test=wrap                | largest length and weight with flows that sleep until their tags       |
|                          | expire; fairness bounds and V past 8 wraps of 2^24                     |
+--------------------------+------------------------------------------------------------------------+

Only runs with eight or more flows backlogged and no output stall print
``FIGURE deq_cycles_per_descriptor`` and ``FIGURE enq_cycles_per_descriptor``.
The window is the longest stretch in which ``deq_ready`` has been high for more
than 16 cycles, ``enq_valid`` is high and eight or more flows each hold three
or more descriptors.

Own checks
----------

The project's own checks cover what ``signoff`` does not measure. Each was
seen to fail once on a bad input.

- ``model/gen_cases.py --check`` failed with "tests/cases/wrap.mem differs
  from the model's output" after one digit of that file was changed.
- ``scripts/check_floorplan.tcl`` failed on a copy of a placed database with
  queue bank 5 moved 3 um east: "FAIL: bank 5 at (207.606, 107.040) R0,
  planned (204.606, 107.040) R0", and a pin channel narrower than 5 um to
  bank 6.
- ``scripts/check_chains.tcl`` (``make check-chains``) failed on a copy of a
  database stitched in leaf order with one SI of chain 7 moved to the QN of
  the flop after it: "FAIL: chain 7: 2 scan loads behind net _003468_ after
  61 flops", with 35 flops on no chain ("FAILED: 36 checks"). The same check,
  then a section of the floorplan script, had failed on the chains stitched
  by location alone after 58 flops.
- ``make four-state`` runs a short Icarus simulation of the RTL with
  unknown data inputs and unknown reset pins before reset: every handshake
  output must be low while its reset pin is low, and every control output known
  after reset, with one descriptor delivered. With ``+skip_reset`` the pins
  stay unknown, and the check failed with "FOUR-STATE FAIL: 141 unknown
  samples, descriptor delivered 0".
- ``make scan-flush`` shifts a pattern through every chain of the final
  netlist in Icarus, from an unknown state, with the cells modelled from the
  kit's Liberty files at run time. Each chain's output must equal its input
  delayed by exactly the chain's length, true or inverted throughout, with no
  unknown value. ``make scan-flush-self-test`` breaks two links in a copy of
  the netlist (one SI moved to the SI net of the flop before it on chain 4,
  one SI tied low on chain 7) and passes only when the flush fails on exactly
  those two chains: "chain 4 clk: FAIL ... measured delay 1802 cycles" and
  "chain 7 axi_clk: FAIL ... no constant delay matches".
- ``make clock-tree`` measures the clock arrival at every register clock pin
  and SRAM clock pin, one corner a session, and fails on an insertion delay
  over 350 ps (``clk``) or 420 ps (``axi_clk``), a skew over 80 ps, or a sink
  without an arrival. On the placed database, whose clocks are not built, it
  failed at SS with an insertion of 10,772 ps on ``clk``.
- ``make slvt-share`` fails when SLVT cells are more than 28% of the cells
  (taps, fill and decaps left out). A copy of the placed database with every
  fourth RVT cell swapped to SLVT failed at 30.32%.
- ``make compare-proof`` proves with Yosys's SAT solver that the compare tree
  (``txs_tag_compare``) equals the package's modulo compare ``tag_le`` for
  every pair of 24-bit tags. Its self-test sticks bit 4 of the propagate run
  at 1 and passes only when the same proof finds a counterexample
  ("model found: FAIL!", a = 978f3c, b = 178f2f). The proof script run on an
  RTL copy with that fault failed with "Called with -verify and proof did
  fail!".
- ``make copies-check`` runs every bench run of design.json on the RTL with
  a checker bound into the selector: in every A cycle both copies of
  ``select_time`` equal it, and the back copies of the bypass entry's and the
  new head's finish tags equal their originals while those are valid. The
  check is a target of its own, because sign-off's bench may not reach inside
  the design. On an RTL copy whose inverted copy loaded from ``select_time``
  it failed with "select_time_back 000000 differs from select_time 000071".
- ``make unmoved-share START_DB=... DB=...`` counts the start database's
  standard cells (taps, end caps, fillers and decaps left out) that the other
  database keeps at the same location and orientation, and fails below 97%.
  From r09's final database to a copy with every 25th cell moved one site,
  it failed with "FAIL: unmoved share 96.00% is below 97.0%"; from r09's
  route database to its final one it gave 100.00%.
- ``make utilization`` gives standard cells and macros over the core area and
  fails when the floorplan database is above 52%; later databases are
  reported with their growth over it. A copy of the floorplan with the core
  cut by 20 um failed at 59.98%.

Known gaps
----------

The mutant check catches 29 of 30 mutants over all modules and 20 of 20 in
control logic (``signoff run --only bench,coverage,mutants``, on the RTL of
commit fc76c09 with the present bench). Five survivors of earlier runs are
now caught:

==================================================  ====================  =================================
mutant                                              caught by             how
==================================================  ====================  =================================
age compare of flow 15 stuck at 0 (never marked)    test=cases group 1    case epochs, second landing
epoch stamp of flow 18 stuck at 1                   test=cases group 1    case epochs, second landing
pick condition of flow 34 stuck at 1                test=cases group 1    case epochs, third landing
full flag of flow 1 stuck at 0                      test=flows            every flow filled to 64
reset term of ``core_ready`` stuck at 1             test=resets core      edge of the SLVERR response
==================================================  ====================  =================================

Before the case epochs, the model with the matching fault in flow 15, 18 or
34 sent the same order as without it in every case, as the RTL did.

The reset term of ``core_ready``, stuck at 1, keeps ``core_ready`` high for
one more ``clk`` cycle after the core reset acts. It changes no response
code. It only moves the edge at which the register port refuses an access in
flight, and only when ``rst_n`` is first sampled low between two ``axi_clk``
edges, where the SLVERR comes at ``clk`` edge 5 instead of edge 3. The resets
run now holds every response of an access in flight to the edge that the
interface page gives (Resets). It starts each access on an ``axi_clk`` edge,
so that the offsets of the reset alternate between the two phases, and it
fails unless the part has met a response at each of edges 1 to 4 and an
access taken after the refusal began. On a copy of the RTL with the term
removed, ``test=resets part=core`` failed with "core reset 2 cycles into a
write: SLVERR at edge 5, expected at edge 3 for an address taken at edge 1".

One survivor remains, and it is equivalent. Bit 47 of the flow state write
mask, stuck at 0, lies in bits 63:36 of the flow state word, which are
unused. The write data is zero there, and the pipeline reads only bits 35:0
of the memory's output (tail, head and ``F_last``), so whether bit 47 is
written or kept reaches no logic and no output. Sign-off cannot prove it,
because its proof cuts the memory out.

Other limits of the bench:

- The queue banks' reads and writes are not compared with the model. The
  bench sees only the block's ports, and sign-off's bench rules forbid
  reaching inside the design, so an extra bank read whose data nothing uses
  is not seen. A checker bound into the queue manager, run like the copies
  check, could compare them.
- The case epochs covers every flow but its four backlogged flows (0, 11, 21
  and 42), whose expiry faults it does not test.
- The sweep's F_last constant, if wrong by the same amount in every flow,
  shifts every tag and ``V`` equally and is not visible at the ports.
- A wrong epoch stamp of one cycle shows only when a pick crosses an epoch
  boundary with a near-maximum jump and the flow's next head lands in a narrow
  window several epochs later. No case hits it on purpose.
- Weight writes during traffic are not modelled, so the runs with them check
  order, completeness and throughput rather than exact order. The interface
  leaves the order free for a descriptor whose weight read meets the write, so
  an exact check would need writes placed away from every such read.
