# Doorway-TXS

Doorway-TXS is the WF2Q+ transmit sequencer of one 200 GbE SmartNIC port. The
host queue manager hands it 38-bit buffer descriptors, and it releases them to
the MAC in fair-queuing order, one enqueue and one dequeue every two cycles of
an 850 MHz core clock. Per-flow queues sit in 16 queue SRAMs, flow state in a
64x64 register file and reciprocal weights in a 64x21 SRAM; the heads of all
backlogged flows are kept in a sorted list in flops. Weights, flow enables and
counters are reached over a 32-bit AXI4-Lite port at 425 MHz. The block is
built flat in ASAP7 and is placed four times on the chip.

![Routed design, run r11](runs/r11_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

There are two levels. The frozen design (`doorway_txs`) is signed off. The
per-packet overhead of the requirements' ECO item is a second level
(`doorway_txs_eco`) on the frozen design's final database. Its routed
database (run r20) is **signed off**: sign-off's verdict on it is
`SIGNOFF PASS doorway_txs_eco: 29 passed`, every own script passes (9 of
9, among them 99.45% of the start database's standard cells unmoved), and
`signoff/pending` is empty. Its state is in the section after the frozen
design's table. Release 1.0 is commit 5664adb, with run r17's ECO database
(clock slew over on 9 pins); release 1.1 is commit 103611f, with run r19's
(2 pins over); release 1.2 is commit 2e4567e, with
run r20's, both levels signed off (release notes: doc/release.rst), and
`make signoff` of that commit from a clean checkout rebuilt both databases
and passed (run r21). The locked limits of a compact derivative
(`signoff/doorway_txs_compact.limits.toml`: the frozen level's limits with
a die area of at most 30,159 um2 in place of the frozen outline) are in the
repository so that the lock check compares them; no level is built against
them yet.

### Frozen design

The frozen design is **signed off** by run r11: `make signoff THREADS=8
SIGNOFF_ARGS=--record` of commit ccabc96, the whole flow to GDS at THREADS =
8, the full `signoff run` with `--record` (runs/signoff.csv), and the
project's own scripts. Sign-off's verdict is `SIGNOFF PASS doorway_txs: 28
passed`, and every own script passes (four-state, chain trace, scan flush
and its self-test, clock tree, SLVT share, utilization; in the recorded pass
the chain trace ran directly on the stitched database and the last four
scripts as their own targets, as the record says).
`signoff/pending` is empty. The record is
[runs/r11_signoff.rst](runs/r11_signoff.rst). The hand-off views of this
database (`make handoff`, doc/integration.rst) were written from r11's final
database with the hand-off script of commit 4de2075: 13 of 13 sessions passed, with SS setup
+2.10 ps and FF hold +0.83 ps in the timing views, as sign-off gives.
The release bars on the same database, `signoff run signoff/doorway_txs.toml
--release` at commit f2aec0a, give `SIGNOFF PASS doorway_txs: 29 passed`
(its record check: 18 of 18 figures within the tolerance of runs/signoff.csv;
the same again at commit 5664adb, release 1.0),
and `make handoff-views BUILD=build/doorway_txs SIGNOFF_OUT=build/signoff-release`
at commit 2d6ec92 wrote the views again from that run: 13 of 13 sessions passed.

| target | limit | measured | run, commit |
|---|---|---|---|
| dequeue cycles per descriptor (largest over runs) | at most 2.0 | 2.0 | r11, ccabc96 |
| enqueue cycles per descriptor (largest over runs) | at most 2.0 | 2.0 | r11, ccabc96 |
| idle-flow latency | at most 12 cycles | 10 | r11, ccabc96 |
| mutants caught | 85% all, 70% control | 96.7% / 95.0% (survivors in doc/verification.rst) | r11, ccabc96 |
| line and branch coverage | 90% | 100% / 100% | r11, ccabc96 |
| cells at first synthesis, FLOWS = 64 | planned 50,000 then | 90,031 | r01 |
| cells at FLOWS = 48 | planned about 77,500 (ceiling 100,000) | 76,966 at synthesis | r11, ccabc96 |
| utilization | 52% at floorplan | 51.24% (57% routed) | r11, ccabc96 |
| outline | 1.6:1, frozen | die 231.552 x 144.720 um (33,510.2 um2), core 227.232 x 140.400 um | r11, ccabc96 |
| SLVT share | at most 28% of cells | 16.58% | r11, ccabc96 |
| clock insertion, clk / axi_clk | 350 ps / 420 ps | 326.5 ps at SS, 231.6 ps at FF / 311.1 ps at SS | r11, ccabc96 |
| clock skew | 80 ps | 46.0 ps at SS, 50.2 ps at FF (clk); 3.3 ps (axi_clk) | r11, ccabc96 |
| clock slew at register pins | 60 ps at TT | 53.6 ps | r11, sign-off |
| setup at SS, func and shift | 0 ps | +2.1 ps | r11, sign-off |
| hold at FF, func and shift | 0 ps | +0.8 ps | r11, sign-off |
| data slew and capacitance | 320 ps | pass at every corner | r11, sign-off |
| power (workload, SS) | no limit | 88.0 mW | r11, sign-off |
| static IR drop | 3% | 2.72% (17.1 mV) | r11, sign-off |
| global route overflow / router violations | 0 / 0 | 0 / 0 | r11, ccabc96 |
| DRC / LVS | sign-off | pass / pass | r11, sign-off |
| scan flush | every chain | 8 of 8 chains flushed | r11, ccabc96 |

Against run r09, the last run with misses: the selection loop's compares
are grouped generate/propagate trees and its broadcast tags have split
copies (a post-freeze RTL change whose reason is r09's setup report,
commit 0933249, recorded in the plan's section "RTL freeze"); every clock
gate is ICGx2 in SLVT in the tree; the hold repairs see the inputs' minimum
delays lowered by 20 ps; a flow fanout limit of 24 splits wide nets; and the
ECO stage is in the chain to the final database. Setup at SS went from
-97.6 ps on 146 endpoints to +2.1 ps, clk insertion from 356.7 to 326.5 ps.
The ECO stage had nothing to repair on r11's routed database. Its routing
path, which therefore never ran on this level, passed the router's DRC
report path unsubstituted and was fixed after r11 (commit 1e17aee); the
stage, run again with the fix, wrote a byte-identical `eco.odb`, so the
finish and GDS stages of r11 stay up to date.

Still open, though no sign-off item:

- Route run time. The route stage took 2 h 36 min at 8 threads and 34.2 GB
  (r09: 2 h 43 min). A free site each side of every cell and global-route
  adjustments that keep M2 and M3 in hand cut the router's violations by
  16% to 58% pass by pass, but hardly its time, because each pass visits
  every tile of the die.
- ECO routing. On a routed database the router's pass over a few changed
  nets costs as much as a pass of the full route and left 1,465 violations
  for 17 nets on r11 (stopped, runs r11 and r12). The ECO stage therefore
  repairs setup by threshold swaps first and routes only when a net changed.
- Setup and hold pass by 2.1 and 0.8 ps, so any later change to the
  database will need the ECO stage.

### ECO level (per-packet overhead)

The change is specified in the plan's section "Per-packet overhead (ECO)"
and on the interface page (register `OVERHEAD` at 0x00C, reset value 20,
writes refused with SLVERR while a descriptor is held, `ID` version 2). Its
review findings E-1 to E-9 and R2-1 to R2-6 are in the design review. The
RTL, testbench and model changes are patches in `eco/`, which
`make eco-source` applies to a copy; the frozen files are unchanged.

- Function: on the fifth patch (commit 72e577d), `make eco-function`
  passes (lock 2, design 14, bench 16 of 16, coverage 3 of 3, mutants 2 of
  2 items, the one survivor equivalent) and so does `make eco-early` (its
  four checks). The fifth patch forms the increment of a wire length of
  2^14 or more as `txs_top_increment` (a carry-save sum and a prefix adder
  with kept levels, in the patched copy of `txs_tag_unit.sv`), and `make
  eco-increment-check` compares it with the expression that it replaced for
  all 2^27 inputs. CI runs the level's bench, coverage and mutants, that
  check and the early check. `make eco-fault-trials` breaks the ECO's own
  logic in nine copies, one fault each, and on the fifth patch every fault
  fails one of the bench's runs (9 of 9 caught; not in CI, about 12 min at
  2 threads). The testbench's runs and fault trials are in
  doc/verification.rst.
- Netlist edit: `eco/eco_netlist.py` copies the changed registers' cones of
  the patched synthesis into the frozen final database and synthesis
  netlist. Sign-off's `rtl` check found the edit of commit f2aec0a wrong at
  the register port's address 0x00C (`ack_error` and `ack_rdata[5:0]`, the
  overhead's read-back and refusal); with directed patterns for that decode
  (commit 2d6ec92) the edit of r11's final database passes sign-off's
  `rtl` (6 of 6 items), `equiv` (6 of 6) and `gatesim` (24 of 24) checks
  before routing (doc/verification.rst, section "Netlist edit"). Run r13
  and the two starts stopped before r14 (see its record) used the edit
  without them.
- Physical: `eco/edit.tcl` places the new cells, repairs setup in rounds on
  the placement estimate, takes the wires off every changed net, and then
  repairs in three more rounds on merged parasitics: the frozen database's
  extraction for every net that keeps its wires and the global route's
  estimate for every other net (`eco/merge_spef.py`), to a 40 ps setup
  margin (plan, section "Timing of the change"). `eco/boundary_contacts.py`
  also takes the wires off each net whose frozen wire has a point on a
  detailed-route worker edge inside a pin (36 nets); such wires had stopped
  run r14's router three times with DRT-1231. The frozen flow's ECO stage
  then repairs again on the merged parasitics and routes every net without
  wires in one router run. Last, `eco/post_route.tcl` (`make eco-post`)
  reads that routed database with its extraction, moves new flops that
  lie away from their leaf's frozen loads to nearer or new clock leaves,
  repairs slew, setup and hold on merged parasitics, routes the nets it
  changed among the wires that stay, and extracts again (plan, section
  "Repairs on the routed database"); `eco/clock_balance.tcl` (`make
  eco-balance`) then gives the new clock branches and leaves the RVT cell
  of the same layout (plan, section "Clock balance of the new buffers").
- Run r15 (commit 1e17aee, [runs/r15_eco_level.rst](runs/r15_eco_level.rst)),
  the third patch with every repair on the placement estimate: `SIGNOFF
  FAIL`, setup -101.8 ps on 476 endpoints, data slew 0.370 ns on 28 pins,
  clock slew 64.3 ps at TT on 13 pins.
- Run r16 (commit 72e577d, [runs/r16_eco_level.rst](runs/r16_eco_level.rst),
  picture `runs/r16_final.png`), the fifth patch with the edit stage's
  rounds on merged parasitics: 3,456 cells added and 300 removed by the
  edit, 478 added by its repairs; +17.1 ps on the merged parasitics before
  routing; the router reached 0 violations after 12 passes (2 h 23 min at
  12 threads, 38.0 GB). `make signoff-eco THREADS=12 SIGNOFF_ARGS=--record`
  gives `SIGNOFF FAIL doorway_txs_eco (not signed off): 26 passed; failed:
  slack, electrical; open: clocks`. Its misses, each in `signoff/pending`:
  setup at SS, -74.8 ps on 29 endpoints (TNS -0.64 ns; bit 21 of the
  lookahead entries, whose broadcast tree is new); hold at FF, -5.5 ps on 4
  new flops; data slew 0.391 ns at SS on 18 pins (12 of them the loads of
  one frozen net that was routed again); clock slew 107.0 ps at TT on 37
  pins (new selector flops on one leaf). `frozen`, `rtl`, `equiv`,
  `gatesim`, `lvs`, `drc`, `routing`, `ir`, `power`, `bench`, `coverage`
  and `mutants` pass. The project's
  own scripts pass: unmoved share 99.45% (at least 97%; 129 cells moved,
  300 removed), SLVT share 19.47%, clk insertion 343.7 ps at SS with
  62.4 ps skew, chains and scan flush.
  The hand-off views of this database (`make handoff-views
  BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco`) were
  written: 13 of 13 sessions passed, and their SS setup report reads
  -74.83 ps as sign-off does, so they serve floorplanning and pin checks at
  the top, not timing sign-off. The release bars on the same database
  (`signoff run signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco
  --release`) give `SIGNOFF FAIL doorway_txs_eco (not signed off): 27
  passed; failed: slack, clocks, electrical`: the record check passes (18
  of 18 figures within tolerance), and the open items fail there, since the
  release bars allow nothing open.
- Run r17 (commit 7103ce2, [runs/r17_eco_post.rst](runs/r17_eco_post.rst),
  picture `runs/r17_final.png`): the level's own repairs on r16's routed
  database (`make eco-post`, `eco/post_route.tcl`; plan, section "Repairs
  on the routed database"). It moved 27 new flops to 4 new clock leaves
  and 3 to nearer leaves, repaired slew, setup (15 ps margin) and hold
  (5 ps) in three rounds on merged parasitics (r16's extraction for every
  net that keeps its wires), sized up the one driver that the resizer left
  over the slew limit, and routed the 107 changed nets among the wires
  that stay (0 violations after 8 passes, 1 h 38 min at 12 threads, 39.5 GB).
  `make signoff-eco THREADS=12 SIGNOFF_ARGS=--record` gives `SIGNOFF OPEN
  doorway_txs_eco (not signed off): 28 passed; open: clocks`: setup at SS
  +5.3 ps and hold at FF +3.9 ps in both modes, data slew and capacitance
  pass at every corner, and `frozen`, `rtl`, `equiv`, `gatesim`, `lvs`,
  `drc`, `routing`, `ir`, `power`, `bench`, `coverage` and `mutants` pass.
  The one open item is clock slew at TT: 67.25 ps on 9 of 12,964 register
  clock pins (r16: 107.0 ps on 37), none of them a new flop: 7 on the
  selector's gated bypass clock net, a frozen net that the edit stage left
  without its wires, and 2 on a leaf whose driver's input net was routed
  again when a new leaf joined it. The project's own
  scripts pass (9 of 9): unmoved share 99.45% (130 moved, 300 removed),
  SLVT share 19.48%, clk insertion 342.0 ps at SS with 61.4 ps skew (66.8 ps
  at FF), chains and scan flush.
  The hand-off views of this database (`make handoff-views
  BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco THREADS=4`,
  SPEF from `final.spef`): 13 of 13 sessions passed, with SS setup
  +5.26 ps and FF hold +3.90 ps in func, as sign-off gives.
  The release bars on the same database (`signoff run
  signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco --release`)
  give `SIGNOFF FAIL doorway_txs_eco (not signed off): 29 passed; failed:
  clocks`: the record check passes (18 of 18 figures within tolerance),
  and the open clock-slew item fails there, since the release bars allow
  nothing open.
- Run r18 (commit 37fc88d, [runs/r18_eco_post.rst](runs/r18_eco_post.rst)):
  the post-route stage with two more rules (plan, section "Repairs on the
  routed database"): a new leaf hangs on a branch, a copy of its trunk's
  driver beside it, where the trunk has no room (three branches), and a
  frozen leaf over 61 ps at SS on the ECO stage's extraction is split (the
  selector's bypass clock leaf, 64.0 ps at TT in r17, now 21.2 and 16.9 ps
  in its halves). 41 cells added, 128 nets routed again (0 violations after
  7 passes, 1 h 41 min). Sign-off: `SIGNOFF OPEN doorway_txs_eco (not
  signed off): 28 passed; open: clocks`, 2 pins over (65.97 ps), setup
  +2.3 ps, hold +4.0 ps; but the project's clock tree script failed on skew
  (82.1 ps at SS against 80), since the flops on the branches saw the clock
  24 ps early.
- Run r19 (commit 896e049, [runs/r19_eco_balance.rst](runs/r19_eco_balance.rst),
  picture `runs/r19_final.png`): r18's database after the stage `balance`
  (`make eco-balance`, `eco/clock_balance.tcl`; plan, section "Clock
  balance of the new buffers"), which gives the seven new branch and leaf
  buffers the RVT cell of the same layout, so no wire changes. `make
  signoff-eco THREADS=12 SIGNOFF_ARGS=--record` gives `SIGNOFF OPEN
  doorway_txs_eco (not signed off): 28 passed; open: clocks`: setup at SS
  +2.6 ps and hold at FF +4.4 ps in both modes, data slew and capacitance
  pass at every corner, and `frozen`, `rtl`, `equiv`, `gatesim`, `lvs`,
  `drc`, `routing`, `ir`, `power`, `bench`, `coverage` and `mutants` pass.
  The open item is clock slew at TT on 2 frozen flops of
  `clknet_leaf_30_clk_regs` (65.97 and 64.6 ps): that leaf gave up its new
  flops, so the post-route stage routed it again, mostly on M2 and M3. The
  project's own scripts pass (9 of 9): unmoved share 99.45% (130 moved, 300
  removed), SLVT share 19.47%, clk insertion 338.4 ps at SS with 57.2 ps
  skew (63.1 ps at FF), chains and scan flush. Its hand-off views: 13 of
  13 sessions passed (SS setup +2.60 ps, FF hold +4.36 ps in func). Its
  release bars (`signoff run signoff/doorway_txs_eco.toml -D
  build=build/doorway_txs_eco --release`) give `SIGNOFF FAIL doorway_txs_eco
  (not signed off): 29 passed; failed: clocks`, record 18 of 18 within
  tolerance: the open clock-slew item fails there, since the release bars
  allow nothing open. The frozen level's, run beside them, give `SIGNOFF
  PASS doorway_txs: 29 passed` (doc/release.rst, release 1.1).
- Run r20 (commit 989a72e, [runs/r20_eco_split.rst](runs/r20_eco_split.rst),
  picture `runs/r20_final.png`): the post-route stage also splits a leaf
  that gives up its new flops there, where it read over the split limit
  (61 ps at SS) with them, since the router takes such a leaf again on the
  signal layers (plan, section "Repairs on the routed database"). Two
  leaves were split (`clknet_leaf_30_clk_regs`, r19's 2 pins over, now
  18.9 and 38.9 ps at TT in its halves, and `clknet_leaf_9_clk_regs`); 48
  cells added, 140 nets routed again (0 violations, 1 h 12 min of routing
  at 12 threads). `make signoff-eco THREADS=10 SIGNOFF_ARGS=--record`,
  after the two clock-slew rows were taken out of `signoff/pending` (the
  first run failed only on them: nothing failed under them), gives
  `SIGNOFF PASS doorway_txs_eco: 29 passed`: setup at SS +2.0 ps and hold
  at FF +4.4 ps in both modes, clock slew passes (a reading of the
  extraction outside the project's scripts gives 57.3 ps at worst, on a
  frozen leaf), and `frozen`, `rtl`, `equiv`, `gatesim`, `lvs`, `drc`,
  `routing`, `ir`, `power`, `bench`, `coverage` and `mutants` pass. The project's own scripts pass (9 of 9): unmoved
  share 99.45% (130 moved, 300 removed), SLVT share 19.47%, clk insertion
  338.4 ps at SS with 57.2 ps skew (56.5 ps at FF), chains and scan flush.
  Its hand-off views (`make handoff-views BUILD=build/doorway_txs_eco
  SIGNOFF_OUT=build/signoff-eco THREADS=4`): 13 of 13 sessions passed (SS
  setup +1.98 ps, FF hold +4.37 ps in func, as sign-off gives). Its release
  bars and the frozen level's are in doc/release.rst, release 1.2.
- Clean checkout (run r21,
  [runs/r21_clean_build.rst](runs/r21_clean_build.rst)): a clone of
  commit 2e4567e (release 1.2) ran `make signoff THREADS=8` to its end in
  two parts (3 h 2 min, stopped in the frozen level's own scripts, then
  4 h 38 min on the saved stages): `9 passed, 0 failed`, with `SIGNOFF
  PASS doorway_txs: 28 passed` and `SIGNOFF PASS doorway_txs_eco: 29
  passed` (records 18 of 18 within tolerance; `lock` not applicable in the
  clone's folder) and every own script of both levels passing. Its final
  netlists and DEFs are byte for byte those of runs r11 and r20, its GDS
  files equal by KLayout's `LayoutDiff`, and sign-off's figures equal
  those of the release bars but for the RTL simulation's run time.
- Runs r13 and r14 were stopped in their routers
  ([runs/r13_eco_overhead.rst](runs/r13_eco_overhead.rst),
  [runs/r14_eco_level.rst](runs/r14_eco_level.rst)).

The ECO level's targets against run r20 (the build of commit 989a72e, full
sign-off run and own scripts):

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, func and shift | 0 ps | +2.0 ps | r20, 989a72e |
| hold at FF, func and shift | 0 ps | +4.4 ps | r20, 989a72e |
| data slew and capacitance | 0.32 ns | pass at every corner | r20, 989a72e |
| clock slew at register pins | 60 ps at TT | pass (sign-off's `clocks` check) | r20, 989a72e |
| clock insertion, clk / axi_clk | 350 ps / 420 ps | 338.4 ps / 311.4 ps at SS | r20, 989a72e |
| clock skew | 80 ps | 57.2 ps at SS, 56.5 ps at FF (clk); 3.8 ps (axi_clk) | r20, 989a72e |
| standard cells unmoved | at least 97% | 99.45% | r20, 989a72e |
| SLVT share | at most 28% of cells | 19.47% | r20, 989a72e |
| static IR drop | 3% | 2.73% (17.2 mV) | r20, 989a72e |
| power (workload, SS) | no limit | 88.7 mW | r20, 989a72e |
| outline, pins, pin order | as the frozen design | kept (sign-off's `frozen` check) | r20, 989a72e |
| router violations, DRC, LVS | 0, sign-off | 0, pass, pass | r20, 989a72e |
| dequeue / enqueue cycles per descriptor, idle latency | 2.0 / 2.0 / 12 cycles | 2.0 / 2.0 / 10 | r20, 989a72e |

FLOWS is 48: the first synthesis at 64 flows gave 90,031 cells, so the sizing
rule takes the low end of the accepted range (run r01). The planned size is
about 77,500 cells at FLOWS = 48; the cell counts of each RTL, with their
runs, are in the plan's section "Sizes and margins".

Open deviation from ideal WF2Q+: a flow whose head is picked while its next
descriptor is still in the enqueue pipeline leaves the lists for at most two
slots, and that descriptor starts with `max(V, F_last)` instead of `F_last`.
In the mixed-length case (DR-1) flow 0 gets 76.97% of the slots and 12.48% of
the bytes both in the pipelined model and in ideal WF2Q+, so that case shows no
effect.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `txs_pkg.sv` holds FLOWS and the widths |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model in Python and the case generator |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks: floorplan and scan targets, scan flush, clock tree, SLVT share, utilization |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records with report excerpts and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with slang, Verilator, Icarus
Verilog, KLayout with its Python module, and Python 3. CI preloads jemalloc
(Debian's libjemalloc2, which `.ci/run` installs when it is missing) for the
flow's stages. Only the ASAP7 kit is used.

## Commands

The test command is `make ci` (what `.ci/run` runs). It runs three lanes
side by side: the flow to a placed database with `THREADS` (8 in `.ci/run`,
with jemalloc preloaded for the flow's stages), then `signoff run --early` on
it and the floorplan and scan flop check; with `CI_CHECK_THREADS` (3), the
model checks, the proof of the tag compare, the check of the selector's tag
copies, the four-state reset simulation and
`signoff run signoff/doorway_txs.toml --only lock,design,bench,coverage,mutants`;
and, also with `CI_CHECK_THREADS`, the same `signoff run` for the ECO level
on its patched copy, the check of its increment adder, and its
`signoff run --early` on its patched netlist. The two lanes of checks run
at niceness 10 (`CI_CHECK_NICENESS`), below the flow. Each step's log is printed when
it ends, and the run ends with a line `N passed, N failed`. With 11 threads
for the flow, CI took 1,236 s and 1,307 s on the landings of commits 8542d0f
and f021c15, and a clean clone of commit 04196ec took 1,364 s (place step
1,272 s), against the aim of 20 minutes, most likely because the place
stage's parallel loops waited on cores that the checks' tools held (one
comparison, not measured further). From a clean clone of commit
e3128dc with an empty HOME and 8 threads for the flow, `.ci/run` passed 10
of 10 steps in 1,046 s (17 min 26 s; place step 956 s, of which the place
stage 706 s against 981 s before). The landing of commit 0e74c14, with the
ECO level's checks added to the one lane of checks (about 1,050 s of steps
there), took 1,440 s; those checks now run in a lane of their own. A clean
clone of commit 1dd0be2 with an empty HOME passed every step of `.ci/run`
but one that was stopped from outside (eco-function, which then passed
alone in the same clone), while the machine also ran a sign-off, so its
time (1,481 s) says nothing about the aim. The landing of commit 4c01145,
with the two lanes of checks at 3 threads each, took 1,395 s. The checks'
lanes hold about 300 s and 750 s of steps and end well before the flow's
lane, so the flow most likely still waits on cores that they hold; they
now run at a lower priority than the flow (commit 37fc88d). A clean clone
of commit 896e049 with an empty HOME then passed 11 of 11 steps of
`.ci/run` in 1,201 s (20 min 1 s; place step 1,119 s, of which synthesis
180 s and the place stage 866 s; the lanes of checks ended after 282 s and
749 s), while for its first 8 minutes the machine also ran a release-bars
run of 3 threads; that run's share of the time was not measured. The
landings of commits 6d55c98 and def702e (the same steps) took 1,075 s
and 881 s.

`make signoff` builds every result from a clean checkout to GDS, runs the full
`signoff run` on it and then the project's own scripts, then builds the ECO
level from the frozen final database and does the same for it (with the
unmoved share), and ends with the same kind of line. It takes hours (7 h 40 min for
release 1.2 from a clean checkout, run r21) and runs outside CI. `THREADS` sets the thread
count of every stage of the frozen flow and of the checks, and `ECO_THREADS` (12) that of the ECO level's
stages; a run repeats exactly only at the same counts.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into `build/doorway_txs/synth.v` |
| `make floorplan`, `scan`, `pdn`, `place` | the project's stages, each writing its database |
| `make cts` | the clock trees, the constraints read again, and repair |
| `make stitch` | the eight scan chains, stitched by leaf and location, and their hold repair |
| `make route` | global and detailed routing, repair, extraction |
| `make eco` | repair of the last violations on the routed database (threshold swaps first), only the changed nets routed again, extraction; `finish` takes its database |
| `make finish`, `gds` | fill, the final database, DEF and netlist; the GDS streamed with KLayout |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan flop targets |
| `make check-chains` | traces the eight chains of the stitched design |
| `make function` | the function checks of the sign-off with mutants and coverage |
| `make model` | the model's own checks and `gen_cases.py --check` |
| `make four-state` | the four-state reset simulation in Icarus |
| `make compare-proof` | the SAT proof that the tag compare tree equals the modulo compare, and its self-test |
| `make copies-check` | the bench runs with a checker on the selector's tag copies |
| `make scan-flush`, `scan-flush-self-test` | the scan shift simulation of every chain of the final netlist, and its self-test |
| `make clock-tree` | insertion delay and skew of both clocks at SS and FF |
| `make slvt-share`, `utilization` | the SLVT share of the cells and the utilization against the floorplan |
| `make signoff` | all of the above from the final database, with the full sign-off run |
| `make eco-level` | the ECO level in `build/doorway_txs_eco`: patched copy (`eco-source`), its synthesis (`eco-synth`), the netlist edit (`eco-netlist`), placement and setup repair of the new cells with the changed nets' wires taken off, and those of nets with a frozen wire point on a router worker's edge inside a pin (`eco-edit`), then the frozen flow's ECO stage (repair and routing of the changed nets), the level's repairs on that routed database in `post/` (`eco-post`: new flops' clock leaves and branches, split of frozen leaves over the limit and of leaves that give up their new flops, slew, setup and hold on the extraction, changed nets routed again), the RVT cells for the new clock buffers in `balance/` (`eco-balance`), finish and GDS stages, at `ECO_THREADS` (12) |
| `make signoff-eco` | the ECO level's sign-off run and own scripts, with the unmoved share |
| `make eco-function`, `eco-early` | the ECO level's checks in CI |
| `make eco-fault-trials` | the nine faults of `eco/faults/`, each in its own patched copy, against four of the level's bench runs (not in CI) |
| `make handoff` | the hand-off views of both final databases in each level's `handoff` folder (after `make signoff`); `make handoff-views BUILD=...` one |
| `make unmoved-share START_DB=... DB=...` | the share of the start database's standard cells left in place (the ECO's 97% target) |

A stage reruns only when the sha256 of its inputs or its settings changes.
`build/` may be a link to a cache folder; it is not committed. `BUILD` names
another build folder, and `make signoff-run BUILD=...` passes it to the
sign-off configuration.
