Run r16: the per-packet overhead ECO, fifth patch, edit repairs on merged parasitics
====================================================================================

``make eco-level`` (``ECO_THREADS`` = 12) in the build folder that holds run
r11's final database, on commit 72e577d (the later commits c9c49e1 and
af9b0c8 add a check and documents, not flow inputs). New against run r15:

- the fourth and fifth patches of the RTL (the overhead register's write
  enable written in full; the increment of a wire length of 2^14 or more as
  ``txs_top_increment``);
- the sibling rule of the netlist edit: a new flop joins the clock leaf
  net with the fewest loads among its nearest-named siblings;
- three repair rounds in the edit stage on merged parasitics (the frozen
  extraction for every net that keeps its wires, the global route's
  estimate for the others), to a setup margin of 40 ps, whose last
  parasitics are the ECO stage's ``route.spef``.

Trials on run r15's edit database
---------------------------------

Before the changes, the parasitics were compared on r15's edit database
(``route.odb``, before its ECO stage) in a scratch folder, against r15's
extraction after routing (nothing routed in the trials):

=====================================  ===========  ========  =========
worst path                             placement    merged    extracted
=====================================  ===========  ========  =========
design                                 -65.9 ps     -63.8 ps  -101.8 ps
``req_addr[8]`` to ``overhead[2]``     +17.2 ps     -50.1 ps  -101.8 ps
``refill_length[1]`` to L2 bit 19      -32.5 ps     -50.0 ps  -92.1 ps
=====================================  ===========  ========  =========

(extracted: r15's ECO database, after the ECO stage's own repairs of 116
cells.) Over the 5,410 nets that r15's edit left without wires, the
extracted capacitance is 1.06 times the global route's estimate (median
ratio 1.03 a net), and the resistance 0.92 times. The merged parasitics
therefore read the new paths much closer than the placement estimate, and
the rest of the gap builds up along paths of up to 24 new cells; hence the
40 ps margin. The rounds, tried on the same database without the margin,
read -63.8, -22.4 and -12.4 ps at the start of each round.

Two tool limits turned up in those trials. ``repair_timing`` under
``global_route -start_incremental`` on this database stopped with a
segmentation fault in its first iteration, so each round runs a plain
global route before it instead. And with frozen cells and wired nets marked
dont-touch, the resizer stopped on them (ODB-0373, a buffer's pin on a
wired net; ODB-0370, a pin swap on a frozen cell), so frozen cells are only
locked in legalization, and a wired net that a round changes loses its
wires.

Fourth patch, stopped in the edit stage
---------------------------------------

The fourth patch's edit stage (commit 099c0db) reached -38.8 ps on the
placement estimate (rounds: -210.9, -140.6, -95.4, -43.7, -38.8 ps), and its
merged parasitics then read -73.9 ps at the start of the first round and
-78.7 ps at the start of the second; in each round the resizer took the
refill's paths into the lookahead entries (L1 and L2 of every flow) no
further than -50 ps. That is not near enough to route, so the run was
stopped there. In r15 that path crossed 17 new cells between the partial
products and the select, 15 of them a carry chain: synthesis had mapped the
second product, ``((2^14 + r) * w) >> 14``, as one cone with a ripple
carry. The fifth patch forms it as a carry-save sum and a Kogge-Stone adder
with kept levels (plan, section "Size of the change"), checked against the
expression for all 2^27 inputs (``make eco-increment-check``).

Edit stage
----------

``eco/eco_netlist.py``: 3,456 cells added (149 flops) and 300 frozen cells
removed; 149 new flops stitched after their siblings; the check on four
more seeds compares every register, output and memory input, none differ.

The edit stage's report::

    cells added by the edit        3456
    cells added by the repairs     478
    cells added on frozen wires    125
    wired nets changed by them     85
    frozen cells resized by them   94
    frozen cells resized           229
    frozen threshold swaps         774
    empty nets removed             300
    nets changed                   5336
    wires removed                  1527
    nets without wires             5688
    worst slack on frozen wires    round 1: -18.7 ps before; round 2: -10.6 ps before; round 3: 18.9 ps before; after the rounds: 17.1 ps

The placement-estimate rounds read -72.3, -34.5, -12.4, +0.1 and +0.1 ps.
``eco/boundary_contacts.py`` took the wires off 36 more nets.

ECO stage and routing
---------------------

The ECO stage repaired on the merged parasitics of ``route.spef`` and
changed 9 cells and 18 nets; its global route then routed every net without
wires, and the detailed router ran (12 threads):

====  ================  ============  ==========
pass  kind              wall time     violations
====  ================  ============  ==========
0     optimization      31 min 12 s   20,896
1     optimization      31 min 37 s   3,530
2     optimization      20 min 39 s   2,771
3     optimization      15 min 22 s   265
4     optimization      4 min 35 s    112
5     optimization      4 min 2 s     65
6     guides tiles      8 min 21 s    65
7     stubborn tiles    11 min 0 s    12
8     guides tiles      4 min 9 s     6
9     guides tiles      3 min 55 s    6
10    guides tiles      3 min 12 s    6
11    stubborn tiles    4 min 50 s    0
====  ================  ============  ==========

The router took 2 h 23 min 4 s (38.0 GB at its peak); the whole ``make
eco-level``, from the patched synthesis to the GDS, 3 h 12 min. Its report::

    cells changed       9
    nets routed again   18
    router violations   0
    antenna nets        0
    routed              yes

The finish stage counts 82,089 cells and macros and 151,414 taps, fill and
decap cells. The layout picture is ``runs/r16_final.png``.

Timing after extraction
-----------------------

The ECO stage's timing report, with propagated clocks, on the merged
parasitics before routing and on the extraction after it::

    before the ECO        worst slack max 0.02, tns max 0.00, worst slack min -0.01
    after, extracted      worst slack max -0.07, tns max -0.64, worst slack min -0.01, tns min -0.02

Against r15 (-101.8 ps, TNS -12.34 ns) the overhead write path is gone from
the list, and the refill's paths into bits 0 to 20 of the lookahead
entries are within a few picoseconds. The worst endpoints are now bit 21
of L2 and L1 in flows 11 to 36 (-70 to -10 ps): bit 21 is new in every
flow, its value is constant in the frozen netlist, so its broadcast from
the select to 96 new flops is a buffer tree that the edit's repairs built,
and its wires were estimates until routing. The merged parasitics read this
database at least 90 ps faster than its extraction on these endpoints (its worst
slack over the whole design was +17.1 ps), against 45 to
50 ps on r15's worst paths.

Data slew: twelve pins of net ``net9259`` read 0.39 to 0.40 ns (limit
0.32 ns) at its loads while its driver ``place9260`` (BUFx5) reads 36 ps at
its output. The net is frozen, but the edit removed one of its loads (a
dead gate of the ack read multiplexer), so it lost its wires and was routed
again; its frozen route had passed. A few more pins are at the limit.

Sign-off
--------

``make signoff-eco THREADS=12 SIGNOFF_ARGS=--record`` on the ECO database
(the build of commit 72e577d)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 18 pins over; worst _129095_/A2 0.391 ns (at most 0.32)
            fail slew/func/TT: 12 pins over; worst _129095_/A2 0.3889 ns (at most 0.32)
            fail slew/func/FF: 12 pins over; worst _129095_/A2 0.3995 ns (at most 0.32)
            (the same in shift)
    FAIL  slack        39 of 42 items passed
            fail hold/func/FF: -0.005478 ns (at least 0), u_selector.select_time[11]$_DFF_P_/QN to
            u_selector.select_wire[12]$_SDFF_PP0_/D; 4 of 26989 endpoints miss, by 0.01648 ns in all
            fail hold/shift/FF: the same
            fail setup/func/SS: -0.074829 ns (at least 0), u_tag_unit.refill_weight[19]$_DFF_P_/QN to
            u_lookahead.g_flow[32].second_entry[21]$_DFF_P_/D; 29 of 26991 endpoints miss, by 0.6406 ns in all
    clocks (open in signoff/pending from r15)
            fail slew/func/TT: 107.04 ps (at most 60), u_selector.select_wire[17]$_SDFF_PP0_/CLK; 37 of 12964 pins over
            fail slew/shift/TT: the same
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL doorway_txs_eco (not signed off): 26 passed; failed: slack, electrical; open: clocks

Every other check passes, among them ``frozen``, ``rtl`` (6 of 6), ``equiv``
(6 of 6), ``gatesim`` (24 of 24), ``lvs``, ``drc``, ``routing``, ``ir``,
``power``, ``bench`` (16 of 16), ``coverage`` and ``mutants`` (the one
equivalent survivor). ``signoff/pending`` now holds the eleven failing
items with r16's figures.

Against r15, setup went from -101.8 ps on 476 endpoints (TNS -12.34 ns) to
-74.8 ps on 29 (TNS -0.64 ns); the overhead register's write path and the
refill's paths into bits 0 to 20 no longer miss. New misses came with it:

- hold at FF, -5.5 ps on four of the new ``select_wire`` flops: the ECO
  stage's hold repair ran on the merged parasitics before routing, with no
  margin, and the extraction reads these paths a few picoseconds faster;
- data slew at TT and FF as well as SS, on the loads of ``net9259`` (above);
- clock slew at TT, now 107.0 ps on 37 pins: ``select_wire[17]`` and
  ``[12]`` sit on leaf net ``clknet_leaf_30_clk_regs`` (BUFx16f, 29 loads,
  5 of them new ``select_wire`` flops). The new rule for a new flop's leaf
  (the lightest among its nearest-named siblings' leaves) moved r15's six
  ``overhead_copy`` flops off ``clknet_leaf_9`` but chose leaves for the
  selector's new flops that do not hold them. Not traced further.

The project's own scripts on the same database (``make signoff-eco``, the
same command)::

    four-state                FOUR-STATE PASS
    chain trace               PASS: 8 chains hold all 12964 flops
    scan flush                SCAN FLUSH PASS (8 of 8 chains)
    scan flush self-test      the flush failed on exactly the broken chains [4, 7]
    clock tree, SS            clk 281.3 to 343.7 ps, skew 62.4 ps; axi_clk 307.2 to 311.1 ps, skew 3.9 ps
    clock tree, FF            clk 182.3 to 236.2 ps, skew 53.9 ps; axi_clk skew 4.4 ps
    SLVT share                19.47% against 28.00%
    utilization               51.24% at the floorplan (57.68% routed)
    unmoved share             99.45% (77,999 of 78,428 start cells; 129 moved, 300 removed)
    ECO level: 8 passed, 1 failed (the sign-off run)

Sign-off's frozen figures beside the share: 3,943 cells added, 300 removed,
1,262 resized, 129 moved, 7,644 nets rerouted. Static IR drop 2.73% (VDD)
and 2.44% (VSS), power 88.65 mW on the workload at SS.

========================  ==============  ==================  ==================  ==============
figure                    r11 (frozen)    r15 (ECO)           r16 (ECO)           limit
========================  ==============  ==================  ==================  ==============
setup, SS func            +2.1 ps         -101.8 ps           -74.8 ps, 29 ends   0
hold, FF                  +0.8 ps         +2.4 ps             -5.5 ps, 4 ends     0
data slew, SS             pass            0.370 ns, 28 pins   0.391 ns, 18 pins   0.32 ns
clock slew, TT            53.6 ps         64.3 ps, 13 pins    107.0 ps, 37 pins   60 ps
clk insertion, SS         326.5 ps        337.8 ps            343.7 ps            350 ps
clk skew, SS / FF         46.0 / 50.2 ps  56.9 / 54.2 ps      62.4 / 53.9 ps      80 ps
SLVT share                16.58%          19.69%              19.47%              28%
static IR drop            2.72%           2.73%               2.73%               3%
power (workload, SS)      88.0 mW         88.7 mW             88.6 mW             none
cells at synthesis        76,966          79,919              80,064              about 77,500
router violations         0               0                   0                   0
========================  ==============  ==================  ==================  ==============

Hand-off views and release bars
-------------------------------

``make handoff-views BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco``
wrote the views of this database: 13 of 13 sessions passed, and the SS setup
report in them reads ``worst slack max -74.83``, as sign-off does.
``signoff run signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco
--release``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL doorway_txs_eco (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults

The release bars let nothing stay open, so the open clock-slew items fail
there too.

Next step
---------

The misses are now few and local, so they belong to a repair pass on this
routed database rather than to the edit: the ECO stage's repairs on the
extracted parasitics (threshold swaps and sizing for the bit-21 broadcast,
hold buffers with the extracted hold slack), the net ``net9259`` routed
again with its driver sized for its loads, and the selector's new flops on
leaves that can take them (or their leaf's driver sized up), then a router
run on those nets only.
