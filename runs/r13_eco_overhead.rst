Run r13: the per-packet overhead ECO on run r11's final database, first attempt
===============================================================================

``make eco-level THREADS=8`` of commit 744cc4e, in the build folder that
holds run r11's final database. The patched RTL was synthesized, the changed
registers' cones were copied into r11's final database and into its
synthesis netlist, and the edit stage placed the new cells and started to
route them. The router was stopped after 1 h 55 min, before it converged,
to leave time for trials of a second patch, so no ECO database,
extraction or sign-off exists from this run. An earlier
start of the same stage (commit 4de2075) was stopped after its first router
pass, because the new refill select drove all 96 loads of its bit directly.

Netlist edit
------------

The patched netlist and the frozen one are simulated on 3,072 random
patterns (register states in blocks with ones at 1/64 to 63/64, scan enable
held at 0). A patched net stands on a frozen net with the same signature.
The three retargets of ``eco/points.txt`` move ``select_time``'s loads to
``select_wire``, the front multiplier's operand to the wire length, and the
refill product's buffer trees, each from its root, to the new select. The
layout edit found wrong signatures in five rounds (31 nets barred from
standing on a frozen net) and then passed the check on four other seeds::

    registers: frozen 12815, patched 12964, new 149, gone 0
    point u_selector.select_time\[*\] -> u_selector.select_wire\[*\] (all -): 24 bits, 111 load pins moved
    point u_tag_unit.front_early_length\[*\] -> u_tag_unit.front_wire_length\[*\] (reaching ...): 14 bits, 361 load pins moved
    point u_tag_unit.refill_product\[*\] -> u_tag_unit.refill_increment\[*\] (all -): 22 bits, 2186 load pins moved
    registers with a new next state: 80
    cells added 3109 (of which registers 149), frozen cells removed 260, anchors used 700, inverted 178
    check with random seed 5: 12964 registers, outputs and memory inputs compared, 0 differ
    scan: 149 new registers stitched after their siblings

The 80 registers with a new next state are the refill length (14), the front
increment (21), the top three bits of the new head's and the successor's
finish tags and their inverted copies (12), and the register port's response
(33). The synthesis netlist got the same edit (3,079 cells added, 316
removed) and is the ECO level's reference netlist.

Placement and routing
---------------------

All 142,925 fill and decap cells were removed; the 3,109 new cells were
placed at the mean place of the cells they share nets with and legalized
with every other cell locked (largest move 14.5 um). The repair of slew,
capacitance and fanout on the placement estimate added 319 buffers on 86
nets and changed the threshold of 9 frozen cells. 4,679 nets lost their
wires. The router's first start stopped on a pin without access
(``DRT-1231`` on the scan enable of ``u_lookahead.g_flow[42].second_entry[46]``,
a pin that no edit touched, as in runs r10 and r12); the stage destroyed that
net's wires and started again.

========  =====================  ===========================================
pass      wall time (8 threads)  violations at its end
========  =====================  ===========================================
0         36 min                 17,051 (32.7 GB at its peak)
1         41 min                 3,069 (34.4 GB)
2         stopped at 50%         2,879, when ``DRT-1231`` hit the scan input
                                 of ``u_selector.u_start_list.entry[1155]``
0, again  stopped at 30%         8,296, when it was stopped for those trials
========  =====================  ===========================================

The second ``DRT-1231`` came in the middle of a pass, on a scan input whose
net the stitching had changed. The stage's retry destroyed that net's wires
and started both routers again, from the wires that the stopped pass had
left. The router was stopped after 1 h 55 min of wall time.

As in runs r10 and r12, every pass opens every tile of the die, so the ECO's
routing costs about as much as the full route's passes (29 to 47 minutes in
run r11).

Timing on the placement estimate
--------------------------------

The routing was not finished, so there is no extracted timing. Trial
sessions placed the edit as the stage does and timed it with the placement's
wire estimate on every net, frozen nets included. On run r11's own final
database the same estimate gives -13.9 ps (sign-off: +2.1 ps), so it reads
about 16 ps pessimistic there.

=======================================  ==========  =========================================
edit                                     worst (ps)  worst endpoint
=======================================  ==========  =========================================
this run (commit 744cc4e), after the     -902.2      ``refill_length[13]``
slew and fanout repair
second patch, after the same repair      -808.3      ``refill_length[13]``
second patch, after a setup repair on    -187.5      ``front_land_increment[18]`` (TNS
the estimate (484 frozen cells resized)              -38.6 ns)
third patch and ``eco/edit.tcl`` of      -732.0      ``refill_length[13]``
the landing commit, to the router,
after the slew and fanout repair
the same, after the stage's setup        -168.5      ``refill_length[13]`` (TNS -11.8 ns,
repair (464 frozen cells resized)                    427 endpoints); 5,596 nets to route
=======================================  ==========  =========================================

Three causes were read from this run's paths:

- The refill wire length (``bank_length + overhead``) is a ripple sum in the
  patched synthesis, behind the bank word that arrives late (208.7 ps of
  slack in run r11).
- The second multipliers, written as ``w + ((r * w) >> 14)``, became a
  multiplier and a separate ripple adder, slower than the main multiplier
  they stand beside (-620.2 ps at bit 20 of L1 behind the refill).
- The live bit 21 made the copied cones of the top three finish-tag bits
  full ripple adders from bit 0, because the frozen sums are merged with
  their selects and reset gating and have no net of their own.

The second patch, committed with this record, answers each: the refill
wire length is a carry-select sum of the low six bits and the high bits plus
one; each second multiplier is one 7 x 21 multiply,
``((2^14 + r) * w) >> 14``; and bit 21 is added after the frozen finish
tags' reset choice, which the patch keeps as a net, so that only a three-bit
increment of the top bits is new. Its bench passes (every run of the ECO
level's design file), and its edit copies 3,127 cells and removes 257, with
the random check passing on four seeds. Its worst paths after the setup
repair on the estimate were still in the copied cones: the front increment
(-187.5 ps) ran through a copy of the front multiplier's last stages, since
the frozen product exists only merged with its reset gating, and the
successor's top bits (-147.6 ps), the refill wire length (-135.3 ps) and the
refill select into L1 (-124.5 ps) followed. A third patch keeps the front
product's reset choice as a net too, so that only the select after it is
new. With it, the edit stage of the landing commit, run to the router (it
now reads the constraints with the built tree's propagated clocks, as the
ECO stage does; before, its repair saw ideal clocks), leaves -168.5 ps on
the estimate, worst on the refill wire length and the successor's top bits.
The third patch's bench passes (signoff's bench check, 16 of 16 items).

Next
----

The third patch and the edit stage's setup repair before routing
(``eco/edit.tcl`` of the landing commit) have not been routed. Before the
router runs again:

- read the remaining paths of the estimate (the refill wire length behind
  the bank word, the successor's and new head's top bits, the refill select
  into L1 and L2), and route only once the estimate is within the margin
  that run r11's own estimate shows;
- the router's pass costs 36 to 41 minutes at 8 threads whatever the number
  of nets, and a pin without access can stop it mid-pass, so the ECO
  database needs about three hours of routing as the stage stands.

The record has no layout picture, since the stage writes its database only
after routing. Nothing of this run counts for the ECO level's targets: no database, no
sign-off, no unmoved share. At the edit stage all 78,428 standard cells of
run r11's final database but the 260 removed ones were still in place
(99.67%), before any ECO-stage repair.
