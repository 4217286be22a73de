Run r17: the ECO level's repairs on its own routed database
===========================================================

``make eco-level`` (``ECO_THREADS`` = 12) in the build folder that holds run
r11's final database and run r16's ECO stages, on commit 7103ce2. Every
stage up to the ECO stage is r16's and stayed up to date (the same patches,
netlist edit and edit stage); new is the stage ``post``
(``eco/post_route.tcl``, plan, section "Repairs on the routed database"),
which starts from r16's routed ECO database and its extraction, and the
finish and GDS stages after it.

Trials
------

Five starts of the stage were stopped before it ended, each to add what its
log or a trial showed was missing (their logs are not kept in the
repository):

1. New flops were moved only when farther from their leaf's driver than
   any frozen load of that leaf: 2 of 149 moved, since most leaves hold a
   frozen load far off in some direction. Stopped at once.
2. With new leaves for the flops that no leaf took (15 flops on 2 leaves),
   the rule still left ``select_wire[23]`` 35 um from its leaf's driver.
   Stopped in its first repair round; the rule became "within 10 um of a
   frozen load of the leaf".
3. With that rule and two repair rounds, the merged parasitics read
   +8.2 ps setup and +5.4 ps hold, but four pins of the frozen net
   ``_061026_`` stayed at 324 ps against the 320 ps slew limit: the
   resizer's slew repair found the net in every round and left it (its
   driver, a frozen AND3x1, read 313 ps at its output over 16.9 fF of
   wire; r16's extraction read the same). Stopped in the router's first
   pass.
4. With three rounds and a second slew repair after the setup and hold
   repairs of each round, the same four pins stayed over. Stopped before
   routing; the stage now sizes up the drivers that the resizer leaves
   (an AND3x2 there reads 190 ps).
5. With that, a trial of its clock moves on the merged parasitics at TT
   read ``clknet_leaf_30_clk_regs`` at 63.2 ps with two new flops kept
   4 um from a frozen load. Stopped before routing; the stage now reads
   every leaf that keeps new flops and moves them to new leaves where a pin
   reads over 55 ps at SS.

The sixth start is run r17.

Stage ``post``
--------------

Clock leaves (``post/reports/post_clock_leaves.txt``): 3 new flops moved
to another leaf by the 10 um rule and then, with the rest, 27 new flops
to 4 new leaves (``clkbuf_leaf_eco_1`` to ``_4``, BUFx8 in SLVT like their
neighbours): the six ``overhead`` flops, 50 to 67 um from the frozen loads
of ``clknet_leaf_1_clk_regs``, on one; 17 ``select_wire`` flops from leaves
25 to 30 on two; three ``overhead_copy`` flops from ``clknet_leaf_9``
(63.2 ps at SS) on one. The leaves that read over 55 ps at SS and gave up
their new flops were ``clknet_leaf_9``, ``_27``, ``_29`` and ``_30``.

Repairs on merged parasitics (all nets but the changed ones from r16's
extraction)::

    round 1: setup -74.8 ps, hold -0.5 ps before
    round 2: setup 6.4 ps, hold 6.6 ps before
    round 3: setup 15.0 ps, hold 6.6 ps before
    after the rounds: setup 15.0 ps, hold 6.6 ps

Round 1 inserted 12 buffers for slew in 11 nets (``net9259`` among them),
9 buffers and 25 resized cells for setup (the bit-21 broadcast into the
lookahead entries) and 3 hold buffers; rounds 2 and 3 resized 3 and 0
cells. One driver was sized up for slew (``_119844_``, AND3x1 to AND3x2).
The stage's report::

    new flops                   149
    new flops moved to a leaf   3
    new flops on new leaves     27
    new clock leaves            4
    cells added                 29
    resized to another layout   15
    drivers sized up for slew  1
    nets routed again           107
    router violations           0
    antenna nets                0
    routed                      yes

Detailed router (12 threads), 107 nets among the wires that stay:

====  ================  ============  ==========
pass  kind              wall time     violations
====  ================  ============  ==========
0     optimization      29 min 34 s   2,247
1     optimization      25 min 58 s   984
2     optimization      12 min 53 s   962
3     optimization      12 min 14 s   21
4     guides tiles      3 min 40 s    18
5     guides tiles      2 min 45 s    16
6     guides tiles      2 min 56 s    16
7     stubborn tiles    8 min 14 s    0
====  ================  ============  ==========

The router took 1 h 38 min 18 s (39.5 GB at its peak), the whole stage
2 h 4 min, and finish and GDS 6 min more. Each pass visits the whole die, so
even 107 nets cost most of the time of r16's full ECO route (2 h 23 min).
The stage's extraction::

    start (r16's extraction)   worst slack max -74.8 ps, tns -640.6 ps; min -5.5 ps
    after routing, extracted   worst slack max +5.3 ps, tns 0; min +3.9 ps, tns 0
    slew and capacitance       no violator at SS or FF

The finish stage counts 82,118 cells and macros and 151,397 taps, fill and
decap cells. The layout picture is ``runs/r17_final.png``.

Clock slew at TT, read by the project on the extraction (one TT corner
loaded, every pin of every clock net): 9 register clock pins over 60 ps,
the worst 67.3 ps. Seven are on the selector's gated bypass clock net
``clknet_3_0_0_u_selector.bypass_clock`` (61 to 64 ps, as in r16): no new
flop hangs on it, but it is the one net of that clock's tree that did not
keep its frozen wires through the edit stage (it is missing from the
edit's list of wired nets), so r16's router routed it again. Two are frozen flops of ``clknet_leaf_30_clk_regs`` (66 and 67 ps), whose
leaf keeps no new flop now; its driver's input net,
``clknet_2_2_0_clk_regs``, was routed again when the new leaves joined it,
and the input pins of the leaf drivers on it and on
``clknet_2_3_0_clk_regs`` read up to 200 ps (r16's database: up to
172 ps on the same nets).

Sign-off
--------

A first ``make signoff-eco THREADS=12 SIGNOFF_ARGS=--record`` on this
database was stopped once its ``slack`` and ``electrical`` checks had ended:
they passed every item except the ``signoff/pending`` rows of r16 for setup,
hold and data slew, which sign-off reports as rows to remove when nothing
fails under them. Those nine rows were removed, the two clock-slew rows
given r17's figures (the project's own reading of the extraction at TT), and
the same command run again from the start::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 67.25 ps (at most 60), u_selector.select_time_front[14]$_DFF_P_/CLK; 9 of 12964 pins over [open: ...]
            fail slew/shift/TT: the same
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN doorway_txs_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check passes, among them ``frozen`` (4 of 4), ``rtl`` (6 of 6),
``equiv`` (6 of 6), ``gatesim`` (24 of 24), ``lvs``, ``drc`` (72 of the
die's 360 windows, as for every run), ``routing``, ``ir``, ``power``,
``bench`` (16 of 16), ``coverage`` and ``mutants`` (the one equivalent
survivor, the unused write-mask bit). The recorded figures in
runs/signoff.csv: setup +5.256 ps, hold +3.899 ps, cell area 12,493.1 um2,
power 88.69 mW, wire length 742,541 um.

The project's own scripts (the same command; ``ECO level: 9 passed, 0
failed``, the sign-off run's step counted as passed because the command
ended without error on an open item)::

    four-state                FOUR-STATE PASS
    chain trace               PASS: 8 chains hold all 12964 flops
    scan flush                SCAN FLUSH PASS (8 of 8 chains)
    scan flush self-test      the flush failed on exactly the broken chains [4, 7]
    clock tree, SS            clk 280.6 to 342.0 ps, skew 61.4 ps; axi_clk 307.6 to 311.4 ps, skew 3.8 ps
    clock tree, FF            clk 179.9 to 246.8 ps, skew 66.8 ps; axi_clk skew 4.1 ps
    SLVT share                19.48% against 28.00%
    utilization               51.24% at the floorplan (57.70% routed)
    unmoved share             99.45% (77,998 of 78,428 start cells; 130 moved, 300 removed)

Sign-off's frozen figures beside the share: 3,972 cells added, 300 removed,
1,266 resized, 130 moved, 7,910 nets rerouted. Static IR drop 2.73%
(17.2 mV), power 88.69 mW on the workload at SS.

========================  ==============  ==================  ==================  ==============
figure                    r11 (frozen)    r16 (ECO)           r17 (ECO)           limit
========================  ==============  ==================  ==================  ==============
setup, SS func            +2.1 ps         -74.8 ps, 29 ends   +5.3 ps             0
hold, FF                  +0.8 ps         -5.5 ps, 4 ends     +3.9 ps             0
data slew, SS             pass            0.391 ns, 18 pins   pass                0.32 ns
clock slew, TT            53.6 ps         107.0 ps, 37 pins   67.25 ps, 9 pins    60 ps
clk insertion, SS         326.5 ps        343.7 ps            342.0 ps            350 ps
clk skew, SS / FF         46.0 / 50.2 ps  62.4 / 53.9 ps      61.4 / 66.8 ps      80 ps
SLVT share                16.58%          19.47%              19.48%              28%
static IR drop            2.72%           2.73%               2.73%               3%
power (workload, SS)      88.0 mW         88.6 mW             88.7 mW             none
router violations         0               0                   0                   0
========================  ==============  ==================  ==================  ==============

Hand-off views and release bars
-------------------------------

``make handoff-views BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco
THREADS=4`` wrote the views of this database: 13 of 13 sessions passed; the
SPEF is the level's ``final.spef``, and the timing views read
``worst slack max 5.26`` at SS and ``worst slack min 3.90`` at FF in
``func``, as sign-off does. ``signoff run signoff/doorway_txs_eco.toml -D
build=build/doorway_txs_eco --release -j 6``::

    FAIL  clocks       14 of 16 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL doorway_txs_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

The release bars let nothing stay open, so the open clock-slew item fails
there. The frozen level's release bars, run again on r11's database at the
same time (``signoff run signoff/doorway_txs.toml -D build=build/doorway_txs
--release -j 3``), give ``SIGNOFF PASS doorway_txs: 29 passed`` (record 18
of 18).

What is left
------------

Clock slew at TT on 9 pins, the one open item. Three different rules for
the new flops' clock leaves have now missed the limit (r15: the first
nearest-named sibling's leaf, 64.3 ps on 13 pins; r16: the lightest such
leaf, 107.0 ps on 37; r17: the repairs on the routed database above,
67.25 ps on 9), and what is left has no new flop on it: the seven pins of
the gated bypass clock net, a frozen net that the edit stage left without
its wires (why its pins changed was not traced), and the two frozen pins of
``clknet_leaf_30_clk_regs``, whose driver's input net was routed again when
a new leaf joined it. A fourth attempt would keep frozen clock nets' wires
through the edit (or repair those nets' drivers after routing), keep the
new leaves off the trunk nets that feed leaves near the limit, and route
once more.
