Run r11: make signoff with the selection-loop change and the closure fixes
==========================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit 107596e in the
project's checkout, every stage at THREADS = 8. Synthesis to the route stage
ran in the same build folder while the later commits were written; at
107596e every one of those stages read as up to date, because the sha256 of
its inputs and settings matched. Synthesis started at 22:48, placement ran
twice (the first run read its script while the script was edited and was
discarded), the route stage ran from 23:50 to 02:26 (2 hours 36 minutes,
34.2 GB at its peak), and ``make signoff`` started at 02:26 with the ECO
stage.

.. image:: r11_final.png

What changed against run r09, class by class:

- Setup at SS: the post-freeze change of the selection loop (commit
  0933249), whose reason is r09's setup report. Tag compares are grouped
  generate/propagate trees kept through synthesis, and ``select_time``,
  ``bypass_finish`` and ``head_finish`` have split, inverted copies.
- Placement of the lists: no region; the worst paths' wire share is small
  (below).
- Clock insertion: every clock gate becomes ICGx2 in SLVT in the tree stage,
  and one delay buffer ahead of the ungated register tree goes.
- Hold at the ports: the hold repairs of the stitch, route and ECO stages see
  the inputs' minimum delays lowered by 20 ps.
- Data slew at FF: a flow fanout limit of 24 in every repair_design.
- ECO: the stage is in the chain to the final database; threshold swaps
  first, and only nets whose pins changed are routed.
- Route time: a free site each side of every cell at legalization, and
  global-route adjustments of 0.65 on M2, 0.5 on M3 and 0.15 above.

Flow
----

::

    synthesis      76,966 cells (13,075 sequential), 10,433.8 um2
    floorplan      die 231.552 x 144.720 um, core 227.232 x 140.400 um, utilization 51.24%
    placement      worst slack max -0.08 -> 0.00 ns after repair, tns -5.33 -> 0.00 ns
    clock tree     262 hold buffers; worst slack max -0.06 -> 0.00 ns, tns -3.70 -> 0.00 ns (estimate)
    stitch         241 hold buffers; worst slack max 0.00 ns, tns 0.00 ns
    global route   0 overflow; -0.05 -> -0.01 ns after repair (20 ps margin), tns -11.03 -> -0.01 ns;
                   37 hold buffers
    detailed route 32,487 -> 4,773 -> 3,324 -> 82 -> 4 -> 4 -> 4 -> 0 violations
    extracted      worst slack max 0.00 ns, tns 0.00 ns; worst slack min 0.00 ns

Against r09 at the same points (placement -0.23 -> -0.01 ns and tns -11.40
-> -0.06 ns; global route -0.15 -> -0.10 ns and -59.4 -> -3.69 ns;
extracted -0.10 ns and -3.90 ns) the selection-loop change removed the
setup misses before the ECO.

Placement of the lists
----------------------

The issue was whether the finish list, start list and selector should be
held around the die's centre. At placement, with the change in, the twelve
worst paths of ``clk`` at SS spend 5% to 8% of their delay in wires
(pin-to-pin net delay against cell delay, placement estimate)::

    u_tag_unit.head_finish_inverted[22]     slack   3.3 ps  cell 1046.4  wire 51.5 ps (5%)
    u_selector.bypass_finish_inverted[23]   slack   3.6 ps  cell 1011.6  wire 89.4 ps (8%)
    u_selector.pick_finish[4]               slack   4.4 ps  cell 1008.4  wire 89.3 ps (8%)
    u_selector.select_time[0]               slack   6.9 ps  cell 1031.1  wire 72.8 ps (7%)
    u_flow_state.refill_read                slack   9.6 ps  cell 1037.1  wire 75.1 ps (7%)

The paths are long in logic, not in wire, so a region would win little, and
none was tried. The placement picture is much like r09's: the finish list in
the south half and the lookahead table in the north half.

Clock tree
----------

On r09's placement, with the placement estimate, every gate as ICGx2 in
SLVT (about 18 ps faster at SS than ICGx1 in RVT) and one delay buffer less
ahead of the ungated tree gave::

    clk SS    min / mean / max / skew   309.1 / 339.9 / 363.2 / 54.1  ->  293.7 / 317.9 / 341.1 / 47.4 ps
    clk FF    min / mean / max / skew   209.5 / 228.5 / 249.6 / 40.1  ->  200.3 / 219.8 / 240.5 / 40.1 ps
    axi_clk SS max                      332.2 -> 310.3 ps

Judged and not taken there: ICGx4 (no better while the ungated tree set the
maximum), one level fewer below every gate (slew of 89 ps at one gate's
output, or 380 ps insertion with ICGx2), two or three delay buffers removed
(skew 63.5 and 74.1 ps). A trunk on M6 and M7 with a non-default rule was
not tried, because the stage estimates every clock wire on M5 and this
OpenROAD has no per-net layer range. A swap of every gate on r09's final
netlist passed ``signoff run --only equiv``.

Route run time
--------------

The r09 router log put most of the first pass's violations on M2
(end-of-line keep-outs between pin accesses, 14,508 of 38,860), while M5
and M7 carried 7% of the wire. On r09's stitched database the new
adjustments moved a third of M2's global-route demand upward without
overflow (M2 266,414 -> 177,578, M3 390,850 -> 319,351, M5 98,902 ->
164,576), and legalization with a free site each side moved cells 0.1 um on
average (HPWL +1%).

=======================================  ===============  ===============
route stage                              r09              r11
=======================================  ===============  ===============
first pass violations                    38,860           32,487
M2 end-of-line keep-outs, first pass     14,508           11,157
after passes 1, 2, 3                     7,690 / 6,332    4,773 / 3,324
                                         / 193            / 82
pin access                               2 min 34 s       9 s
detailed route, wall                     2 h 28 min       2 h 24 min
route stage, wall                        2 h 43 min       2 h 36 min
peak memory                              34.2 GB          34.2 GB
wire / vias, routed                      741,730 um /     681,497 um /
                                         1,094,454        1,012,552
=======================================  ===============  ===============

The violations fell by 16% to 58% pass by pass, but the wall time hardly
moved: the passes took 29, 47, 36 and 21 minutes (r09: 30, 43, 43 and 25),
because the router revisits every tile of the die in a pass whatever the
count. M2 keep-outs
are still a third of the first pass. This is the first attempt on the route
time; the class stays open.

ECO stage
---------

The first ECO run (commit 107596e) found no setup violation and inserted
hold buffers for the route stage's margins (the inputs' minimum delays
lowered by 20 ps, and 5 ps of margin)::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    cells changed: 8, nets changed: 16
    [ERROR DRT-1231] Pin u_lookahead.g_flow\[42\].second_entry\[46\]$_DFF_P_/SE does not have access point
    pin without access: u_lookahead.g_flow\[42\].second_entry\[46\]$_DFF_P_/SE, net net13496
    [INFO DRT-0199]   Number of violations = 1465.
        Completing 50% with 1457 violations.

The router stopped once on a pin without access on an untouched lookahead
flop, as on r06's and r09's databases; the stage routed that pin's net again
and reran. Its first pass over the whole die took 29 minutes and left 1,465
violations for 17 nets, and its second pass had cleared 8 of them at half
way, so the run was stopped at 03:22. The extracted hold slack of those 8
endpoints was positive (worst +0.01 ns on scan inputs of lookahead entries),
so the buffers served the margin alone. Commit 1b343ae inserts hold buffers
in the ECO stage only where the extracted slack is negative: the extracted
wires gave sign-off's own figures on r09's database (setup -97.60 ps, hold
-0.30 ps), so the route stage's margins are not needed there. The second
ECO run changed nothing::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    cells changed: 0, nets changed: 0

The router's behaviour on a routed database stays a weakness of the stage: a
pass over a few changed nets costs a full pass of the die and leaves
violations where none were, so any ECO that must move wires costs about an
hour and may not converge.

Sign-off
--------

``signoff run signoff/doorway_txs.toml -D build=build/doorway_txs --out
build/signoff -j 8 --record`` (16 minutes), second pass. Its verdict line::

    SIGNOFF PASS doorway_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Recorded figures (runs/signoff.csv) and excerpts::

    setup_slack_ns   0.002103      hold_slack_ns   0.000828      timed_endpoints 53570
    power_mw         88.0064       cell_area_um2   12053.8       wire_length_um  681498
    die_area_um2     33510.2       core_area_um2   31903.4       synth_cells     76966
    clocks           clock slew 53.626 ps at TT (at most 60)
    ir               2.717% (17.1 mV)
    mutants          96.667% (29 of 30), control 95% (19 of 20); survivors: the state
                     memory's write mask bit 47 (equivalent), core_ready's reset term
    gatesim          24 of 24; equiv, rtl, crossings, drc, lvs, routing pass

The first pass gave the same figures (setup +2.103 ps, hold +0.828 ps, 16
figures recorded) and failed only on its two pending rows.

Own scripts
-----------

::

    clock tree SS  clk 12719 registers, 19 macro pins: min 280.5, mean 304.4, max 326.5, skew 46.0 ps
                   axi_clk 96 registers: max 311.1, skew 3.3 ps
    clock tree FF  clk: min 181.4, mean 202.4, max 231.6, skew 50.2 ps; axi_clk max 203.1, skew 3.7 ps
    SLVT share     13,003 cells, 16.58% (at most 28%)
    scan flush     8 of 8 chains (7 of 1,817 flops on clk, 1 of 96 on axi_clk)
    chain trace    PASS: 8 chains hold all 12815 flops
    four-state, utilization, scan-flush self-test: pass

In the second pass the chain trace's make target failed without running its
script: a ``make check-floorplan THREADS=2`` started beside the sign-off run
at 03:52 reran synthesis, floorplan, scan and the grid at THREADS = 2 (the
thread count is part of each stage's digest) and began placement, and was
stopped; the chain trace's make target then began synthesis again at
THREADS = 8 and was stopped too. The synthesis log of that THREADS = 2 run
equals the THREADS = 8 one except in run times, and the sign-off's
equivalence check was proved against the netlist it wrote. The chain trace
then ran directly on the unchanged stitched database (``openroad
scripts/check_chains.tcl`` with ``STITCH_DB=build/doorway_txs/stitch.odb``)
and passed, as it had in the first pass. No database from placement on was
touched. ``make signoff`` itself ended after the scan flush, when those
stray processes were stopped, so the scan-flush self-test, the clock tree,
the SLVT share and the utilization ran afterwards as their own make targets
on the same databases, with the figures above, as they had in the first
pass.

Before and after
----------------

==============================  ===============================  ===============================
figure                          r09                              r11
==============================  ===============================  ===============================
setup at SS                     -97.6 ps, 146 endpoints          +2.1 ps
hold at FF                      -0.3 ps, 1 endpoint              +0.8 ps
data slew at FF                 7 pins over, worst 324.0 ps      none over
clk insertion at SS / FF        356.7 / 246.4 ps                 326.5 / 231.6 ps
clk skew at SS / FF             63.1 / 47.9 ps                   46.0 / 50.2 ps
clock slew at TT                58.3 ps                          53.6 ps
SLVT share                      23.95%                           16.58%
power (workload, SS)            89.90 mW                         88.01 mW
IR drop                         2.72% / 2.43%                    2.72%
cells at synthesis              77,488                           76,966
route stage                     2 h 43 min, 34.2 GB              2 h 36 min, 34.2 GB
sign-off verdict                FAIL (slack, electrical)         PASS, 28 checks
==============================  ===============================  ===============================
