Run r05: the frozen RTL through placement, scan, clock tree and routing
=======================================================================

The frozen RTL (commit dc3141a) in build folder ``build/pass2``: synthesis to
the clock tree stage at THREADS = 6 with the stages of commit bff4cf1, then
``make route`` at THREADS = 8 with commit 0cad128's route stage. Detailed
routing had not converged when the work was landed, so this run has no final
database, GDS, scan flush of the final netlist or sign-off run yet. A clean
``make signoff`` repeats it at one thread count.

.. image:: r05_place.png

The picture is the placement. The finish list (yellow) fills the south half
and the lookahead table (magenta) the north-west and centre; the selector
logic (green) and the tag unit and flow state (light green) sit east of the
centre.

Synthesis and placement
-----------------------

The finish list's fourth shift source adds about 7,000 cells, so the frozen
RTL has 76,032 cells against 69,001 in r03, and the floorplan grows with it
(utilization 51.38%)::

    die                  231.552 x 144.720 um (1.600:1)
    core                 227.232 x 140.400 um (1.618:1)
    standard cells       76032
    SL   threshold cells 14013 (18.4%)
    before repair   worst slack max -0.23   tns max -11.40
    after repair    worst slack max -0.01   tns max -0.06

Scan chains: 1,803 or 1,804 flops on each of chains 0 to 6 and 96 on chain 7,
and the floorplan and scan check traced all eight (run on the same RTL at
THREADS = 4).

Clock tree
----------

The stock tree with leaf clusters of up to 40 registers within 60 um, the SRAM
clock pins on BUFx16f leaf buffers, and 11 BUFx4 at the root of ``axi_clk``::

    axi_clk balance buffers 11, mean arrival at SS clk 314.7 ps, axi_clk 311.8 ps

Timing with placement parasitics::

    before repair   worst slack max -0.09   tns max -13.07   worst slack min -0.07   tns min -20.22
    [INFO RSZ-0051] Resized 1329 instances: 5 up, 0 up match, 0 down, 1324 VT
    [INFO RSZ-0032] Inserted 6855 hold buffers.
    after repair    worst slack max -0.05   tns max -2.97    worst slack min 0.01

The worst setup endpoints are now the selector's pick registers (A cycle) and
the lookahead entries; the finish list gates no longer appear. The own clock
tree script, after repair::

    corner  clock    sinks        min ps  mean ps  max ps  skew ps
    ss      clk      12623 + 19    302.6    339.7   374.4     71.8
    ss      axi_clk     96         330.6    331.1   331.8      1.3
    ff      clk      12623 + 19    201.8    228.0   272.2     70.5
    ff      axi_clk     96         212.2    212.8   213.5      1.3

Skew is within 80 ps at both corners. Insertion on ``clk`` is 24 ps over its
350 ps limit at SS, with the start list's leaving registers latest. The
register tree carries 44 delay buffers that the tree builder added to balance
it against the clock gates' tree, and the trunk is a single repair buffer at
the pin followed by the wire to the root buffer at the centre; these are the
next things to look at. The trial RTL had 401.7 ps and 95.6 ps at SS (r04).

Utilization is 59.01% after the tree (+7.63 points over the floorplan) and
SLVT is 20.59% of the cells.

Routing
-------

Global route, with M2 at a layer adjustment of 0.5 and the rest at 0.25, had
no overflow (M2 57.1%, M3 37.2%, M4 46.0%, M5 11.5%, M6 30.4%, M7 0.6%). The
estimate read -0.10 ns (TNS -31.29 ns) before its repair and -0.06 ns
(TNS -14.96 ns) after, with 394 more hold buffers.

The detailed router's first pass took 28 minutes and left 36,452 violations,
most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   2254      0    263      0    218
    Metal Spacing      768    799      0   1728      0    973
    Short                0   2069     63    613     32    792
    eolKeepOut           0  13743      0    911      0   1119

The second pass took 48 minutes and left 7,040; the third was still running
at landing (33.6 GB). The M2 end-of-line keep-out markers come from pin
access in crowded rows. 6,855 hold buffers were added after placement, most
of them on scan shift paths (7,006 endpoints with hold violations, against
about 400 in the functional paths at global route), where neighbouring flops
sit on different leaves of the tree. Stitching the chains after the tree, in
leaf order, is expected to remove most of them; this was not tried.

Not run: the end of detailed routing, fill, GDS, the final netlist's scan
flush, the clock tree figures on extracted parasitics, and the full sign-off.
