Run r15: the per-packet overhead ECO on run r11's final database, third attempt
===============================================================================

``make eco-level`` (``ECO_THREADS`` = 12) in the build folder that holds run
r11's final database. The netlist edit and the edit stage's repairs are run
r14's, and they gave the same figures again. New against r14: the edit stage
takes the wires off the nets whose frozen wires would stop the router
(commit e76ee87), and the ECO stage's router call writes its DRC report to
the reports folder (commit 1e17aee). The first start, at commit e76ee87,
routed the ECO to 0 violations and then lost its database on the report's
path; the second start, at commit 1e17aee, repeated the router run and wrote the
ECO database, which the sign-off run judges with misses in setup, data slew
and clock slew.

Router stops of run r14
-----------------------

Run r14's router stopped three times with DRT-1231 (a pin without an access
point). Reading the edit stage's database showed that all three nets kept
their frozen wires through the edit, and that each had a wire point exactly
on an edge of the router's workers in the failing pass, inside the failing
pin (see r14's record). The detailed router works the die in workers of 7
gcells of 570 nm, shifted by 0, -2 and -5 gcells in turn, and computes every
pin's access points again when it starts. A worker takes a pin into a net
when a wire point of that net lies in its box, and stops the run when none
of the pin's access points does. On r11's routed wires the access points of
this run need not be those that the full route used, so a frozen wire that
ends on a worker edge inside a pin can leave the pin without an access point
in the worker beyond the edge.

``eco/boundary_contacts.py`` runs at the end of the edit stage. It reads the
gcell grid of the database, lists every wire point of every wired net that
lies on one of those edges and inside a pin of the same net, and takes the
wires off each such net::

    boundary contacts: 36 of 76322 wired nets lose their wires (see build/doorway_txs_eco/reports/eco_boundary_contacts.txt)

The 36 nets include all three of r14's. A second run on its own output finds
none, and the script fails on a database without a gcell grid (the frozen
placement). It reads only wire points on worker edges; a frozen wire that
ends inside a worker on a point that is no longer an access point is not
found, and none such stopped a run so far.

First start: the report path
----------------------------

The edit stage gave r14's figures again (3,316 cells added, 285 removed, 373
added by its repairs, 222 frozen cells resized, 1,094 threshold swaps, 5,374
nets changed, -56.1 ps on the placement estimate), and 36 more nets lost
their wires. The ECO stage's repairs were also r14's (116 cells and 349
nets changed, -10 ps on the estimate, 85 hold buffers). Its router then ran
without a stop:

====  ======================  ==========================  =====================
pass  wall time (12 threads)  violations at its end       peak memory
====  ======================  ==========================  =====================
0     26 min 51 s             20,555                      36.2 GB
1     26 min 17 s             3,265                       37.9 GB
2     18 min 12 s             2,675
3     15 min 3 s              251
4     3 min 56 s              66
5     5 min 36 s              27
6     7 min 55 s              5
7     under 1 min             1
8     7 s                     1
9     1 min 11 s              0
====  ======================  ==========================  =====================

The passes over the whole die took 1 h 41 min. The router then stopped on
its DRC report::

    [ERROR ODB-0269] Unable to open $::reports/eco_drc.rpt to write markers
    Error: eco.tcl, 171 detailed routing after the ECO stopped: ODB-0269

The ECO stage runs the router under ``tee -variable``, which runs its
command word for word, so the report's path reached the router with the
variable unsubstituted, and the stage stopped before it wrote its database.
The frozen design's own ECO stage never routed on r11's database (nothing
changed there), so the fault had not shown. The command is now built as a
list (commit 1e17aee). The frozen ECO stage, run again with the fix at
``THREADS`` = 8, wrote a byte-identical ``eco.odb`` (its SPEF differs only in
the date line), so the frozen finish and GDS stages stay up to date.

Second start: the ECO database
------------------------------

The edit stage was up to date, and the ECO stage repeated the first start's
repairs and router passes figure for figure (20,555, 3,265, 2,675, 251, 66,
27, 5, 1, 1 and 0 violations; 1 h 37 min 38 s in the router, 38.2 GB at its
peak). Its report::

    cells changed       116
    nets routed again   349
    router violations   0
    antenna nets        0
    routed              yes

The router connected the 349 nets of the stage's own repairs and the 5,410
nets that the edit stage left without wires (its 5,374 changed nets and the
36 above). The finish stage counts 81,935 cells and macros and 151,220 taps,
fill and decap cells. The layout picture is ``runs/r15_final.png``.

Timing after extraction
-----------------------

The ECO stage's extracted timing, with propagated clocks::

    worst slack max -0.10
    tns max -12.34
    worst slack min 0.00
    tns min 0.00

On the placement estimate the same database read -10 ps, so every repair
of the ECO level, which all ran on that estimate, saw about a tenth of the
miss. The two worst groups of paths are new cones:

- ``u_axi_slave.req_addr[8]`` (``axi_clk``) to ``u_config.overhead[2]`` (``clk``),
  -101.8 ps: four frozen cells of the register port's address decode, then
  14 new cells of the overhead register's write logic. The path crosses the
  two clocks, so it carries their 95 ps uncertainty, and the new cells drive
  long wires (slews of 80 to 100 ps along the chain).
- ``u_tag_unit.refill_length[1]`` to ``u_lookahead.g_flow[*].second_entry[19]``,
  -92.1 ps (14 of the 20 worst endpoints are this bit in one flow or
  another): the refill's wire-length addition and the increment's select
  (24 new cells), then the buffer tree that carries the result to every
  flow's entry (six buffers and an inverter, 200 ps).

Sign-off
--------

``make signoff-eco THREADS=12 SIGNOFF_ARGS=--record`` on the ECO database
(commit 1e17aee's build)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 28 pins over; worst eco_cell_4815/C 0.3704 ns (at most 0.32)
            fail slew/shift/SS: 28 pins over; worst eco_cell_4815/C 0.3704 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.10182 ns (at least 0), u_axi_slave.req_addr[8]$_SDFFE_PP0P_/QN to
            u_config.overhead[2]$_SDFFE_PP1P_/D; 476 of 26991 endpoints miss, by 12.34 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 64.301 ps (at most 60), u_lookahead.listed[6]$_SDFF_PP0_/CLK; 13 of 12964 pins over
            fail slew/shift/TT: 64.301 ps (at most 60), u_lookahead.listed[6]$_SDFF_PP0_/CLK; 13 of 12964 pins over
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL doorway_txs_eco (not signed off): 26 passed; failed: slack, clocks, electrical

Every other check passes, among them ``frozen`` (ports, pins, pin order and
outline kept), ``rtl``, ``equiv``, ``gatesim``, ``lvs``, ``drc``,
``routing``, ``ir`` and ``bench``. The five failing items stand in
``signoff/pending`` with their figures. The project's own scripts on the
same database::

    four-state                FOUR-STATE PASS
    chain trace               PASS: 8 chains hold all 12964 flops
    scan flush                SCAN FLUSH PASS (8 of 8 chains)
    scan flush self-test      the flush failed on exactly the broken chains [4, 7]
    clock tree, SS            clk 280.8 to 337.8 ps, skew 56.9 ps; axi_clk 307.5 to 311.4 ps, skew 4.0 ps
    clock tree, FF            clk 182.3 to 236.5 ps, skew 54.2 ps; axi_clk skew 4.4 ps
    SLVT share                19.69% against 28.00%
    utilization               51.24% at the floorplan (57.68% routed)
    unmoved share             99.45% (77,996 of 78,428 start cells; 147 moved, 285 removed)
    ECO level: 8 passed, 1 failed (the sign-off run)

Sign-off's frozen figures beside the share: 3,774 cells added, 285 removed,
1,444 resized, 147 moved, 7,474 nets rerouted.

========================  ==============  ==================  ==============
figure                    r11 (frozen)    r15 (ECO)           limit
========================  ==============  ==================  ==============
setup, SS func            +2.1 ps         -101.8 ps           0
hold, FF                  +0.8 ps         +2.4 ps             0
data slew, SS             pass            0.370 ns, 28 pins   0.32 ns
clock slew, TT            53.6 ps         64.3 ps, 13 pins    60 ps
clk insertion, SS         326.5 ps        337.8 ps            350 ps
clk skew, SS / FF         46.0 / 50.2 ps  56.9 / 54.2 ps      80 ps
SLVT share                16.58%          19.69%              28%
static IR drop            2.72%           2.73%               3%
power (workload, SS)      88.0 mW         88.7 mW             none
cells at synthesis        76,966          79,919              about 77,500
router violations         0               0                   0
========================  ==============  ==================  ==============

Hand-off views and release bars
-------------------------------

``make handoff-views BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco``
wrote the views of this database: 13 of 13 sessions passed, and the SS setup
report in them reads ``worst slack max -101.82``, as sign-off does.
``signoff run signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco
--release``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL doorway_txs_eco (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults

Each failing item there is marked ``[open: ...]`` with its pending row: the
release bars let nothing stay open.

Next step
---------

Every repair of this level ran on the placement estimate, and the routed
wires of the new cones came out longer than it. The frozen flow's ECO stage
repairs on extracted parasitics, so its repair steps were tried on this
database (the stage's script up to its list of changed nets, in a scratch
folder, with reports after each step; nothing routed)::

    after the slew repair      worst slack -0.10 ns, TNS -12.26 ns, 7 pins over the slew limit (worst 0.35 ns)
    after the threshold swaps  worst slack -0.09 ns, TNS -6.07 ns
    after sizing and hold      worst slack -0.05 ns, TNS -0.90 ns, hold 0.00
    changed cells 97, nets 299

A second pass of the stage alone would therefore leave about -50 ps and
seven slew violations before its router run, so it is not enough. The
repairs that add buffers have to see routed wire lengths before the ECO
stage: the edit stage's setup and slew repairs can run on a global-route
estimate of the changed nets rather than the placement estimate. The two
worst groups of paths may also need their cells placed closer together or a
change to the patch: the cross-clock write path of the overhead register
and the broadcast of the refill's result to 48 flows.
