Run r09: make signoff with the clock tree and chains of the new flow
====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit 3c4ae4f, RTL
frozen at dc3141a, every stage at THREADS = 8. The stages from synthesis to
the stitch ran in a clean clone of commit 1434a18, whose stage inputs are the
same files as 3c4ae4f's; the route stage ran in that folder at 3c4ae4f (which
changes only how the route stage writes its area report). Finish, GDS, the
full ``signoff run`` with ``--record`` and the project's own scripts ran in a
clean clone of 3c4ae4f over a copy of that build folder, and every stage up
to the route read as up to date there. Synthesis started at 16:59, the route
stage ran from 17:51 to 20:33 (2 hours 43 minutes, 34.2 GB at its peak), the
sign-off from 20:36 to 20:54, and the own scripts ended at 20:59.

Against run r06, the chains are stitched after the clock tree in leaf order,
the clock tree stage splits the ungated register tree's crowded leaf nets,
and every setup repair works on all violating endpoints.

.. image:: r09_final.png

Flow
----

::

    synthesis      77,488 cells (12,979 sequential), 10,478.8 um2
    floorplan      die 231.552 x 144.720 um, core 227.232 x 140.400 um, utilization 51.38%
    placement      worst slack max -0.23 -> -0.01 ns after repair, tns -11.40 -> -0.06 ns
    clock tree     316 hold buffers; worst slack max -0.04 ns, tns -0.81 ns (estimate)
    stitch         321 hold buffers (r06: 6,855 in all); worst slack max -0.03 ns, tns -0.81 ns
    global route   0 overflow; -0.15 -> -0.10 ns after repair (20 ps margin), tns -59.4 -> -3.69 ns
    detailed route 38,860 -> 7,690 -> 6,332 -> 193 -> 5 -> 4 -> 4 -> 0 violations
    extracted      worst slack max -0.10 ns, tns -3.90 ns; worst slack min 0.00 ns
    final          79,426 cells and macros, 123,488 taps, fill and decaps

Sign-off
--------

``signoff run signoff/doorway_txs.toml -D build=build/doorway_txs --out
build/signoff -j 8 --record`` (17 minutes). Its verdict line::

    SIGNOFF FAIL doorway_txs (not signed off): 24 passed; failed: clocks; open:
    slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The clocks check failed on its pending row alone: clock slew now passes, so
the row ``doorway_txs:clocks`` is removed. The lock check printed N/A because
the clone had no lock folder beside it; the project's own checkout compares
it. Excerpts::

    slack      setup func SS -0.097597 ns, select_time[1] to pick_finish[1]; 146 of 26501
               endpoints miss, by 3.902 ns in all
               hold func FF and shift FF -0.000299 ns, scan_in[0] to
               u_selector.u_finish_list.g_entry[3].stored[53]/SI; 1 endpoint
    electrical slew func FF and shift FF: 7 pins over; worst _082651_/C2 0.324 ns (at most 0.32)
    clocks     slew func TT 58.256 ps (at most 60), 0 of 12719 pins over
               port skew clk SS 22.9 ps (at most 58.8), axi_clk 0.9 ps
    gatesim    24 of 24 runs pass on the synthesised and the final netlist
    equiv      12719 of 12719 registers' next states proved equal to the synthesised netlist
    rtl        12719 of 12719 registers' next states proved equal to the RTL
    crossings  0 crossings with no [[crossing]] entry; reset/rst_n 6 crossings
    power      89.9 mW on test=workload,seed=1, mode func, corner SS (72.0 mW of it SRAM)
    ir         VDD 2.72% (at most 3), 17.1 mV; VSS 2.43%, 15.3 mV, both at the weight SRAM
    drc        ran 258 rules on 72 of 360 windows; 40,127 markers in 18 rules that stock
               blocks break too, not judged
    lvs        0 of 79385 nets open, 0 shorts, 0 of 209 ports unlabelled, 0 untapped wells
    mutants    86.7% (26 of 30) all, 75.0% (15 of 20) control
    coverage   100% lines (478), 100% branches (234)

Setup misses by group (endpoint from startpoint; worst slack, endpoints)::

    pick_finish[]  <- select_time[]             -97.6 ps  24
    pick_flow[]    <- select_time[]             -81.7 ps   6
    pick_handle[]  <- select_time[]             -81.4 ps  18
    head_finish[]  <- cycle_a                   -64.5 ps   9
    pick_length[]  <- select_time[]             -52.2 ps  14
    bypass_finish[] <- pick_flow[]              -43.1 ps   2
    finish list leaving[] <- pick_flow[]        -36.4 ps   7
    finish list stored[] <- head_finish[]       -13.1 ps  35

The selector's A cycle is still the worst path, 21 ps worse than in r06,
but the misses elsewhere fell from 786 endpoints and 13.4 ns to 146 and
3.90 ns. In the placement's unrepaired timing each 24-bit tag compare of the
list is a ripple chain of about 17 gates (about 455 ps): the mapper builds it
for area, since every compare has slack on its own.

The hold miss is the port path from ``scan_in[0]`` to the first flop of chain
0 in the shift and functional modes, by 0.3 ps.

The 7 slew misses are at FF, on one net of the finish list's shift selects
(a BUFx10 driving 38 loads); at SS the worst of them reads 0.3199 ns.

Own scripts
-----------

::

    four-state        FOUR-STATE PASS
    check-chains      8 chains hold all 12719 flops
    scan-flush        8 of 8 chains flushed (79,426 cells, 3,708 shift cycles)
    scan-flush self-test   both broken chains caught
    clock-tree        FAIL at SS: clk insertion 356.7 ps (limit 350), mean 327.5,
                      skew 63.1 ps; axi_clk 327.1 ps, skew 2.1 ps
                      pass at FF: clk 246.4 ps, skew 47.9 ps
    slvt-share        23.95% (limit 28%)
    utilization       51.38% at floorplan (limit 52%), 57.13% routed

``make signoff`` ended with ``6 passed, 2 failed``: the sign-off run and the
clock tree script. The latest clk sinks are finish-list entries behind their
clock gates (356.7 ps), the earliest ``cycle_a`` (293.7 ps).
