Doorway-TXS release notes
=========================

Release 1.2
-----------

Release 1.2 is commit 2e4567e of ``main``: release 1.1 with the ECO
level's database of run r20 in place of run r19's. The frozen design, its
database and its sign-off are those of release 1.0. Commits after it change
only records and documents, and each names what it changes.

=====================  ============================  ==============================  ==============================================
level                  database                      sign-off                        verdict
=====================  ============================  ==============================  ==============================================
``doorway_txs``        ``build/doorway_txs``         run r11 (commit ccabc96),       ``SIGNOFF PASS doorway_txs: 28 passed``:
(frozen)                                             runs/r11_signoff.rst            signed off
``doorway_txs_eco``    ``build/doorway_txs_eco``     run r20 (commit 989a72e),       ``SIGNOFF PASS doorway_txs_eco: 29 passed``:
(ECO)                                                runs/r20_eco_split.rst          signed off
=====================  ============================  ==============================  ==============================================

Both levels are **signed off**, and ``signoff/pending`` is empty. What
changed in the ECO level since release 1.1: the post-route stage also
splits a leaf that gives up its new flops there, where it read over the
split limit with them, since the router takes such a leaf again on the
signal layers (run r20; plan, section "Repairs on the routed database").
Against r19: clock slew at TT passes (r19: 65.97 ps on 2 pins against
60 ps), setup +2.0 ps (r19: +2.6), hold +4.4 ps (+4.4), clk skew 57.2 ps at
SS (57.2) and 56.5 ps at FF (63.1), insertion 338.4 ps (338.4), unmoved
share 99.45% as before, 48 cells added by the post-route stage (41).

Release bars and hand-off views of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ECO level, on run r20's database: ``signoff run
  signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco --release -j 6
  --out build/signoff-eco-release``, with the sign-off configuration,
  pending list and record of the release commit, gives ``SIGNOFF PASS
  doorway_txs_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults`` (record 18 of 18 figures within tolerance).
- frozen level, on run r11's database, in the same hour: ``signoff run
  signoff/doorway_txs.toml -D build=build/doorway_txs --release -j 3 --out
  build/signoff-release-1.2`` gives ``SIGNOFF PASS doorway_txs: 29
  passed`` (record 18 of 18).
- Hand-off views of the ECO database (run r20): ``make handoff-views
  BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco THREADS=4``,
  13 of 13 sessions passed (SS setup +1.98 ps, FF hold +4.37 ps in
  ``func``, as sign-off gives), with the SPEF from the level's
  ``final.spef``. The frozen database's views are release 1.0's.

Clean-checkout build of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone of commit 2e4567e in a cache folder of its own ran ``make signoff
THREADS=8`` to its end (run r21, runs/r21_clean_build.rst), in two parts:
from Dec 27, 18:20 to 21:22, stopped in the frozen level's own scripts, and
from 21:39 to Dec 28, 02:17 on the saved stages (7 h 40 min in all). It
ends with ``9 passed, 0 failed``: ``SIGNOFF PASS doorway_txs: 28 passed``
and ``SIGNOFF PASS doorway_txs_eco: 29 passed``, each with the record
check 18 of 18 within tolerance (``lock`` not applicable in that folder,
which has no lock of the limits beside it), and every own script of both
levels passes (clk skew 46.0 and 57.2 ps at SS, unmoved share 99.45%). Its
final netlists and DEFs are byte for byte those of runs r11 and r20, its
GDS files equal them by KLayout's ``LayoutDiff``, and of sign-off's
figures only the RTL simulation's run time differs from the release bars'.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- CI time: the landings of commits 6d55c98 and def702e took 1,075 s and
  881 s against the 20-minute aim; a clean clone of commit 896e049 took
  1,201 s beside a 3-thread run.
- The weaknesses listed in the records of runs r20 and r21, sections "What
  is left", and in the verification page's known gaps of the ECO level.


Release 1.1
-----------

Release 1.1 is commit 103611f of ``main``: release 1.0 with the ECO
level's database of run r19 in place of run r17's. The frozen design, its
database and its sign-off are those of release 1.0. Commits after it change
only records and documents, and each names what it changes.

=====================  ============================  ==============================  ==============================================
level                  database                      sign-off                        verdict
=====================  ============================  ==============================  ==============================================
``doorway_txs``        ``build/doorway_txs``         run r11 (commit ccabc96),       ``SIGNOFF PASS doorway_txs: 28 passed``:
(frozen)                                             runs/r11_signoff.rst            signed off
``doorway_txs_eco``    ``build/doorway_txs_eco``     run r19 (commit 896e049),       ``SIGNOFF OPEN``: 28 passed; open:
(ECO)                                                runs/r19_eco_balance.rst        clocks (not signed off)
=====================  ============================  ==============================  ==============================================

What changed in the ECO level since release 1.0: the post-route stage hangs
new clock leaves on branches (copies of the trunk drivers) where a trunk
has no room and splits frozen leaves over the limit (run r18), and a clock
balance stage gives the new branch and leaf buffers the RVT cell of the
same layout (run r19), since the branches had brought their flops' clock
24 ps early (skew 82.1 ps in r18). Against r17: clock slew at TT over the
limit on 2 pins in place of 9 (65.97 ps against 67.25 ps), setup +2.6 ps
(r17: +5.3), hold +4.4 ps (+3.9), clk skew 57.2 ps at SS (61.4), insertion
338.4 ps (342.0), unmoved share 99.45% as before.

The ECO level is **not signed off**: clock slew at TT misses on 2 of its
12,964 register clock pins, both frozen flops of ``clknet_leaf_30_clk_regs``
(listed in ``signoff/pending`` with its cause). Everything else passes on
its database, sign-off and own scripts alike.

Release bars and hand-off views of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ECO level, on run r19's database: ``signoff run
  signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco --release -j 6
  --out build/signoff-eco-release``, with the sign-off configuration,
  pending list and record of the release commit, gives ``SIGNOFF FAIL
  doorway_txs_eco (not signed off): 29 passed; failed: clocks``. Its record
  check passes (18 of 18 figures within tolerance); the clock-slew item,
  open in the sign-off run, fails here, since the release bars allow
  nothing open.
- frozen level, on run r11's database, at the same time: ``signoff run
  signoff/doorway_txs.toml -D build=build/doorway_txs --release -j 3 --out
  build/signoff-release-1.1`` gives ``SIGNOFF PASS doorway_txs: 29
  passed`` (record 18 of 18).
- Hand-off views of the ECO database (run r19): ``make handoff-views
  BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco THREADS=4``,
  13 of 13 sessions passed (SS setup +2.60 ps, FF hold +4.36 ps in
  ``func``, as sign-off gives), with the SPEF from the level's
  ``final.spef``. The frozen database's views are release 1.0's: since
  they were written, that level's only flow change is the ECO stage's fix
  of commit 1e17aee, whose rerun wrote a byte-identical database.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- Clock slew at TT on the ECO database (2 pins, 65.97 ps against 60 ps).
  Four different attempts have missed it (runs r15 to r18); what limits it
  and the next attempt are in run r19's record, section "What is left".
- A full ``make signoff`` of the release commit from a clean checkout.
  Its stages in a row take about 9 h 35 min (the frozen flow to GDS about
  3 h 15 min at 8 threads, its sign-off about 30 min, the ECO level's
  stages about 5 h 20 min at 12 threads, its sign-off about 30 min; the stage logs
  of runs r11 and r16 to r19), and such a build has not been run.
- CI time against the 20-minute aim: with the checks' lanes below the
  flow's priority, a clean clone of commit 896e049 ran ``.ci/run`` in
  1,201 s (11 of 11 steps passed), 1 s over the aim, beside a 3-thread
  release-bars run for its first 8 minutes; the flow's lane (place stage
  866 s) bounds it.


Release 1.0
-----------

Release 1.0 is commit 5664adb of ``main``: the frozen design and the
ECO level with the per-packet overhead, their sign-off runs, the hand-off
views of both databases and the documents. Commits after it change only
records and documents, and each names what it changes.

Levels
~~~~~~

=====================  ============================  ==============================  ==============================================
level                  database                      sign-off                        verdict
=====================  ============================  ==============================  ==============================================
``doorway_txs``        ``build/doorway_txs``         run r11 (commit ccabc96),       ``SIGNOFF PASS doorway_txs: 28 passed``:
(frozen)                                             runs/r11_signoff.rst            signed off
``doorway_txs_eco``    ``build/doorway_txs_eco``     run r17 (commit 7103ce2),       ``SIGNOFF OPEN``: 28 passed; open:
(ECO)                                                runs/r17_eco_post.rst           clocks (not signed off)
=====================  ============================  ==============================  ==============================================

The ECO level is **not signed off**. Setup (+5.3 ps at SS), hold (+3.9 ps at
FF), data slew and capacitance, DRC, LVS, IR drop, the functional checks and
the frozen outline and pins pass on its database; clock slew at TT misses on
9 of its 12,964 register clock pins (67.25 ps against 60 ps), listed in
``signoff/pending`` with its cause. None of the 9 flops is a new one: 7 hang
on a gated clock net of the selector that lost its frozen wires in the ECO's
edit stage, 2 on a leaf whose driver's input net was routed again. The
level's own target, the share of the frozen database's standard cells still
in place, is 99.45% against at least 97%.

Release bars
~~~~~~~~~~~~

``signoff run --release`` applies the release bars, under which nothing may
stay open:

- frozen level, on run r11's database: ``signoff run signoff/doorway_txs.toml
  -D build=build/doorway_txs --release`` at commit f2aec0a gives ``SIGNOFF
  PASS doorway_txs: 29 passed`` (its record check: 18 of 18 figures within
  the tolerance of runs/signoff.csv), and again on the same database at
  commit 5664adb (``--out build/signoff-release-1.0``): ``SIGNOFF PASS
  doorway_txs: 29 passed``, record 18 of 18;
- ECO level, on run r17's database: ``signoff run
  signoff/doorway_txs_eco.toml -D build=build/doorway_txs_eco --release``
  gives ``SIGNOFF FAIL doorway_txs_eco (not signed off): 29 passed; failed:
  clocks``. Its record check passes (18 of 18 figures within tolerance);
  the clock-slew item, open in the sign-off run, fails here, since the
  release bars allow nothing open.

What chip integration gets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both databases keep the frozen outline (die 231.552 x 144.720 um), the pins
and their order. The register map is version 1 in the frozen database and
version 2, with ``OVERHEAD`` at 0x00C (reset value 20), in the ECO database
(Doorway-TXS ports and registers). ``make handoff`` writes each database's
views (GDS, netlist, SPEF per corner, SDC per mode, LEF abstract, Liberty at
SS, TT and FF, timing reports per mode and corner, IR report, pin order)
into its build folder's ``handoff`` folder; the integration notes
(Doorway-TXS integration notes) say what the four instances need.

Hand-off views, written for this release:

- frozen database (run r11): ``make handoff-views BUILD=build/doorway_txs
  SIGNOFF_OUT=build/signoff-release`` at commit 2d6ec92, 13 of 13 sessions
  passed (SS setup +2.10 ps, FF hold +0.83 ps in the timing views); no
  flow or hand-off input has changed since;
- ECO database (run r17): ``make handoff-views BUILD=build/doorway_txs_eco
  SIGNOFF_OUT=build/signoff-eco THREADS=4`` at commit 7103ce2's build, 13 of
  13 sessions passed (SS setup +5.26 ps, FF hold +3.90 ps in ``func``), with
  the SPEF from the level's ``final.spef``.

Building it
~~~~~~~~~~~

``make signoff`` builds both levels from a clean checkout and runs their
sign-off and own scripts: the frozen flow at ``THREADS`` = 8 and the ECO
level's stages at ``ECO_THREADS`` = 12, the counts at which the recorded
databases were built. A run repeats exactly only at the same counts. The
frozen route stage takes about 2 h 40 min, the ECO level's first router run
about 2 h 25 min and its post-route repairs about 2 h, so a whole build takes
most of a day. Such a build of the release commit from a clean checkout has
not been run; the recorded databases were built stage by stage in the build
folders of the runs named above, each stage rerun when its inputs' content
changed.

Open at this release
~~~~~~~~~~~~~~~~~~~~

- Clock slew at TT on the ECO database (9 pins, 67.25 ps against 60 ps).
  Three different rules for the new flops' clock leaves (runs r15, r16,
  r17) have missed it; what remains is on frozen flops whose clock nets the
  ECO routed again (run r17's record, section "What is left").
- A full ``make signoff`` of this commit from a clean checkout, to show that
  it reproduces the README's figures within the record tolerance.
- CI time: the aim is 20 minutes. The ECO level's checks now run in a lane
  of their own; the flow's lane to the placed database (about 1,050 s at 8
  threads, most of it the place stage) bounds the run.
