Run r08: an ECO on the routed database of run r06
=================================================

``flow/eco.tcl`` of the commit that adds this record, run by hand at
THREADS = 4 on r06's ``route.odb`` and ``route.spef`` (commit 70d8715), in a
build folder of its own. It is not a stage of the flow yet.

Repair
------

With r06's extracted parasitics at both corners, setup by sizing, threshold
swaps and pin swaps alone, then hold with scan enable free::

    before        worst slack max -0.08 ns   tns max -13.40 ns   worst slack min 0.00 ns
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
    [INFO RSZ-0094] Found 786 endpoints with setup violations.
        final |  0 | 458 | 0 | 0 | 60 | +0.0% | -0.032 | -6.6 | -0.6 | 41 | u_selector.pick_finish\[4\]$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 458 instances: 51 up, 0 up match, 0 down, 407 VT
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    nets to route again: 1426

The repair's own estimate is -32 ps on 41 endpoints, against -76.6 ps on 786
in r06's sign-off; the nets it changed carry its wire estimate, not
extracted wires, until they are routed again.

A first try that let the repair insert and remove buffers stopped with a
fault in the resizer's buffer removal (signal 11 in
``rsz::Resizer::stitchTrees`` after ``makeBufferedNet failed`` warnings), so
the setup repair skips buffering, buffer removal and gate cloning.

Detailed routing
----------------

The legalization moved cells by 8.2 um in all (at most 0.5 um). The 1,426
changed nets lost their wires, and the router stopped in its first pass::

    [ERROR DRT-1231] Pin u_lookahead.g_flow\[37\].first_entry\[15\]$_DFF_P_/SE does not have access point

A moved or resized cell's pin found no access among the wires that stayed.
The first pass had covered 20% of the die in 14 minutes at 28 GB when it
stopped. Next: size only within each cell's footprint
(``-match_cell_footprint``), so that nothing moves, and place the few hold
buffers in free sites; or route again the nets of every cell beside one that
moved.

Not run: extraction, finish and sign-off after the ECO.
