Run r05: the frozen RTL through placement, scan, clock tree and routing
=======================================================================

The frozen RTL (commit dc3141a) in build folder ``build/pass2``: synthesis to
the clock tree stage at THREADS = 6 with the stages of commit bff4cf1, then
``make route``, ``finish`` and ``gds`` at THREADS = 8 with commit 0cad128's
stages. The route stage ended with no router violation after 2 hours 24 minutes,
and the GDS was streamed. The sign-off ran only its layout and timing groups
(``signoff run --only layout,timing``); gate-level simulation, equivalence,
crossings, DRC and LVS were not run. A clean ``make signoff`` repeats the run
at one thread count.

.. image:: r05_final.png

The picture is the final database. The finish list (yellow) fills the south half
and the lookahead table (magenta) the north-west and centre; the selector
logic (green) and the tag unit and flow state (light green) sit east of the
centre.

Synthesis and placement
-----------------------

The finish list's fourth shift source adds about 7,000 cells, so the frozen
RTL has 76,032 cells against 69,001 in r03, and the floorplan grows with it
(utilization 51.38%)::

    die                  231.552 x 144.720 um (1.600:1)
    core                 227.232 x 140.400 um (1.618:1)
    standard cells       76032
    SL   threshold cells 14013 (18.4%)
    before repair   worst slack max -0.23   tns max -11.40
    after repair    worst slack max -0.01   tns max -0.06

Scan chains: 1,803 or 1,804 flops on each of chains 0 to 6 and 96 on chain 7,
and the floorplan and scan check traced all eight (run on the same RTL at
THREADS = 4).

Clock tree
----------

The stock tree with leaf clusters of up to 40 registers within 60 um, the SRAM
clock pins on BUFx16f leaf buffers, and 11 BUFx4 at the root of ``axi_clk``::

    axi_clk balance buffers 11, mean arrival at SS clk 314.7 ps, axi_clk 311.8 ps

Timing with placement parasitics::

    before repair   worst slack max -0.09   tns max -13.07   worst slack min -0.07   tns min -20.22
    [INFO RSZ-0051] Resized 1329 instances: 5 up, 0 up match, 0 down, 1324 VT
    [INFO RSZ-0032] Inserted 6855 hold buffers.
    after repair    worst slack max -0.05   tns max -2.97    worst slack min 0.01

The worst setup endpoints are now the selector's pick registers (A cycle) and
the lookahead entries; the finish list gates no longer appear. The own clock
tree script, after repair::

    corner  clock    sinks        min ps  mean ps  max ps  skew ps
    ss      clk      12623 + 19    302.6    339.7   374.4     71.8
    ss      axi_clk     96         330.6    331.1   331.8      1.3
    ff      clk      12623 + 19    201.8    228.0   272.2     70.5
    ff      axi_clk     96         212.2    212.8   213.5      1.3

Skew is within 80 ps at both corners. Insertion on ``clk`` is 24 ps over its
350 ps limit at SS, with the start list's leaving registers latest. The
register tree carries 44 delay buffers that the tree builder added to balance
it against the clock gates' tree, and the trunk is a single repair buffer at
the pin followed by the wire to the root buffer at the centre; these are the
next things to look at. The trial RTL had 401.7 ps and 95.6 ps at SS (r04).

Utilization is 59.01% after the tree (+7.63 points over the floorplan) and
SLVT is 20.59% of the cells.

Routing
-------

Global route, with M2 at a layer adjustment of 0.5 and the rest at 0.25, had
no overflow (M2 57.1%, M3 37.2%, M4 46.0%, M5 11.5%, M6 30.4%, M7 0.6%). The
estimate read -0.10 ns (TNS -31.29 ns) before its repair and -0.06 ns
(TNS -14.96 ns) after, with 394 more hold buffers.

The detailed router's first pass took 28 minutes and left 36,452 violations,
most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   2254      0    263      0    218
    Metal Spacing      768    799      0   1728      0    973
    Short                0   2069     63    613     32    792
    eolKeepOut           0  13743      0    911      0   1119

The second pass took 48 minutes and left 7,040, the third 5,608, and the
router reached 0 violations two passes later (peak 33.6 GB). No antenna
violation was found (the kit's LEF has no antenna rule). Extracted timing in
the route stage read -0.08 ns (TNS -13.40 ns) for setup and -0.01 ns for
hold. The M2 end-of-line keep-out markers come from pin
access in crowded rows. 6,855 hold buffers were added after placement, most
of them on scan shift paths (7,006 endpoints with hold violations, against
about 400 in the functional paths at global route), where neighbouring flops
sit on different leaves of the tree. Stitching the chains after the tree, in
leaf order, is expected to remove most of them; this was not tried.

Sign-off of the routed database
-------------------------------

``signoff run signoff/doorway_txs.toml -D build=build/pass2 --only
layout,timing`` (10 minutes). Placement, macros, grid, routing, antenna,
corners, sdc, constrained and exceptions found nothing to fail; they are
marked FAIL only because the pending list still named them, and those rows
are gone::

    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    OPEN  electrical   11 of 13 items passed
    OPEN  parasitics   0 of 3 items passed
    OPEN  slack        39 of 42 items passed
    OPEN  clocks       14 of 16 items passed
        fail setup/func/SS: -0.076636 ns (at least 0), u_selector.select_time[1]$_SDFF_PP0_/QN
             to u_selector.pick_finish[3]$_SDFF_PP0_/D; 786 of 26501 endpoints miss, by 13.4 ns in all
        fail hold/func/FF: -0.007767 ns (at least 0), u_axi_slave.req_wstrb[2]$_SDFFE_PP0P_/QN
             to u_config.flow_enable[16]$_SDFFE_PP1P_/D; 4 of 26499 endpoints miss
        fail slew/func/TT: 70.691 ps (at most 60), u_selector.u_start_list.waiting_start[15]$_DFF_P_/CLK;
             52 of 12719 pins over
        fail slew/func/SS: 4 pins over; worst place10039/A 0.3255 ns (at most 0.32)

Power, IR drop and three parasitics items failed on one fault of the flow: the
clock tree stage named each ``axi_clk`` balance buffer and its output net
alike (``axi_clk_balance_N``), which OpenROAD accepts but Yosys, Icarus and
the SPEF reader do not::

    ERROR: Cannot add cell `\axi_clk_balance_0' because a signal with the same name was already created
    [WARNING STA-1652] build/pass2/route.spef line 3140410, pin axi_clk_balance_10:12 not found.

The nets are now named ``axi_clk_balanced_N`` (flow/cts.tcl); the tree and
routing must be redone for the change to reach a database.

The project's own scripts on the final database:

- ``make clock-tree`` (extracted parasitics): ``clk`` insertion 355.5 ps at
  SS against 350 (mean 325.1 ps) and 255.5 ps at FF, skew 71.0 ps at SS and
  66.6 ps at FF; ``axi_clk`` 293.4 ps with 2.4 ps of skew. The 11 balance
  nets have no parasitics, for the reason above. Failed on the insertion at SS.
- ``make scan-flush`` failed: Icarus refused the same name clash. On a
  scratch copy of the netlist with the 11 buffers renamed, all 8 chains
  flushed (1,803 or 1,804 cycles, and 96), in 2 min 28 s.
- ``make slvt-share``: 21.43% SLVT. ``make utilization``: 51.38% at floorplan,
  59.15% at the final database (cells 12,958.6 um2, macros 5,913.7 um2).

Not run: gate-level simulation, equivalence, crossings, DRC and LVS of the
routed design, and the full sign-off with its record.
