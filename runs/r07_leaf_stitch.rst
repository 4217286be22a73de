Run r07: the clock tree before the scan chains, chains in leaf order
====================================================================

The frozen RTL (commit dc3141a), placed at THREADS = 4 in a build folder of
its own, taken through the clock tree and scan stitch stages of commit
d768999 at THREADS = 4. The run stops at the stitched database: it compares
the new stage order and the clock slew repair with the clock tree of run r05
before routing. Figures are the placement's estimate.

Scan chains
-----------

Each chain takes the flops of one leaf one after another. The stitch stage
printed::

    chain 0  clk      1803 flops   167 leaf changes
    chain 1  clk      1803 flops   181 leaf changes
    chain 2  clk      1803 flops   169 leaf changes
    chain 3  clk      1804 flops   160 leaf changes
    chain 4  clk      1803 flops   163 leaf changes
    chain 5  clk      1803 flops   124 leaf changes
    chain 6  clk      1804 flops   203 leaf changes
    chain 7  axi_clk    96 flops     7 leaf changes

1,174 of the 12,711 links change leaf, against 10,130 of 12,701 in r05.
Hold buffers fell accordingly::

    r05  clock tree stage (chains already stitched)   6,855
    r07  clock tree stage (no chains yet)               316
    r07  stitch stage (shift paths)                     321

``make check-chains`` traced all eight chains and every one of the 12,719
flops.

Clock tree
----------

After the tree, 15 tree buffers became BUFx16f and the two first-level nets
of the ungated register tree (17 and 23 leaves, 230 and 298 ps on the
estimate once the leaves were upsized) were split into 4 groups each. The
own clock script on the clock tree stage's database::

    run  corner  clock  min ps  mean ps  max ps  skew ps
    r05  ss      clk    302.6    339.7   374.4    71.8
    r07  ss      clk    309.1    339.9   363.2    54.1
    r07  ff      clk    209.5    228.5   249.6    40.1
    r07  ss      axi_clk 330.8   331.5   332.2     1.4

The worst estimated slew at a register clock pin at SS fell from 84.1 ps
(r05's clock tree database, leaf ``clkbuf_leaf_17_clk_regs``) to 54.1 ps. An
intermediate try that upsized the leaves alone made the first-level nets
slower and the skew worse (88.5 ps at SS), so the split was added.

The latest sinks are now the lookahead's second entries behind their clock
gates (363.2 ps); r05's routed insertion was 19 ps below its estimate.

Timing
------

Setup with the chains on the flop outputs, after the stitch stage's repair::

    clock tree stage   worst slack max -0.05   tns max -1.33
    stitch stage       worst slack max -0.04   tns max -2.59   worst slack min 0.01

The worst setup endpoints are still the selector's pick registers. The
setup repair of these stages and of the route stage worked on the worst
endpoint alone (``-repair_tns 0``). With every violating endpoint repaired
(``-repair_tns 100 -max_iterations 100`` in the stages that follow d768999,
same placed database), the repairs printed::

    clock tree stage  WNS -46.7 ps, 103 endpoints  ->  -38.4 ps, 50 endpoints
    stitch stage      WNS -44.6 ps, 207 endpoints  ->  -32.6 ps, 53 endpoints

and the stitch stage's report read::

    worst slack max -0.03   tns max -0.81   worst slack min 0.01

Each repair took about 5 minutes at THREADS = 4.

Not run: routing and sign-off of this database. The figures above are those
of the last try before the commit, whose slew repair was the same code
written inline; the committed clock tree stage gave a byte-identical
database.
