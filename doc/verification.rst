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

Per-packet overhead (ECO)
-------------------------

The ECO level verifies the block with the per-packet overhead of the
specification (section "Per-packet overhead (ECO)"). The frozen RTL,
testbench, model and cases stay as they are, and the frozen level is still
verified with them. The ECO's changes are three patches: ``eco/rtl.patch``
for the RTL, ``eco/tb.patch`` for the testbench and ``eco/model.patch`` for
the model, the case generator and the model's own checks. ``make eco-source``
copies ``rtl``, ``tb``, ``model`` and ``tests`` to
``build/doorway_txs_eco/src``, applies every patch in ``eco`` to the copy and
runs ``model/gen_cases.py`` there, which writes the ECO's cases over the
copied ones. ``eco/design.json`` gives sign-off the copy's RTL, testbench,
cases and model.

Model changes
~~~~~~~~~~~~~

The patched model holds the overhead as configuration, like the weights and
enables. A write to 0x00C sets it to bits 5:0 of the data, and it starts at
the reset value, 20. A case writes it before traffic, when the write rule
always performs it.

- The increment is ``((length + overhead) * w) >> 14`` on both paths, and a
  pick sets ``V = Vsel + length + overhead``. The ideal order, from which the
  share reports are taken, follows the same two rules.
- The span checks take the wire length. After every pick a listed head's
  ``S`` may lie no lower than ``V - Lw - I``, with ``Lw = 16,446`` in place of
  the largest length. ``I = 2,105,086`` was already the frozen model's bound,
  because the specification takes it at overhead 63 for both databases. The
  upper bounds (``V + I`` for ``S`` and for ``F_last``, ``V + 2I`` for ``F``)
  and the span below 2^23 are as before.
- At every new head, ``F_last`` must now lie less than 6,340,000 behind ``V``
  as well as less than 2^23 from it. This is the bound of section "Idle-flow
  tag expiry" of the specification (6,332,282, rounded up).
- ``simulate`` can take an increment fault, a function that replaces the
  increment on one path or of one descriptor. The span checks are off under
  it, as under an expiry fault. The case builders use it to show that a case
  sees an error.

``model/test_model.py`` runs its frozen checks at overhead 0, with their
figures unchanged. The new checks are the increments at the boundaries (``I``
at 16,383 bytes plus 63 at the largest weight, exactly 2^21 at weight
2,089,246 and one less at 2,089,245), the two spans of the specification
(6,331,704 and 6,332,282), the tags and ``V`` of two descriptors at the reset
value, the register's bits, and the ideal order of two flows of equal weight
with 64 and 1,500 bytes, which share the slots about 18.1 to 1 at overhead 20
and 23.4 to 1 at 0.

Cases
~~~~~

Every frozen case is generated again at the reset value, from the same seeds,
so every exact order and cycle that they check now includes the overhead in
the tags and in ``V``. Only the hazards case comes out unchanged. Four builders were
changed where their own acceptance checks needed it:

- dr1_mixed feeds its flows in the order of their wire bytes, and reports
  the shares in wire bytes.
- discards sends the last six descriptors of flow 5 eight cycles apart
  instead of five, so that all six are still accepted once the output opens.
- first_heads leaves a stale ``F_last`` of 32,768 instead of 8,192, so that
  it still changes the output in every flow but the first picked.
- near_tags keeps its backlogged flows at zero-length descriptors. Each is
  charged the overhead alone, so their finish tags step together and many are
  equal. The eight other flows send 0 to 39 bytes.

Seven cases are new. Each is kept only if the model shows what the table
says.

+------------------------+----------------------------------------------------------------------+
| case                   | what it must show to be kept                                         |
+========================+======================================================================+
| overhead_zero,         | overhead 0 or 63 written before traffic, twelve flows with shares    |
| overhead_max           | summing to one and lengths from 0 bytes to jumbo frames, loaded      |
|                        | behind the held output and then streamed with gaps and output stops. |
|                        | The same records at the reset value must give another output (165    |
|                        | and 94 of 660 dequeues differ)                                       |
+------------------------+----------------------------------------------------------------------+
| wire_shares            | eight flows with shares summing to at most one and mixed lengths,    |
|                        | each kept backlogged. Over at least 800 picks with all eight         |
|                        | backlogged, each flow's wire bytes must lie within the one-packet    |
|                        | bound of its share, and for some flow its bytes without the overhead |
|                        | must not (1,281 picks, largest error 0.06 of the bound, flows 8 and  |
|                        | 17 outside it on bytes)                                              |
+------------------------+----------------------------------------------------------------------+
| boundary_front_low,    | overhead 63 and wire lengths 16,383, 16,384, 16,385 and 16,446, at   |
| boundary_front_high,   | weights 1 and 2,089,245 (low) or 2,089,246 and the largest (high),   |
| boundary_refill_low,   | front-bound or refilled from the bank. Two probe flows with finish   |
| boundary_refill_high   | tags one apart meet each boundary descriptor, so an increment one    |
|                        | too large or one too small in any of the eight must change the       |
|                        | output. So must each fault on the case's path: bit 21 lost (high     |
|                        | cases), bit 14 of the wire length lost, and the overhead left out    |
+------------------------+----------------------------------------------------------------------+

Testbench changes
~~~~~~~~~~~~~~~~~

The patched testbench keeps ``OVERHEAD`` in its register model (reset value
20, bits 5:0 from byte lane 0, ``ID`` version 2). It judges a write to it only
where the answer is certain, so it expects a refusal while a descriptor that
it has seen accepted is unsent, and a performed write with nothing taken. Its
fairness bounds count wire bytes, so the increment, the bytes sent and the
largest packet all include the overhead. ``test=registers`` also walks every bit and strobe
pattern of ``OVERHEAD`` and writes 20 back. ``+case_dir`` names the folder of
the case files (``tests/cases`` by default).

``test=overhead`` runs its parts in the order given, each from a core reset:

- ``reset``, ``zero`` and ``max`` write 20, 0 or 63 while idle. Two
  descriptors of flow 40 fill the held output, and eight flows (shares 1/4,
  five of 1/8 and two of 1/16) then take twelve descriptors each, of 0, 64,
  1,500, 9,000 and random lengths up to 16,383 bytes. All heads start at the
  same ``V``, so the WF2Q+ order in wire bytes is exact. The testbench forms
  it and every one of the 98 dequeues must follow it. The run fails when that
  order equals the one at either of the other two values.
- ``write`` checks the write rule. It repeats the bits and strobes, and
  checks that a reset of the register port alone keeps the value, that a
  core reset sets 20 again and that a write during its sweep is refused. The
  ``reset`` order is run at 20 and at 7
  with two writes refused while all 98 descriptors are held (one of them with
  no strobes), and the order must stay that of the held value. A write after
  four descriptors to a disabled flow is performed. In random traffic, 16
  writes are made, and each one for which the newest descriptor of the
  fullest flow stays unsent must get SLVERR (at least 12 of 16). Then 48
  writes race one descriptor, offered at offsets across the write and
  released from the held output at random. Counting ``clk`` edges from
  ``E``, the edge that takes the write, the response must rise at ``E + 4``,
  the answer must be SLVERR for a descriptor taken at ``E - 1`` or earlier
  and unsent after ``E + 1``, and OKAY for one sent by ``E + 1`` or taken at
  ``E + 2`` or later. Either answer is allowed in between, and the value read
  back must follow the answer. Each certain outcome must be seen at least
  four times. Last, at each of the two slot phases, which a core reset
  sets, a pair races the write: a descriptor that is discarded (to a flow
  out of range, or to flow 9 while it is disabled) and, one edge behind it,
  one that is accepted. The pair is offered so that the accepted one is
  taken at every edge from ``E - 7`` to ``E + 4``, twelve trials for each
  kind of discard at each phase, and the same rule judges it, since a
  discarded descriptor holds nothing. At each phase and for each kind, one
  trial must take the accepted descriptor at ``E - 1`` behind the discarded
  one at ``E - 2`` and require SLVERR.
- ``fairness`` runs eight backlogged flows (weights 8.0 three times, 4.0
  twice, 12.0, 32.0 and 127.0, with mixed lengths) at 20 and at 63, with no
  output stall. Over 3,000 dequeues after 300 of warm-up, each flow's wire
  bytes must lie within the one-packet bound of its share, no flow may hold
  fewer than three descriptors, and some flow's bytes without the overhead
  must fall outside the same bound. The run prints the throughput figures.
- ``cases`` runs the seven new cases.

Bench runs
~~~~~~~~~~

``eco/design.json`` is the frozen bench's list with two changes. Sign-off
takes at most twelve runs, and the frozen list already had twelve, so the
three case groups are merged into one run that names its seventeen cases
with ``+cases``, and the two new runs take the freed places. The bench runs
from the project's root, so the case runs give ``+case_dir`` the copy's
folder, ``build/doorway_txs_eco/src/tests/cases``.

+-------------------------------------------+----------------------------------------------------------+
| run                                       | what it shows                                            |
+===========================================+==========================================================+
| test=workload, halfshare, idle, newheads, | as on the frozen level, at the reset value and with the  |
| resets (core and axi), flows, wrap        | fairness bounds in wire bytes                            |
+-------------------------------------------+----------------------------------------------------------+
| test=registers                            | as on the frozen level, with ``ID`` version 2 and the    |
|                                           | bits and strobes of ``OVERHEAD``                         |
+-------------------------------------------+----------------------------------------------------------+
| test=cases                                | the seventeen frozen cases, generated at the reset value |
+-------------------------------------------+----------------------------------------------------------+
| test=overhead part=reset,zero,max,cases   | exact wire-byte order at 20, 0 and 63, and the seven new |
|                                           | cases                                                    |
+-------------------------------------------+----------------------------------------------------------+
| test=overhead part=write,fairness         | the write rule, with races behind a discarded descriptor |
|                                           | at both slot phases, and wire-byte shares at 20 and 63   |
|                                           | with the throughput figures                              |
+-------------------------------------------+----------------------------------------------------------+

``signoff run signoff/doorway_txs_eco.toml --only lock,design,bench`` passed
on commit aaf1c89 (lock 2 of 2, design 14 of 14, bench 16 of 16). The
fourth patch (commit fc47843) writes the overhead register's write enable
and the weight access's start in full (the plan's section "Write rule");
the two forms equal the third patch's. On it, ``make eco-function`` passed
(lock 2 of 2, design 14 of 14, coverage 3 of 3, bench 16 of 16, mutants 2 of
2 with one survivor, write-mask bit 47, the equivalent one below), and
``make eco-early`` passed its four checks (lock, exceptions, constrained,
sdc). The fifth patch (commit 72e577d) forms the increment of a
wire length of 2^14 or more, ``((2^14 + r) * w) >> 14``, in the module
``txs_top_increment`` as a carry-save sum and a prefix adder with kept
levels, for the front and the refill path. ``make eco-increment-check``
compares the module with that expression for all 2^27 inputs (every ``r``
below 64, every 21-bit weight) in Verilator: 134,217,728 inputs, none
differ. On a copy of the module with one prefix term dropped (the
propagate of each span taken from its own bit alone) the check failed with
121,112,895 of the inputs differing. CI runs the check. On the fifth patch
``make eco-function`` passed again (lock, design, bench 16 of 16, coverage
3 of 3, mutants 2 of 2 with the one equivalent survivor) and so did ``make
eco-early`` (its four checks). The fault trials
below ran by hand on the third patch; on the fifth they are scripted
(``make eco-fault-trials``) and ran again. The ECO
level's full sign-off run, with the bench on the RTL and on both netlists,
coverage and mutants, is recorded with its figures in the run table
(Doorway-TXS runs).

Fault trials
~~~~~~~~~~~~

The ECO's own logic is also broken in copies of the patched RTL, one fault
a copy, outside sign-off. Each fault is a diff in ``eco/faults/``, and
``make eco-fault-trials`` (``eco/fault_trials.py``) makes its own patched
copy as ``make eco-source`` does, builds the bench with Verilator as the
copies check does, and runs the two overhead runs, ``test=registers`` and
the case run of ``eco/design.json`` on the copy without a fault (all four
must pass) and on each faulted copy. A run counts as failed only when it
ends with the bench's own failure report; a crash, a time-out or an
unparsed end fails the script, as does a fault that no run catches.
CI does not run it (about 12 minutes at 2 threads, mostly the ten builds).

On the fifth patch, with the commit that adds the script, it printed ``FAULT TRIALS
PASS: 9 of 9 faults caught, the unfaulted copy passes all 4 runs``. The
four increment faults sit at the select after ``txs_top_increment`` on
each path (the select dropped, or bit 21 of the module's output cut off);
the module itself is compared with its expression for every input by
``make eco-increment-check``. The ``OVERHEAD`` refusal is in two places
since the fourth patch (the write enable and the SLVERR term), so that
fault drops both. The script failed, as it should, on a diff that changes
only a comment (reported as a surviving fault), on a diff whose context
does not apply, and on a copy whose unfaulted run fails (an ``ENABLE1``
write decoded at ``ENABLE0``).

=============================================  ===============================  ==========================================
fault (diff in ``eco/faults/``)                 runs that failed                 first failures
=============================================  ===============================  ==========================================
``V`` advanced by the length alone              both overhead runs, case run     ``reset`` order at dequeue 4, ``write``
(``vtime_by_length``)                                                            at dequeue 5, case dr1_mixed
refill wire length without the overhead         both overhead runs, case run     ``reset`` order at dequeue 13, ``write``
(``refill_wire_without_overhead``)                                               at dequeue 12, case dr1_mixed
front increment without the select at 2^14      ``reset,zero,max,cases``, case   cases overhead_max and wrap
(``front_without_long_select``)                 run
refill increment without the select at 2^14     ``reset,zero,max,cases``, case   cases overhead_max and wrap
(``refill_without_long_select``)                run
bit 21 of the front increment lost              ``reset,zero,max,cases``, case   cases boundary_front_high and wrap
(``front_bit_21_lost``)                         run
bit 21 of the refill increment lost             ``reset,zero,max,cases``, case   cases boundary_refill_high and wrap
(``refill_bit_21_lost``)                        run
``OVERHEAD`` write never refused                ``write,fairness``               OKAY where SLVERR is required
(``overhead_never_refused``)
``OVERHEAD`` write ignoring byte lane 0         ``write,fairness``,              read-back of 0x00C
(``overhead_lane_ignored``)                     ``test=registers``
``enq_accept`` term of the refusal dropped      ``write,fairness``               trial 54, behind a discarded descriptor
(``refusal_without_enq_accept``)                                                 taken at -2, ``E`` beginning a B cycle
=============================================  ===============================  ==========================================

Every run not listed for a fault passed. The first failures are those of
the third patch's trials. A run stops at the bench's limit of 20 errors,
so the cases named are those that failed before it; later cases of that
run may not have run.

The ``enq_accept`` term survived the first trials, because every race then
offered one descriptor alone, and the races behind a discarded descriptor
were added to ``write`` for it. The term refuses a write while a descriptor
is in its ``e1``, since ``ENQ_COUNT`` counts it only at the end of that
cycle. A descriptor alone in the block is in ``e1`` in ``W`` only when it was
taken at ``E`` or ``E + 1``, where either answer is allowed. When ``E``
begins a B cycle, a descriptor taken at ``E - 1`` behind one taken at
``E - 2`` reaches ``e0`` in the cycle that ends at ``E + 2``, so it is in
``e1`` in ``W``. With the one ahead discarded, nothing else refuses the
write, and the interface requires SLVERR. At the other phase the descriptor
is already counted in ``ENQ_COUNT`` in ``W``, so only one phase shows the
fault, and ``write`` runs both.

On a copy of the patched RTL without the term, the run ``test=overhead
part=write,fairness`` failed with "trial 54: OKAY with the only held
descriptor taken at -1 and not sent, edges from E, behind a discarded one
taken at -2" (flow out of range) and again at trial 66 (disabled flow), both
with ``E`` beginning a B cycle. The other eleven runs of ``eco/design.json``
passed on that copy, and with the earlier testbench all twelve did. On the
patched RTL every run of ``eco/design.json`` passed with the new testbench.
These runs used Verilator, built as for the copies check. Sign-off was not
run on the new testbench.

Netlist edit
~~~~~~~~~~~~

The ECO's netlist is the frozen one with the changed registers' cones
copied in from the patched synthesis (``eco/eco_netlist.py``). The edit
simulates both netlists on 3,072 patterns of register states and stands a
patched net on a frozen net of the same signature; it then compares every
register's next state, every output and every memory input of the edited
netlist with the patched one on four more seeds. Random states reach a
decode of the register port's address, or the compare of two 32-bit
counters, only by chance, so ``eco/points.txt`` names directed patterns:
the address held at each register address in a share of the patterns, and
the dequeue count equal to the enqueue count in half of them.

Sign-off's ``rtl`` check compares the layout's netlist with the patched RTL
by proof. Before the directed patterns, the edit of commit f2aec0a failed
it: ``ack_error`` and ``ack_rdata[5:0]`` differed from the RTL at address
0x00C (the overhead's read-back and its refusal had been left on frozen
nets that read the same on every random pattern), and 56 registers behind
them could not be matched. A directed comparison with the patched netlist
(the address held at 0x000, 0x004, 0x008, 0x00C and 0x010) found the same
seven registers, and none at the other addresses. With the directed
patterns (commit 2d6ec92) the edit of r11's final database passes ``rtl``
(6 of 6 items) and the directed comparison finds no difference. The first
physical run, r13, used the edit without them. On the routed ECO database of
run r15, sign-off's ``rtl`` (6 of 6 items), ``equiv`` (6 of 6) and
``gatesim`` (24 of 24) checks pass, as do the chain trace and the scan
flush of its eight chains.

Known gaps of the ECO level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The slot phase at ``E`` is set by the last core reset, since ``axi_clk``
  edges and A cycles both come every second ``clk`` cycle. The 48 races of
  one descriptor alone follow one core reset, so they meet only one of the
  two phases. The races behind a discarded descriptor meet both.
- The share runs of ``fairness`` do not see how ``V`` advances. With ``V``
  advanced by the length alone they still passed, because the tags of
  backlogged flows charge wire bytes. The exact orders of the overhead runs
  and of the cases found that fault.
- The 2^14 select and bit 21 of the increments are reached only by the cases
  (the four boundary cases, overhead_max and wrap). The random lengths of the
  overhead runs did not find either fault.
