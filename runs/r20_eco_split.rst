Run r20: split of a leaf that gives up its new flops, ECO level signed off
==========================================================================

``make eco-level`` (``ECO_THREADS`` = 12) on commit 989a72e, in the build
folder of runs r18 and r19. The stages up to ``eco`` are r18's and stayed
up to date; ``eco/post_route.tcl`` changed, so the stages ``post``,
``balance``, ``finish`` and ``gds`` ran again. The post-route stage took
1 h 30 min (its detailed router 1 h 12 min at 12 threads, peak 39.0 GB).

Why
---

Run r19 left clock slew at TT over the limit on 2 frozen flops of
``clknet_leaf_30_clk_regs`` (66.0 and 64.6 ps against 60). A reading of
r19's database and extraction at TT (a scratch script, one corner) showed
the cause in the wire, not in the drivers:

============================  ================  ============  ==========  ==========
net                           driver            output slew   loads       worst load
============================  ================  ============  ==========  ==========
``clknet_leaf_30_clk_regs``   BUFx16f, SLVT     21.8 ps       24 flops    66.0 ps
``clknet_2_2_0_clk_regs``     BUFx12f, SLVT     47.2 ps       14          81.6 ps
============================  ================  ============  ==========  ==========

The leaf driver is already the SLVT cell, so no threshold swap could help,
and a BUFx24 had given 65.3 ps (run r18's record). The leaf held two new
flops on the ECO stage's extraction (109.1 ps at SS) and gave them up in
the post-route stage, so it kept its 24 frozen flops but lost its wires;
the router took it again with 90 of its 118 um on M2 and M3 (34 of 113 um
in the frozen route, where the same flops read 48.0 ps). The post-route
stage now splits such a leaf, where it read more than the split limit
(61 ps at SS) with its new flops, by the same rule as a frozen leaf over
that limit (plan, section "Repairs on the routed database").

Stage ``post``
--------------

The log's clock lines (shortened)::

    leaf clknet_leaf_9_clk_regs: 63.2 ps at SS with 3 new flops, which move to new leaves
    leaf clknet_leaf_27_clk_regs: 55.2 ps at SS with 5 new flops, which move to new leaves
    leaf clknet_leaf_30_clk_regs: 109.1 ps at SS with 2 new flops, which move to new leaves
    leaf clknet_leaf_9_clk_regs: 63.2 ps at SS; 12 of its 24 flops, 23.0 to 26.6 um from its driver,
      move to clknet_split_eco_2_leaf_9_clk_regs (clkbuf_split_eco_2) on clknet_branch_eco_3_2_3_0_clk_regs
    leaf clknet_leaf_30_clk_regs: 109.1 ps at SS; 12 of its 24 flops, 12.8 to 38.7 um from its driver,
      move to clknet_split_eco_3_leaf_30_clk_regs (clkbuf_split_eco_3) on clknet_branch_eco_2_2_2_0_clk_regs

``post/reports/post_checks.txt``::

    new flops                   149
    new flops moved to a leaf   3
    new flops on new leaves     24
    new clock leaves            4
    new clock branches          3
    frozen leaves split         3
    cells added                 48
    resized to another layout   15
    drivers sized up for slew  1
    nets routed again           140
    router violations           0
    antenna nets                0
    routed                      yes

After routing and extraction the stage read setup +2.2 ps and hold
+4.0 ps. ``clknet_leaf_27_clk_regs`` (55.2 ps with its new flops, below the
split limit) was routed again unsplit and reads 36.9 ps at TT. The balance
stage swapped the same seven buffers as in r19; the split leaves' drivers
keep their SLVT cells. The layout picture ``runs/r20_final.png`` is byte
for byte r19's at its size.

The scratch reading of the leaves at TT on the balance stage's database:

==========================================  ======  ============  ============
leaf                                        flops   r19 worst     r20 worst
==========================================  ======  ============  ============
``clknet_leaf_30_clk_regs``                 24, 12  66.0 ps       18.9 ps
``clknet_split_eco_3_leaf_30_clk_regs``     12      none          38.9 ps
``clknet_leaf_9_clk_regs``                  24, 12  51.0 ps       35.7 ps
``clknet_split_eco_2_leaf_9_clk_regs``      12      none          31.6 ps
worst register clock pin of the design              66.0 ps       57.3 ps
==========================================  ======  ============  ============

(The worst pin of r20 is on the frozen leaf
``clknet_2_2_0_u_lookahead.g_flow[26].second_clock``, which neither stage
touched.)

Sign-off
--------

The first ``make signoff-eco THREADS=12 SIGNOFF_ARGS=--record`` failed
only in ``clocks``, on the two pending rows of the clock slew: ``nothing
fails under the pending row doorway_txs_eco:clocks:slew/func/TT: remove the
row`` (and the same for ``shift``). With the rows removed from
``signoff/pending`` (which is now empty) it ran again
(``make signoff-eco THREADS=10 SIGNOFF_ARGS=--record``)::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS doorway_txs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passes, among them ``rtl`` (6 of 6), ``equiv`` (6 of 6),
``gatesim`` (24 of 24), ``lvs`` (7 of 7), ``drc``, ``routing``, ``ir``,
``power``, ``bench`` (16 of 16), ``coverage`` and ``mutants``. The
recorded figures in runs/signoff.csv: setup +1.976 ps, hold +4.372 ps,
cell area 12,496.1 um2, power 88.70 mW, wire length 742,839 um. Static IR
drop 2.73% (17.2 mV).

The project's own scripts (``ECO level: 9 passed, 0 failed``)::

    four-state                FOUR-STATE PASS
    chain trace               PASS: 8 chains hold all 12964 flops
    scan flush                SCAN FLUSH PASS (8 of 8 chains)
    scan flush self-test      the flush failed on exactly the broken chains [4, 7]
    clock tree, SS            clk 281.3 to 338.4 ps, skew 57.2 ps; axi_clk 307.6 to 311.4 ps, skew 3.8 ps
    clock tree, FF            clk 186.4 to 242.9 ps, skew 56.5 ps; axi_clk 199.3 to 203.5 ps, skew 4.1 ps
    SLVT share                19.47% against 28.00%
    utilization               51.24% at the floorplan (57.70% routed)
    unmoved share             99.45% (77,998 of 78,428 start cells; 130 moved, 300 removed)

Sign-off's frozen figures beside the share: 3,991 cells added, 300
removed, 1,266 resized, 130 moved, 7,939 nets rerouted.

========================  ==============  ==================  ==================  ==============
figure                    r11 (frozen)    r19 (ECO)           r20 (ECO)           limit
========================  ==============  ==================  ==================  ==============
setup, SS func            +2.1 ps         +2.6 ps             +2.0 ps             0
hold, FF                  +0.8 ps         +4.4 ps             +4.4 ps             0
data slew, SS             pass            pass                pass                0.32 ns
clock slew, TT            53.6 ps         65.97 ps, 2 pins    pass                60 ps
clk insertion, SS         326.5 ps        338.4 ps            338.4 ps            350 ps
clk skew, SS / FF         46.0 / 50.2 ps  57.2 / 63.1 ps      57.2 / 56.5 ps      80 ps
SLVT share                16.58%          19.47%              19.47%              28%
static IR drop            2.72%           2.73%               2.73%               3%
power (workload, SS)      88.0 mW         88.7 mW             88.7 mW             none
router violations         0               0                   0                   0
========================  ==============  ==================  ==================  ==============

Hand-off views and release bars
-------------------------------

``make handoff-views BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco
THREADS=4``, after the second sign-off run: 13 of 13 sessions passed; the
timing views read ``worst slack max 1.98`` at SS and ``worst slack min
4.37`` at FF in ``func``, as sign-off does. ``signoff run
signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco --release -j 6
--out build/signoff-eco-release``, with this record's ``signoff/pending``
(empty) and ``runs/signoff.csv``::

    PASS  clocks       16 of 16 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS doorway_txs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen level's release bars on r11's database, beside the second
sign-off run (``signoff run signoff/doorway_txs.toml -D
build=build/doorway_txs --release -j 3 --out build/signoff-release-1.2``):
``SIGNOFF PASS doorway_txs: 29 passed`` (record 18 of 18).

What is left
------------

Nothing of the ECO level's sign-off. Weaknesses of the post-route and
balance stages, read in their code and not mended (each fix changes a
stage input, so the post-route stage would run again):

- ``eco/post_route.tcl`` still builds a new clock buffer and its net in
  three places (``hang_on_new_leaves``, ``branch_for`` and
  ``split_leaf``), each a copy with small variations, and finds a net's
  driver in loops of its own beside ``leaf_driver``.
- The split of a leaf that gives up its new flops rests on that leaf's
  reading with them (on the merged parasitics, where a net that the stage
  has already unwired takes the global router's estimate): leaf_9 (63.2 ps
  with its new flops, 51.0 ps at TT in r19 without them) was split though
  it was not over the limit; leaf_27 (55.2 ps) was not split and stayed
  within it. No rule reads the rerouted leaf itself before its route.
- ``eco/clock_balance.tcl`` finds the new buffers by the instance names
  that ``eco/post_route.tcl`` gives them; the balance stage copies the
  174 MB extraction into its folder.
