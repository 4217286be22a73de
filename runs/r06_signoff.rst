Run r06: make signoff of the frozen RTL, the first full sign-off run
====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit
70d8715, RTL frozen at dc3141a: every stage from synthesis to GDS at
THREADS = 8 in one build folder, then the full ``signoff run`` with
``--record`` and the project's own scripts. Synthesis started at 11:10 and the
sign-off ran from 14:15 to 14:32 (route stage 2 hours 22 minutes); the own
scripts ended at 14:37.
The stage order of that commit stitches the chains before the clock tree.

The run repeats run r05 (same RTL, same stages apart from the name of the
``axi_clk`` balance nets): every stage report of the build folder is
byte-identical to r05's, the final picture included, except the extracted
timing and the clock tree reports, which now have parasitics on the 11
balance nets. The picture is therefore not stored twice.

.. image:: r05_final.png

Flow
----

::

    synthesis      77,488 cells (signoff's count; 68,265 logic cells, 12,719 registers)
    floorplan      die 231.552 x 144.720 um, core 227.232 x 140.400 um, utilization 51.38%
    placement      worst slack max -0.23 -> -0.01 ns after repair
    clock tree     6,855 hold buffers; worst slack max -0.05 ns, tns -2.97 ns (estimate)
    global route   0 overflow; -0.10 -> -0.06 ns after repair
    detailed route 36,452 -> 7,040 -> 5,608 -> 133 -> 1 -> 0 violations
    extracted      worst slack max -0.08 ns, tns -13.40 ns; worst slack min 0.00 ns

Sign-off
--------

``signoff run signoff/doorway_txs.toml -D build=build/doorway_txs --out
build/signoff -j 8 --record`` (17 minutes). Its verdict line::

    SIGNOFF FAIL doorway_txs (not signed off): 14 passed; failed: gatesim, equiv,
    rtl, crossings, power, ir, drc, lvs, parasitics, record; open: structure,
    slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

Each of the ten failed checks failed on one item only, ``pending/*``: its
pending row still stood from r05, when the check could not run, and every
other item passed. Those rows are removed. The lock check printed N/A
because the clone had no lock folder beside it; the project's own checkout
compares it. Excerpts::

    gatesim   24 of 24 runs pass on the synthesised and the final netlist,
              each from seed1, seed2, seed3 and all ones
    equiv     12719 of 12719 registers' next states proved equal to the synthesised netlist
    rtl       12719 of 12719 registers' next states proved equal to the RTL
    crossings 0 crossings with no [[crossing]] entry; reset/rst_n 6 crossings
    power     89.79 mW on test=workload,seed=1, mode func, corner SS (72.0 mW of it SRAM)
    ir        VDD 2.72% (at most 3), 17.2 mV; VSS 2.43%, 15.3 mV, both at the weight SRAM
    drc       ran 258 rules on 72 of 360 windows; 0 markers judged, 39,266 in 17 rules
              that stock blocks break too (V4.M5.AUX.2, V7.M8.AUX.2, M1.S.2 and others)
    lvs       0 of 85836 nets open, 0 shorts, 0 of 209 ports unlabelled, 0 untapped wells
    parasitics 0 of 85802 loaded nets without parasitics at SS, TT and FF
    mutants   86.7% of all mutants and 75.0% of control mutants caught
    coverage  100% lines, 100% branches

The real misses::

    structure  fail constant_output: s_axi_bresp[0], s_axi_rresp[0] not listed
               fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1] not listed
    slack      fail setup/func/SS: -0.076636 ns, u_selector.select_time[1]$_SDFF_PP0_/QN
               to u_selector.pick_finish[3]$_SDFF_PP0_/D; 786 of 26501 endpoints miss, by 13.4 ns in all
    clocks     fail slew/func/TT and slew/shift/TT: 70.691 ps (at most 60),
               u_selector.u_start_list.waiting_start[15]$_DFF_P_/CLK; 52 of 12719 pins over
    electrical fail slew/func/SS and slew/shift/SS: 4 pins over; worst place10039/A 0.3255 ns (at most 0.32)

Hold now passes in both modes at every corner (worst +3.2 ps at FF); in r05
the 11 balance nets had no parasitics. The structure items are true of the
design: bit 0 of each AXI response is always 0 (OKAY or SLVERR), and address
bits 1:0 are ignored. They are now listed under ``[[allow]]`` with those
reasons, and ``signoff run --only structure`` on this build passed (7 of 7
items).

``runs/signoff.csv`` holds the 16 recorded figures of this run, among them
setup_slack_ns -0.076636, hold_slack_ns 0.00324, power_mw 89.787,
cell_area_um2 12958.6, wire_length_um 697826 and die_area_um2 33510.2.

Own scripts
-----------

``make signoff`` ended "5 passed, 2 failed": the sign-off run above and the
clock tree script.

- ``four-state``: FOUR-STATE PASS.
- ``scan-flush``: all 8 chains flushed (1,803 or 1,804 cycles, and 96), SCAN
  FLUSH PASS; its self-test failed exactly on the broken chains 4 and 7.
- ``clock-tree`` (extracted parasitics)::

      corner  clock    min ps  mean ps  max ps  skew ps
      ss      clk       284.5    325.1   355.5     71.0
      ss      axi_clk   328.7    329.6   331.1      2.4
      ff      clk       188.9    217.8   255.5     66.6
      ff      axi_clk   212.1    213.1   214.8      2.7

  FAIL: clk insertion 355.5 ps at SS against 350; FF passes.
- ``slvt-share``: 21.43% against 28%.
- ``utilization``: 51.38% at the floorplan, 59.15% at the final database.

Causes and next steps
---------------------

- Setup: the selector's A cycle, select_time through 48 tag compares and the
  first-eligible tree to the pick registers. About 140 ps of the path are
  buffers on select_time's fanout and another 145 ps on the found select.
  The clock tree and stitch stages repaired only the worst endpoint; run r07
  repairs every violating endpoint.
- Clock slew and insertion: the ungated register tree's two first-level nets
  drive 17 and 23 leaves across half the die (115 fF, 115 ps of slew at the
  leaves' inputs), and its leaves carry 40 flops over up to 76 um. Run r07
  splits those nets and upsizes slow tree buffers: 54.1 ps skew and 363.2 ps
  insertion at SS on the placement's estimate, against 71.8 and 374.4 ps for
  this tree.
- Hold buffers: 6,855, most on shift paths between leaves; r07 stitches the
  chains after the tree in leaf order, with 637 hold buffers in all.
