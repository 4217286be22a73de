Run r14: the per-packet overhead ECO on run r11's final database, second attempt
================================================================================

``make eco-level`` of commit 2d6ec92 (``ECO_THREADS`` = 12), in the build
folder that holds run r11's final database. The patched RTL is the third
patch of run r13's record; the netlist edit's directed patterns, the edit
stage's setup rounds, routing in the frozen flow's ECO stage alone, and the
ECO level's thread count are new. The router had not converged when the
run was stopped to land the work, so there is again no ECO database,
extraction or sign-off run. The router was stopped at 16:12 UTC, 2 h 17 min after the ECO stage started, in the third pass after its second start.

Two starts of the same level were stopped before this one, both in the ECO
stage's router:

- commit 4b282d8: the edit stage with one call of ``repair_timing`` left
  -168.5 ps on the placement estimate. A trial of further repair rounds on
  its legalized result reached -26.5 ps, so the run was stopped in its first
  router pass and the rounds went into the stage (commit f2aec0a).
- commit f2aec0a: the sign-off's ``rtl`` check, run on the edit stage's
  database while the router ran, failed on 63 registers of the register port (the overhead's read-back and its
  refusal at 0x00C; see the verification page, section "Netlist edit"). The
  run was stopped after its first router pass (18,920 violations after 25
  min 37 s at 12 threads, 36.2 GB at its peak), and the edit got directed
  patterns (commit 2d6ec92).

Netlist edit
------------

With the directed patterns of ``eco/points.txt`` (the register port's
address held at each register address, the dequeue count equal to the
enqueue count), the edit barred 42 wrong anchors in six rounds and then
passed its check on four other seeds::

    registers: frozen 12815, patched 12964, new 149, gone 0
    point u_selector.select_time\[*\] -> u_selector.select_wire\[*\] (all -): 24 bits, 111 load pins moved
    point u_tag_unit.front_early_length\[*\] -> u_tag_unit.front_wire_length\[*\] (reaching ...): 14 bits, 361 load pins moved
    point u_tag_unit.refill_product\[*\] -> u_tag_unit.refill_increment\[*\] (all -): 22 bits, 2186 load pins moved
    registers with a new next state: 80
    cells added 3316 (of which registers 149), frozen cells removed 285, anchors used 692, inverted 203
    check with random seed 5: 12964 registers, outputs and memory inputs compared, 0 differ
    scan: 149 new registers stitched after their siblings

The synthesis netlist got the same edit (3,285 cells added, 332 removed) and
is the ECO level's reference netlist. Before routing, r11's final database
with the layout edit applied passed sign-off's ``rtl`` (6 of 6 items),
``equiv`` (6 of 6) and ``gatesim`` (24 of 24) checks.

Edit stage
----------

All 142,925 fill and decap cells were removed, the 3,316 new cells placed
at the mean place of the cells they share nets with and legalized with
every other cell locked (largest move 13.8 um). The slew, capacitance and
fanout repair added 302 buffers on 87 nets. The setup repair then ran in
rounds on the placement estimate with propagated clocks::

    setup repair, all moves: worst slack -169.4 ps
    setup repair, threshold swaps: worst slack -122.8 ps
    setup repair, sizing: worst slack -90.6 ps
    setup repair, all moves again: worst slack -46.2 ps
    setup repair, sizing again: worst slack -56.1 ps

The last round lowered the total negative slack but not the worst slack.
The stage's report (``eco_edit.txt``)::

    fill and decap cells removed   142925
    cells added by the edit        3316
    cells added by the repairs     373
    frozen cells resized           222
    frozen threshold swaps         1094
    empty nets removed             285
    nets changed                   5374
    wires removed                  1685
    nets without wires             5374
    worst slack max -56.1
    tns max -571.9

ECO stage
---------

The frozen flow's ECO stage read the edit's database with the placement
estimate as its parasitics. Its repairs on that estimate::

    threshold swaps:  68 endpoints, -0.055 ns after 186 cells (160 threshold)
    sizing:           32 endpoints, -0.010 ns after 36 cells, 54 pin swaps
    hold:             85 hold buffers
    cells changed: 116, nets changed: 349

Its router run was to connect the 349 nets of its own repairs and the 5,374
nets that the edit had left without wires.

========================  ======================  ==========================================
pass                      wall time (12 threads)  violations at its end
========================  ======================  ==========================================
0                         stopped at 10%          ``DRT-1231`` on the scan enable of
                                                  ``u_lookahead.g_flow[42].second_entry[46]``
0, again                  24 min 31 s             20,319 (36.6 GB at its peak)
1                         26 min 23 s             3,148 (38.3 GB)
2                         stopped at 50%          3,015, when ``DRT-1231`` hit the data input
                                                  of ``u_lookahead.g_flow[22].first_entry[48]``
                                                  and the scan input of
                                                  ``u_selector.u_start_list.entry[1155]``
0, after the restart      25 min 11 s             23,500
1                         25 min 44 s             6,370
2                         17 min 23 s             5,684 (38.6 GB at its peak); stopped
                                                  early in the next pass
========================  ======================  ==========================================

The stage took the failing nets' wires off and started both routers again
each time, and the router's passes began again from its first, over the
whole die. After the restart the passes converged more slowly than before it
(6,370 violations after the second pass against 3,148), and the router was
stopped with 5,684 violations left, since the passes still needed would not
have ended, with finish, GDS and sign-off, within the time left to land.

When the run was stopped, the two pins in the third pass were taken for pins
of changed nets. A later reading of the edit stage's database (commit
e76ee87) showed otherwise: all three nets kept their frozen wires through the
edit, and each had a wire point exactly on an edge of the router's workers
in the failing pass, inside the failing pin. The workers are 7 gcells of
570 nm, shifted by 0, -2 and -5 gcells in turn::

    pin                                                   wire point (nm) gcell edge   pass
    u_lookahead.g_flow[42].second_entry[46]/SE            (99750 112365)  x 175 = 7*25    first (shift 0)
    u_lookahead.g_flow[22].first_entry[48]/D              (96900 124317)  x 170 = 7*24+2  third (shift -5)
    u_selector.u_start_list.entry[1155]/SI                (196650 57897)  x 345 = 7*49+2  third (shift -5)

A worker takes a pin into a net when a wire point of that net lies in its
box, and stops with DRT-1231 when none of the pin's access points, computed
again at the start of the router run, lies in it. The fix went into run r15.

Timing
------

The router did not finish, so there is no extracted timing. On the
placement estimate with propagated clocks, the edit left -56.1 ps (TNS -0.57
ns, 28 endpoints) and the ECO stage's repairs -10 ps on 10 endpoints (TNS
-0.1 ns, worst ``u_selector.bypass_finish[23]``); the same estimate reads
-13.9 ps on run r11's own database, whose sign-off gives +2.1 ps. The worst
paths are those of the third patch in run r13's record: the successor's and
the new head's top tag bits after the frozen adders, the folded second
multiplier into the front increment, and the refill select that feeds every
flow's lookahead entry. Before the stage's repairs, the estimate showed hold
at -40 ps (TNS -1.05 ns) and five SRAM clock-buffer inputs over the slew
limit (0.34 to 0.40 ns against 0.32): the placement estimate is not the
routed clock tree's wire, so neither is a sign-off figure.

Layout picture
--------------

``runs/r14_edit.png``, written by ``eco/picture.tcl`` from the edit stage's
database (``route.odb``, before the ECO stage): the 3,316 cells that the
edit added, highlighted, on r11's floorplan with the SRAM outlines. They
stand in two groups along the top edge and one in the middle of the die.
