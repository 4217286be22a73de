Doorway-TXS runs
================

=====  ==========  ================  =========  =========  ======  ========  =====  ==============  =============================
run    commit      stage reached     WNS (ns)   TNS (ns)   hold    overflow  DRC    cell area um2   record
=====  ==========  ================  =========  =========  ======  ========  =====  ==============  =============================
r01    6550ded     synthesis         n/a        n/a        n/a     n/a       n/a    12,420.6        r01_first_synthesis.rst
r02    28a91d9     placement         +0.01      0.00       n/a     n/a       n/a    9,838.7         r02_place_flows48.rst
r03    552eb6f     placement         0.00       0.00       n/a     n/a       n/a    9,957.7         r03_place_ci.rst
r04    80ed272     detailed route    -0.07      -2.78      +0.01   0         n/a    n/a             r04_first_tree.rst
r05    0cad128     GDS               -0.077     -13.4      -0.008  0         0      12,958.6        r05_frozen_rtl.rst
r06    70d8715     full sign-off     -0.077     -13.4      +0.003  0         0      12,958.6        r06_signoff.rst
r07    d768999     scan stitch       -0.04      -2.59      +0.01   n/a       n/a    n/a             r07_leaf_stitch.rst
r08    70d8715     ECO, stopped      -0.032 *   n/a        n/a     n/a       n/a    n/a             r08_eco_trial.rst
r09    3c4ae4f     full sign-off     -0.098     -3.90      -0.000  0         0      12,313.4        r09_signoff.rst
r10    59c64de     ECO, stopped      -0.051 *   -0.9 *     +0.007  n/a       n/a    n/a             r10_eco.rst
r11    ccabc96     full sign-off     +0.002     0.00       +0.001  0         0      12,053.8        r11_signoff.rst
r12    744ed8c     ECO, stopped      -0.051 *   -0.9 *     n/a     n/a       n/a    n/a             r12_eco_changed_nets.rst
r13    744cc4e     ECO level, route  -0.902 *   n/a        n/a     n/a       n/a    n/a             r13_eco_overhead.rst
r14    2d6ec92     ECO level, route  -0.010 *   -0.1 *     n/a     n/a       n/a    n/a             r14_eco_level.rst
r15    1e17aee     ECO level, full   -0.102     -12.34     +0.002  n/a       0      12,486.7        r15_eco_level.rst
r16    72e577d     ECO level, full   -0.075     -0.64      -0.005  n/a       0      12,488.6        r16_eco_level.rst
r17    7103ce2     ECO level, full   +0.005     0.00       +0.004  n/a       0      12,493.1        r17_eco_post.rst
r18    37fc88d     ECO level, full   +0.002     0.00       +0.004  n/a       0      12,495.1        r18_eco_post.rst
r19    896e049     ECO level, full   +0.003     0.00       +0.004  n/a       0      12,495.1        r19_eco_balance.rst
r20    989a72e     ECO level, full   +0.002     0.00       +0.004  n/a       0      12,496.1        r20_eco_split.rst
r21    2e4567e     both, clean       +0.002     0.00       +0.004  n/a       0      12,496.1        r21_clean_build.rst
=====  ==========  ================  =========  =========  ======  ========  =====  ==============  =============================

Setup figures are at SS with 5% derates and the specified uncertainty, and
hold at FF. r04's figures are the global route's estimate after its repair;
its detailed route was stopped. r05's are sign-off's extracted timing of the
routed database, and its DRC figure is the router's count (the DRC deck was
not run). r06's are the full sign-off's, and its DRC figure the deck's judged
markers. r07's are the placement's estimate at the stitch stage. r08 ran the
ECO script of its record's commit on r06's routed database (commit 70d8715);
its WNS (*) is the repair's own estimate, and its routing stopped. r09's
figures are the full sign-off's (hold -0.3 ps on one endpoint); runs/signoff.csv
holds its recorded figures. r10 ran the ECO stage on r09's routed database;
its figures (*) are the repair's own estimates, and its routing was stopped.
r11's figures are the full sign-off's (setup +2.1 ps, hold +0.8 ps);
runs/signoff.csv holds its recorded figures. r12 ran the rewritten ECO
stage's routing of changed nets on r09's routed database, without the
threshold-swap step, at THREADS = 4; its figures (*) are the repair's
estimates, and it was stopped in its first router pass. r13 is the ECO
level's first run on r11's final database; its WNS (*) is the placement
estimate's after the slew and fanout repair of the edit, and its router was
stopped before it converged (3,069 violations after its second pass). r14
is its second run, with the directed patterns of the netlist edit and the
edit stage's setup rounds; its WNS and TNS (*) are the ECO stage's repair
estimates on the placement estimate, and its router was stopped before it
converged. r15 is its third run, the first with an ECO database:
its figures are the full sign-off's on that database (``SIGNOFF FAIL``, with
setup, data slew and clock slew missed), and its DRC figure the deck's
judged markers. r16 is its fourth run, on the fifth patch, with the edit
stage's repairs on merged parasitics: its figures are the full sign-off's
(``SIGNOFF FAIL``, with setup, hold, data slew and clock slew missed). r17
is its fifth, r16's stages with the level's own repairs on r16's routed
database after them: its figures are the full sign-off's (``SIGNOFF OPEN``,
clock slew at TT open on 9 pins). r18 is its sixth, with clock branches
for the new leaves and the split of frozen leaves in the post-route stage:
its figures are the full sign-off's (``SIGNOFF OPEN``, clock slew at TT
open on 2 pins; the project's clock tree script failed on skew). r19 is
r18's database after the clock balance stage: its figures are the full
sign-off's (``SIGNOFF OPEN``, clock slew at TT open on 2 pins; every own
script passes). r20 is its seventh, with the split of leaves that give up
their new flops in the post-route stage: its figures are the full
sign-off's (``SIGNOFF PASS``; every own script passes). r21 is ``make
signoff`` of release 1.2 (commit 2e4567e) from a clean checkout, both
levels: its figures are the ECO level's full sign-off's, equal to r20's
(the frozen level's equal r11's). r01 used
the working tree just before its commit; r02 used that of its commit without
the expiry change in the flow state unit.
