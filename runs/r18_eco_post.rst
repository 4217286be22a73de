Run r18: clock branches and a split leaf in the ECO level's post-route stage
============================================================================

``make eco-level`` (``ECO_THREADS`` = 12) in the build folder that holds run
r11's final database and run r16's ECO stages, on commit 37fc88d. Every
stage up to the ECO stage is r16's and stayed up to date; the stage
``post`` (``eco/post_route.tcl``) ran again because two rules were added to
it (plan, section "Repairs on the routed database"), and the finish and GDS
stages after it.

Why the rules
-------------

Run r17 left 9 register clock pins over 60 ps at TT. Reading r17's
database and the frozen one (project scripts in a scratch folder, one TT
corner loaded, the level's ``final.spef`` and the frozen ``eco.spef``):

================================================  ============  ============
net                                               frozen        r17
================================================  ============  ============
``clknet_2_2_0_clk_regs``: loads, cap             13, 35.4 fF   15, 40.9 fF
  its worst load pin at TT                        81.2 ps       110.1 ps
  input of ``clkbuf_leaf_30_clk_regs`` at TT      73.7 ps       94.6 ps
``clknet_leaf_30_clk_regs``: worst flop at TT     48.0 ps       67.3 ps
``clknet_3_0_0_u_selector.bypass_clock``: cap     16.1 fF       14.5 fF
  wire on M2 and M3, of 90 um                     49 um         84 um
  worst flop at TT (driver input 28 ps in both)   53.6 ps       64.0 ps
================================================  ============  ============

Two new leaves (BUFx8) had joined the long trunk ``clknet_2_2_0_clk_regs``;
the bypass leaf, which holds no new flop, had been routed again by the ECO
stage mostly on M2 and M3, since the global router holds only non-leaf
clock nets to the clock layers (M4 to M7). Sizing the drivers up on r17's
extraction (``replace_cell`` with the parasitics kept) did not help: BUFx24
for the bypass leaf's BUFx16f gave 63.4 ps, BUFx16f or BUFx24 for the
trunk's BUFx12f gave 67.2 and 67.1 ps on the leaf, as the wires set those
slews. So the stage now (1) hangs a new leaf on a branch, a copy of the
trunk's driver beside it on the driver's own input net, where the trunk's
loads read over 50 ps at SS, and (2) splits a frozen leaf that holds no new
flop and reads over 61 ps at SS on the ECO stage's extraction.

A trial of the changed stage up to the router, in a scratch folder with
the same inputs and threads, gave the same moves and repair figures as the
run below (24 min 52 s).

Stage ``post``
--------------

Clock leaves (``post/reports/post_clock_leaves.txt``, log of the stage):

- frozen leaves over 61 ps at SS on the ECO stage's extraction: one,
  ``clknet_3_0_0_u_selector.bypass_clock`` (66.4 ps); its 10 flops
  farthest from its driver (18.7 to 41.4 um) moved to
  ``clknet_split_eco_1_3_0_0_u_selector.bypass_clock`` (``clkbuf_split_eco_1``,
  BUFx16f) on the driver's input net ``clknet_1_0_0_u_selector.bypass_clock``
  (its loads read about 28 ps);
- 3 new flops moved to nearer leaves, 24 to 4 new leaves (BUFx8): 6
  ``overhead`` flops on ``clknet_leaf_eco_1``, 8 ``select_wire`` flops on
  ``_eco_2``, 3 ``overhead_copy`` flops on ``_eco_3``, 7 ``select_wire``
  flops on ``_eco_4``; the leaves that read over 55 ps at SS on the merged
  parasitics and gave up their new flops were ``clknet_leaf_9``, ``_27`` and
  ``_30`` (r17: also ``_29``, whose reading then came from the trunk's
  estimate);
- 3 branches: ``clkbuf_branch_eco_1`` (BUFx16f, a copy of
  ``clock_split_3``, whose loads read 54.1 ps at SS) on
  ``clknet_2_0_0_clk_regs`` for ``clknet_leaf_eco_1``;
  ``clkbuf_branch_eco_2`` (BUFx12f, a copy of ``clkbuf_2_2_0_clk_regs``,
  91.6 ps) on ``clknet_1_1_0_clk_regs`` for ``_eco_2`` and ``_eco_4``;
  ``clkbuf_branch_eco_3`` (BUFx12f, a copy of ``clkbuf_2_3_0_clk_regs``,
  177.1 ps) on ``clknet_1_1_0_clk_regs`` for ``_eco_3``.

Repairs on merged parasitics::

    round 1: setup -74.8 ps, hold -17.5 ps before
    round 2: setup 6.1 ps, hold 4.8 ps before
    round 3: setup 12.6 ps, hold 5.1 ps before
    after the rounds: setup 15.0 ps, hold 5.1 ps

Hold read -17.5 ps before round 1 (r17: -0.5 ps): the new flops on branches
see an earlier clock than on r17's leaves. One driver was sized up for slew
(``_119844_``, AND3x1 to AND3x2), as in r17. The stage's report::

    new flops                   149
    new flops moved to a leaf   3
    new flops on new leaves     24
    new clock leaves            4
    new clock branches          3
    frozen leaves split         1
    cells added                 41
    resized to another layout   15
    drivers sized up for slew  1
    nets routed again           128
    router violations           0
    antenna nets                0
    routed                      yes

Detailed router (12 threads), 128 nets among the wires that stay:

====  ================  ============  ==========
pass  kind              wall time     violations
====  ================  ============  ==========
0     optimization      32 min 41 s   2,320
1     optimization      29 min 39 s   955
2     optimization      14 min 48 s   956
3     optimization      13 min 18 s   12
4     guides tiles      2 min 21 s    4
5     guides tiles      1 min 31 s    4
6     stubborn tiles    6 min 49 s    0
====  ================  ============  ==========

The router took 1 h 41 min (37.6 GB at its peak), the whole stage 2 h 13
min, finish and GDS 2 min more. The stage's extraction::

    start (r16's extraction)   worst slack max -74.8 ps; min -5.5 ps
    after routing, extracted   worst slack max +2.3 ps, tns 0; min +4.0 ps, tns 0

The finish stage counts 82,130 cells and macros and 151,392 taps, fill and
decap cells. The layout picture ``runs/r18_final.png`` is byte for byte
r17's at its size: no change shows at that scale.

Clock slew at TT, read on the extraction as in r17 (every pin of every
clock net): 2 register clock pins over 60 ps, both frozen flops of
``clknet_leaf_30_clk_regs`` (``select_time_front[14]`` 66.0 ps,
``u_start_list.waiting_valid`` 64.6 ps). The bypass leaf's two halves read
21.2 and 16.9 ps at most; their input net
``clknet_1_0_0_u_selector.bypass_clock``, routed again with its fifth load,
reads up to 66.6 ps at the two leaf drivers' inputs (r17: 28.3 ps), which
no register pin sees but which leaves that trunk with less room. The new
branches and leaves read 9.4 to 26.6 ps. The trunk
``clknet_2_2_0_clk_regs`` kept its frozen loads and wires (81.6 ps at its
worst load; 75.1 ps at the leaf driver's input against 73.7 ps frozen). What is left is the leaf's own wire:
``clknet_leaf_30_clk_regs`` gave up its two new flops, so its pins changed
and this stage's router routed it again, with 90 of its 118 um on M2 and M3
(the frozen route: 34 of 113 um). A BUFx24 in place of its BUFx16f reads
65.3 ps on this extraction.

Sign-off
--------

``make signoff-eco THREADS=12 SIGNOFF_ARGS=--record`` (its first start,
with r17's text in the ``signoff/pending`` rows, was stopped after three
minutes and started again once the rows held r18's figures)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 65.967 ps (at most 60), u_selector.select_time_front[14]$_DFF_P_/CLK; 2 of 12964 pins over [open: ...]
            fail slew/shift/TT: the same
    SIGNOFF OPEN doorway_txs_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Setup +2.27 ps, hold +3.99 ps (runs/signoff.csv, later written over by run
r19's record). The project's own scripts: 8 passed and 1 failed
(``ECO level: 8 passed, 1 failed``). The clock tree script failed at SS::

    clk          12868         19    256.7    306.1    338.8     82.1   350, 80
    clk earliest sinks
         256.7 ps  register u_selector.select_wire[21]$_SDFF_PP0_/CLK
         256.7 ps  register u_selector.select_wire[6]$_SDFF_PP0_/CLK

and read 73.1 ps of skew at FF (170.2 to 243.3 ps). The earliest sinks are
new flops on the leaves of the branch ``clkbuf_branch_eco_2``: a branch
and its leaves drive short nets, so their flops see the clock about 24 ps
before the earliest frozen flop (280.6 ps in r17). The other scripts pass:
four-state, chain trace, scan flush and its self-test, SLVT share 19.48%,
utilization 57.70% routed, unmoved share 99.45% (77,998 of 78,428 start
cells; 130 moved, 300 removed; sign-off's frozen figures: 3,984 cells
added, 300 removed, 1,266 resized, 130 moved, 7,912 nets rerouted).

This database was not handed over: run r19 takes it further.
