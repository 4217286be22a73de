Run r19: clock balance of the ECO level's new clock buffers
===========================================================

``make eco-level`` (``ECO_THREADS`` = 12) on commit 896e049, in the build
folder of run r18. Every stage up to ``post`` is r18's and stayed up to
date; new is the stage ``balance`` (``eco/clock_balance.tcl``, plan,
section "Clock balance of the new buffers"), and the finish and GDS stages
ran again after it. The database is r18's post-route database with seven
cells swapped; its wires and extraction are r18's (``balance/eco.spef`` is
a copy of ``post/eco.spef``, and the level's ``final.spef`` is byte for
byte the same file).

Why
---

Run r18's clock tree script failed at SS: skew 82.1 ps against 80 ps
(256.7 to 338.8 ps), the earliest sinks the new ``select_wire`` flops on
the leaves of the branch ``clkbuf_branch_eco_2``; its sign-off run passed
setup and hold (runs/r18_eco_post.rst). A trial on r18's database in a
scratch folder swapped the masters with ``dbInst swapMaster``, wrote the
database and ran the project's clock tree script (one corner a session)
and a timing read on r18's extraction:

=========================================  ===========  ===========  =======  =======
swapped to RVT                             SS skew      FF skew      setup    hold
=========================================  ===========  ===========  =======  =======
nothing (r18)                              82.1 ps      73.1 ps      +2.27    +3.99
the branch of ``clknet_2_2_0_clk_regs``    78.7 ps      69.2 ps      +2.41    +4.19
that branch and its two leaves             78.7 ps      69.2 ps      +2.41    +4.19
all three branches and four leaves         57.2 ps      63.1 ps      +2.60    +4.36
=========================================  ===========  ===========  =======  =======

(worst setup and hold slack in ps in ``func``, over the SS and FF corners,
on the extraction.) With only the one branch swapped, the earliest sinks became the
new flops of the other branches; with all seven the earliest sink is a
frozen flop again. The RVT cell of each buffer has the SLVT cell's layout
and pins (the kit's LEF views of the two differ only in the threshold
layers: ``RVTN``/``RVTP`` in place of ``SLVTN``/``SLVTP``), so no wire
changes.

Stage ``balance``
-----------------

``balance/reports/clock_balance.txt``::

    instance cell_before cell_after
    clkbuf_leaf_eco_4 BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_R
    clkbuf_leaf_eco_3 BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_R
    clkbuf_branch_eco_3 BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R
    clkbuf_leaf_eco_2 BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_R
    clkbuf_branch_eco_2 BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R
    clkbuf_leaf_eco_1 BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_R
    clkbuf_branch_eco_1 BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_R

The stage took 18 s, finish and GDS 2 min. ``clkbuf_split_eco_1``, the
copy of the bypass leaf's driver, keeps its SLVT cell. The layout picture
``runs/r19_final.png`` is byte for byte r17's and r18's at its size.

Sign-off
--------

``make signoff-eco THREADS=12 SIGNOFF_ARGS=--record``::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 65.967 ps (at most 60), u_selector.select_time_front[14]$_DFF_P_/CLK; 2 of 12964 pins over [open: ...]
            fail slew/shift/TT: the same
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN doorway_txs_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check passes, among them ``rtl`` (6 of 6), ``equiv`` (6 of 6),
``gatesim`` (24 of 24), ``lvs``, ``drc``, ``routing``, ``ir``, ``power``,
``bench`` (16 of 16), ``coverage`` and ``mutants``. The recorded figures in
runs/signoff.csv: setup +2.603 ps, hold +4.363 ps, cell area 12,495.1 um2,
power 88.68 mW, wire length 742,680 um. Static IR drop 2.73% (17.2 mV).

The project's own scripts (``ECO level: 9 passed, 0 failed``)::

    four-state                FOUR-STATE PASS
    chain trace               PASS: 8 chains hold all 12964 flops
    scan flush                SCAN FLUSH PASS (8 of 8 chains)
    scan flush self-test      the flush failed on exactly the broken chains [4, 7]
    clock tree, SS            clk 281.2 to 338.4 ps, skew 57.2 ps; axi_clk 307.6 to 311.4 ps, skew 3.8 ps
    clock tree, FF            clk 179.8 to 242.9 ps, skew 63.1 ps; axi_clk skew 4.1 ps
    SLVT share                19.47% against 28.00%
    utilization               51.24% at the floorplan (57.70% routed)
    unmoved share             99.45% (77,998 of 78,428 start cells; 130 moved, 300 removed)

Sign-off's frozen figures beside the share: 3,984 cells added, 300
removed, 1,266 resized, 130 moved, 7,912 nets rerouted. The latest clk
sinks at SS are now the SRAM clock of bank 7 (338.4 ps) and the new
``overhead`` flops on the branch of ``clock_split_net_3`` (338.0 ps),
12 ps inside the 350 ps insertion limit.

========================  ==============  ==================  ==================  ==============
figure                    r11 (frozen)    r17 (ECO)           r19 (ECO)           limit
========================  ==============  ==================  ==================  ==============
setup, SS func            +2.1 ps         +5.3 ps             +2.6 ps             0
hold, FF                  +0.8 ps         +3.9 ps             +4.4 ps             0
data slew, SS             pass            pass                pass                0.32 ns
clock slew, TT            53.6 ps         67.25 ps, 9 pins    65.97 ps, 2 pins    60 ps
clk insertion, SS         326.5 ps        342.0 ps            338.4 ps            350 ps
clk skew, SS / FF         46.0 / 50.2 ps  61.4 / 66.8 ps      57.2 / 63.1 ps      80 ps
SLVT share                16.58%          19.48%              19.47%              28%
static IR drop            2.72%           2.73%               2.73%               3%
power (workload, SS)      88.0 mW         88.7 mW             88.7 mW             none
router violations         0               0                   0                   0
========================  ==============  ==================  ==================  ==============

Hand-off views and release bars
-------------------------------

``make handoff-views BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco
THREADS=4``: 13 of 13 sessions passed; the timing views read ``worst slack
max 2.60`` at SS and ``worst slack min 4.36`` at FF in ``func``, as
sign-off does. ``signoff run signoff/doorway_txs_eco.toml -D
build=build/doorway_txs_eco --release -j 6 --out build/signoff-eco-release``::

    FAIL  clocks       14 of 16 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL doorway_txs_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

The frozen level's release bars on r11's database at the same time
(``signoff run signoff/doorway_txs.toml -D build=build/doorway_txs
--release -j 3 --out build/signoff-release-1.1``): ``SIGNOFF PASS
doorway_txs: 29 passed`` (record 18 of 18).

What is left
------------

Clock slew at TT on 2 frozen flops of ``clknet_leaf_30_clk_regs`` (66.0
and 64.6 ps against 60). Four different attempts have now missed it (r15:
the first sibling's leaf; r16: the lightest leaf; r17: new leaves for the
new flops on the routed database; r18: branches for the new leaves and the
split of frozen leaves over the limit), each leaving fewer pins over
(13, 37, 9, 2). What limits it is the router of the post-route stage: a
leaf whose new flops move off it is routed again, and the global router
keeps only non-leaf clock nets on the clock layers, so the leaf comes back
mostly on M2 and M3. A next attempt would read the post-route extraction
and split each leaf still over the limit (as the stage does on the ECO
stage's extraction), then route and extract once more, about 1 h 40 min of
routing at 12 threads.

Weaknesses of the r18 and r19 stages, read in their code and not mended
(each fix changes a stage input, so the post-route stage, about 2 h 15 min,
would run again):

- ``eco/post_route.tcl`` builds a new clock buffer and its net in three
  places (``hang_on_new_leaves``, ``branch_for`` and the leaf split), each a
  copy with small variations, and finds a net's driver in a loop of its own
  in ``hang_on_new_leaves`` and ``branch_for`` beside the new ``leaf_driver``
  procedure, which both could call.
- ``eco/clock_balance.tcl`` finds the new buffers by the instance names
  that ``eco/post_route.tcl`` gives them (``clkbuf_branch_eco_*``,
  ``clkbuf_leaf_eco_*``); a rename there would leave them unswapped, which
  the stage turns into an error only when it finds none at all.
- The balance stage copies the 174 MB extraction into its folder because
  the finish stage reads ``eco.spef`` from the folder that it runs in.
