# Doorway-TXS

Doorway-TXS is the WF2Q+ transmit sequencer of one 200 GbE SmartNIC port. The
host queue manager hands it 38-bit buffer descriptors, and it releases them to
the MAC in fair-queuing order, one enqueue and one dequeue every two cycles of
an 850 MHz core clock. Per-flow queues sit in 16 queue SRAMs, flow state in a
64x64 register file and reciprocal weights in a 64x21 SRAM; the heads of all
backlogged flows are kept in a sorted list in flops. Weights, flow enables and
counters are reached over a 32-bit AXI4-Lite port at 425 MHz. The block is
built flat in ASAP7 and is placed four times on the chip.

![Routed design of the frozen RTL, run r09](runs/r09_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit dc3141a. Run
r09 is `make signoff` of commit 3c4ae4f: the whole flow to GDS at THREADS =
8, the full `signoff run` with `--record` (runs/signoff.csv), and the
project's own scripts. Function, gate-level simulation, equivalence to the
synthesised netlist and to the RTL, crossings, placement, grid, routing,
clocks (clock slew now passes), power, IR drop, DRC, LVS, parasitics,
constraints, exceptions and structure pass. Open, each in `signoff/pending`
with its figure: setup at SS, hold at FF by 0.3 ps on one scan input path,
data slew on 7 pins at FF, and clock insertion (own script). The record is
[runs/r09_signoff.rst](runs/r09_signoff.rst); the later commits change no
stage that `make signoff` runs (the ECO stage below is not in its chain).

| target | limit | measured | run, commit |
|---|---|---|---|
| dequeue cycles per descriptor (largest over runs) | at most 2.0 | 2.0 | r09, 3c4ae4f |
| enqueue cycles per descriptor (largest over runs) | at most 2.0 | 2.0 | r09, 3c4ae4f |
| idle-flow latency | at most 12 cycles | 10 | r09, 3c4ae4f |
| mutants caught | 85% all, 70% control | 86.7% / 75.0% (survivors in doc/verification.rst) | r09, 3c4ae4f |
| line and branch coverage | 90% | 100% / 100% | r09, 3c4ae4f |
| cells at first synthesis, FLOWS = 64 | planned 50,000 | 90,031 | r01 |
| cells at FLOWS = 48, frozen RTL | planned 50,000 (ceiling 100,000) | 77,488 at synthesis, 79,426 routed | r09, 3c4ae4f |
| utilization | 52% at floorplan | 51.38% (57.13% routed) | r09, 3c4ae4f |
| outline | 1.6:1 | die 231.552 x 144.720 um, core 227.232 x 140.400 um | r09, 3c4ae4f |
| SLVT share | at most 28% of cells | 23.95% | r09, 3c4ae4f |
| clock insertion, clk / axi_clk | 350 ps / 420 ps | 356.7 ps at SS (miss), 246.4 ps at FF / 327.1 ps | r09, 3c4ae4f |
| clock skew | 80 ps | 63.1 ps at SS, 47.9 ps at FF (clk); 2.1 ps (axi_clk) | r09, 3c4ae4f |
| clock slew at register pins | 60 ps at TT | 58.3 ps | r09, sign-off |
| setup at SS, func | 0 ps | -97.6 ps, 146 endpoints, TNS -3.90 ns (miss) | r09, sign-off |
| hold, func and shift | 0 ps | -0.3 ps at FF, 1 endpoint (miss) | r09, sign-off |
| data slew | 320 ps | 324.0 ps on 7 pins at FF (miss) | r09, sign-off |
| power (workload, SS) | no limit | 89.90 mW, 72.0 mW of it SRAM | r09, sign-off |
| static IR drop | 3% | VDD 2.72%, VSS 2.43% | r09, sign-off |
| global route overflow / router violations | 0 / 0 | 0 / 0 | r09, 3c4ae4f |
| DRC / LVS | sign-off | pass / pass | r09, sign-off |
| scan flush | every chain | 8 of 8 chains flushed | r09, 3c4ae4f |

Against run r06 (the first full sign-off), the chains are stitched after the
clock tree in leaf order (637 hold buffers against 6,855), the clock tree
splits the crowded leaf nets of the ungated register tree, and every setup
repair works on every violating endpoint: setup misses fell from 786
endpoints and 13.4 ns to 146 and 3.90 ns, but the worst path, the selector's
A cycle from `select_time` to the pick registers, is 21 ps worse (-97.6
against -76.6 ps). In it each 24-bit tag compare of the finish list maps to
a ripple chain of about 17 gates.

An ECO stage for the routed database is scripted (`make eco`, flow/eco.tcl)
but not yet taken by `finish`: it repairs slew, setup by sizing and hold,
locks every unchanged cell, and routes again the nets of the changed cells
and their neighbours. On r09's database (run r10) its repair estimated -51 ps
on 53 endpoints and +7 ps of hold, but its detailed routing left
15,878 violations after a first pass over the whole die and was stopped in
its second, so no ECO result is signed off.

FLOWS is 48: the first synthesis at 64 flows gave 90,031 cells, so the sizing
rule takes the low end of the accepted range (run r01). The list and lookahead
table came out larger than planned, and at 48 flows the frozen RTL has 76,032
cells.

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
Verilog, KLayout with its Python module, and Python 3. Only the ASAP7 kit is
used.

## Commands

The test command is `make ci` (what `.ci/run` runs). It runs the model checks,
the four-state reset simulation,
`signoff run signoff/doorway_txs.toml --only lock,design,bench,coverage,mutants`,
the flow to a placed database, `signoff run --early` on it, and the floorplan
and scan flop check, and ends with a line
`N passed, N failed`.

`make signoff` builds every result from a clean checkout to GDS, runs the full
`signoff run` on it and then the project's own scripts, and ends with the same
kind of line. It takes hours and runs outside CI. `THREADS` sets the thread
count of every stage; a run repeats exactly only at the same count.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into `build/doorway_txs/synth.v` |
| `make floorplan`, `scan`, `pdn`, `place` | the project's stages, each writing its database |
| `make cts` | the clock trees, the constraints read again, and repair |
| `make stitch` | the eight scan chains, stitched by leaf and location, and their hold repair |
| `make route` | global and detailed routing, repair, extraction |
| `make eco` | repair of the last timing violations on the routed database, the changed nets routed again, extraction; not yet taken by `finish` |
| `make finish`, `gds` | fill, the final database, DEF and netlist; the GDS streamed with KLayout |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan flop targets |
| `make check-chains` | traces the eight chains of the stitched design |
| `make function` | the function checks of the sign-off with mutants and coverage |
| `make model` | the model's own checks and `gen_cases.py --check` |
| `make four-state` | the four-state reset simulation in Icarus |
| `make scan-flush`, `scan-flush-self-test` | the scan shift simulation of every chain of the final netlist, and its self-test |
| `make clock-tree` | insertion delay and skew of both clocks at SS and FF |
| `make slvt-share`, `utilization` | the SLVT share of the cells and the utilization against the floorplan |
| `make signoff` | all of the above from the final database, with the full sign-off run |

A stage reruns only when the sha256 of its inputs or its settings changes.
`build/` may be a link to a cache folder; it is not committed. `BUILD` names
another build folder, and `make signoff-run BUILD=...` passes it to the
sign-off configuration.
