Run r21: ``make signoff`` of release 1.2 from a clean checkout
==============================================================

A clone of commit 2e4567e (release 1.2) in a cache folder of its own, with
an empty ``build`` folder, ran ``make signoff THREADS=8`` (the ECO level's
stages at ``ECO_THREADS`` = 12, the Makefile's value). It ran in two parts:
the first was stopped in the frozen level's own scripts, and the second,
the same command in the same folder, took up the saved stages by their
content digests and ran to the end.

==========================  ==============================  ====================================
part                        time                            what ran
==========================  ==============================  ====================================
first                       Dec 27, 18:20 to 21:22 (3 h 2)  frozen stages synth to GDS (2 h 47,
                                                            route 2 h 13), sign-off run,
                                                            four-state, chain trace; stopped in
                                                            the scan flush
second                      Dec 27, 21:39 to Dec 28, 02:17  frozen sign-off run and own scripts
                            (4 h 38)                        (19 min); ECO level's stages (3 h 59:
                                                            edit 23 min, ECO stage 1 h 59,
                                                            post-route 1 h 24); ECO sign-off run
                                                            (15 min) and own scripts
==========================  ==============================  ====================================

The routers' peak memory was 38.7 GB (the ECO level's post-route stage at
12 threads). The whole build, stopped part included, took 7 h 40 min, less
than the 9 h 35 min estimated from the stage logs of runs r11 and r16 to
r20; among the stages, the ECO stage took 1 h 59 min here, against 2 h 29 min in the ECO
level's build folder, and the post-route stage 1 h 24 min against
1 h 29 min.

Result
------

The command's last lines::

    ECO level: 9 passed, 0 failed
    9 passed, 0 failed

The frozen level (8 steps and the ECO level as the ninth)::

    SIGNOFF PASS doorway_txs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FOUR-STATE PASS
    PASS: 8 chains hold all 12815 flops
    SCAN FLUSH PASS
    SCAN FLUSH SELF-TEST PASS: the flush failed on exactly the broken chains [4, 7]
    clk          12719         19    280.5    304.4    326.5     46.0   350, 80     (SS)
    clk          12719         19    181.4    202.4    231.6     50.2   350, 80     (FF)
    SLVT share passed, 16.58% against 28.00%
    utilization passed

The ECO level (9 steps)::

    SIGNOFF PASS doorway_txs_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    FOUR-STATE PASS
    PASS: 8 chains hold all 12964 flops
    SCAN FLUSH PASS
    SCAN FLUSH SELF-TEST PASS: the flush failed on exactly the broken chains [4, 7]
    clk          12868         19    281.3    306.1    338.4     57.2   350, 80     (SS)
    clk          12868         19    186.4    203.7    242.9     56.5   350, 80     (FF)
    SLVT share passed, 19.47% against 28.00%
    utilization passed                      (51.24% at the floorplan, 57.70% routed)
    unmoved share       99.45% (at least 97%)   (130 moved, 300 removed, 3991 added)

Both sign-off runs passed the record check, 18 of 18 figures within the
tolerance of runs/signoff.csv.

Against the databases of runs r11 and r20
-----------------------------------------

The files below were compared with those in the build folders that made
runs r11 (frozen) and r20 (ECO), by ``cmp``; the GDS files also by
KLayout's ``LayoutDiff`` (which gives unequal for the frozen GDS against
the ECO GDS), and the ECO level's ``route.odb`` and ``eco.odb``, which
differed by bytes, also through a DEF written from each by OpenROAD and
compared by ``diff``:

=====================================  =============================================================
file                                   result
=====================================  =============================================================
frozen ``synth.v``                     differs only in the ``src`` attributes, which hold the
                                       checkout's path
frozen place, CTS, stitch, route,      byte for byte the same
ECO and final ``.odb``, ``final.v``,
``final.def``
frozen ``final.gds``                   same size, 1,728 bytes differ; ``LayoutDiff``: equal
ECO ``synth.v`` (the level's netlist)  byte for byte the same
ECO ``patched/synth.v``                besides the ``src`` attributes, 96 lines differ: the
                                       synthesis orders some cells that drive ports and sum rows
                                       differently, with the checkout's path in the attributes
ECO ``edit_layout.tcl``, netlist       byte for byte the same
report
ECO ``route.odb``, ``eco.odb``         same size, bytes differ; the DEF written from each is the
                                       same
ECO ``post`` checks report             the same (48 cells added, 140 nets routed again, 0
                                       router violations)
ECO ``final.v``, ``final.def``         byte for byte the same
ECO ``final.odb``                      same size, bytes differ (``final.def`` above is the same)
seven extractions (``.spef``): the     each differs only in its ``*DATE`` line
frozen route and ECO stages', the ECO
level's route, ECO, post, balance and
final
ECO ``final.gds``                      same size, 1,792 bytes differ; ``LayoutDiff``: equal
both layout pictures                   byte for byte those of runs r11 and r20
                                       (``runs/r21_final.png`` is the ECO level's)
=====================================  =============================================================

The routers' violation counts pass by pass were those of the build folders
(frozen route 23,831 down to 0; ECO stage 20,896, 3,530, 2,771, 265, 112,
65, 65, 12, 6, 6, 6, 0; post-route 2,402, 957, 957, 16, 4, 3, 3, 0).

Sign-off's figures, compared key by key with those of the release bars of
release 1.2 (``build/signoff-release-1.2`` and ``build/signoff-eco-release``
in the main build folder): 96 of 97 figures of the frozen level and 101 of
102 of the ECO level are equal; the one that differs in each is the RTL
simulation's run time (5.74 s against 5.81 s, and 8.48 s against 8.52 s).

What is left
------------

- The patched RTL's synthesis depends on the checkout's path beyond its
  ``src`` attributes (the order of some cells in ``patched/synth.v``). The
  netlist stage's output does not, so no later stage changed; the frozen
  synthesis shows no such order change.
- The ``.odb`` files of the ECO level's route, ECO and final stages differ
  from the build folder's in bytes that their DEF does not show; they were
  not read further.
- The ``lock`` check was not applicable in the clone's folder (no lock of
  the limits beside it); the release bars of release 1.2 ran it on the same
  commit's inputs and passed.
