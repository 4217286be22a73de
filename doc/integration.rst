Doorway-TXS integration notes
=============================

Doorway-TXS is hardened as one flat block in ASAP7 and placed four times on
the SmartNIC die, once for each port. Every instance is the same layout and
takes the same views: a die of 231.552 x 144.720 um with 78,446 cells and
macros in the frozen database (run r11), supply pins on M8 and M9, and signal
pins on M4 and M5. Ports and registers are described in the interface page
(Doorway-TXS ports and registers), and the design in the specification
(Doorway-TXS specification).

Databases and views
-------------------

We hand over two databases. The ECO database is the frozen one with the
per-packet overhead added (specification, section "Per-packet overhead
(ECO)"). It keeps the outline, the pins and the targets, so everything on
this page applies to both, except the figures measured on the frozen
database. The frozen database is signed off by run r11, with setup at
+2.1 ps at SS and hold at +0.8 ps at FF in both modes. The ECO database is
signed off by run r20 (sign-off's verdict ``SIGNOFF PASS``), with setup at
+2.0 ps at SS and hold at +4.4 ps at FF in both modes, and clock slew, data
slew and capacitance within their limits at every corner.

==========  ==========================  ===============================================
database    build folder                ``ID`` register (48 flows)
==========  ==========================  ===============================================
frozen      ``build/doorway_txs``       0x54580130, version 1, ``OVERHEAD`` reads zero
ECO         ``build/doorway_txs_eco``   0x54580230, version 2, ``OVERHEAD`` at 0x00C,
                                        reset value 20
==========  ==========================  ===============================================

The views are written into the ``handoff`` folder of the build folder, each
view or corner in an OpenROAD session of its own:

.. code-block:: sh

   make signoff        # both levels; sign-off output in build/signoff and build/signoff-eco
   make handoff        # both databases
   make handoff-views BUILD=build/doorway_txs_eco SIGNOFF_OUT=build/signoff-eco   # one database

The IR-drop reports are copied from the sign-off run of the same level, so
``SIGNOFF_OUT`` must name the output folder of the run that read that
database (``make handoff`` gives each level its own). The SPEF is the final
database's extraction: ``eco.spef`` of the frozen flow's ECO stage for the
frozen level, and ``final.spef`` (the extraction of the ECO level's repairs
on its routed database, which the clock balance stage's cell swaps leave
valid) for the ECO level; ``FINAL_SPEF`` names another.
The hand-off fails if that run read another database. It also
fails on a missing or empty view, a pin of the abstract that differs from the
database, a Liberty view without the setup and hold arcs or the clock-to-output
arcs, outputs not ordered FF < TT < SS, a constraint query that matches nothing,
or an SDC that holds the flow's own fanout limit. On the final database of
run r11 the 13 sessions took about 13 minutes at ``THREADS=2``.

==============================  ===========================================================
file                            content
==============================  ===========================================================
``doorway_txs.gds``             layout; the three SRAM macros are empty cells
``doorway_txs.v``               final netlist, without taps, fill and decaps
``doorway_txs.spef``            extracted parasitics of the final routing
``doorway_txs_CORNER.spef``     links to ``doorway_txs.spef`` for ``ss``, ``tt`` and ``ff``
``doorway_txs_MODE.sdc``        constraints of ``func`` and ``shift`` as signed off, with
                                propagated clocks; times in ps, capacitances in fF
``doorway_txs.lef``             abstract
``doorway_txs_CORNER.lib``      timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
                                FF (0.77 V, 0 C)
``timing/MODE_CORNER.txt``      setup and hold reports of each mode at SS, TT and FF
``ir/NET.txt``                  static IR drop of ``VDD`` and ``VSS``, from the sign-off run
``ir/checks.txt``               the sign-off verdicts on power and IR drop
``pin_order.txt``               pin, edge, order along the edge, layer and position
``README.txt``                  the database's sha256 and notes on the views
==============================  ===========================================================

The platform's extraction rules hold one process corner, so one extraction
serves SS, TT and FF, and the three corner files are links to it.

Each Liberty view was written with only its own corner loaded, from the
functional constraints without a driving cell on ``clk`` and ``axi_clk``.
The clock arcs therefore start at an ideal edge on the pin, and they contain
the block's own clock insertion. Paths between ``clk`` and ``axi_clk``
registers are inside the block, so they are not in the views.

The kit ships no layout of the SRAMs, so the block's GDS holds
``fakeram7_256x32``, ``fakeregfile_64x64`` and ``fakeram7_64x21`` as empty
cells. The chip's stream-out must supply their layouts under those names.

Clocks
------

===========  ====================  ===============================================
clock        frequency             source
===========  ====================  ===============================================
``clk``      850 MHz (1.176 ns)    the port's clock spine
``axi_clk``  425 MHz (2.352 ns)    divided from ``clk`` by the port's clock unit,
                                   rising edges aligned with every second ``clk``
                                   edge
===========  ====================  ===============================================

Both clock pins sit on the south edge at the west corner, beside the port's
clock spine. The specification limits the offset between the two pins to
25 ps, in either direction and at every corner, and the chip must hold it.
The block is signed off with those 25 ps added to the uncertainty of the
paths between the clocks (95 ps setup, 33 ps hold). A larger offset can break
hold inside the block at any frequency, and chip timing on the Liberty views
cannot see it.

The insertion delays from each clock pin to the register and SRAM clock pins
were measured by ``make clock-tree`` on the extracted final database of run
r11:

===========  ======  ========  =========  ========  ========  ==================
clock        corner  min (ps)  mean (ps)  max (ps)  skew      limit (insertion,
                                                    (ps)      skew)
===========  ======  ========  =========  ========  ========  ==================
``clk``      SS      280.5     304.4      326.5     46.0      350, 80
``clk``      FF      181.4     202.4      231.6     50.2      350, 80
``axi_clk``  SS      307.7     309.2      311.1     3.3       420, 80
``axi_clk``  FF      199.4     201.2      203.1     3.7       420, 80
===========  ======  ========  =========  ========  ========  ==================

The ``axi_clk`` tree is delayed at its root so that its registers are clocked
with those of ``clk``. The chip should balance its tree to the two pins, not
to the registers inside, because the views already contain this insertion.

Hold inside the block was signed off with ``clk`` and ``axi_clk`` driven by a
BUFx4_ASAP7_75t_R at the pins, like every other input, and with the block's
own extraction. Its margin at FF is small: 0.8 ps on the frozen database and
4.4 ps on the ECO database. A slower clock edge at the pins was not timed,
and the Liberty views do not contain the paths inside the block, so chip
timing on the views cannot see a change there. The clock pins should see an
edge no slower than that driver's, and chip timing that reads the block flat
(its netlist with ``doorway_txs.spef``) should check hold inside it again.

Resets
------

Both resets are asynchronous and active low at the pins. Each is taken into
its own domain by two-stage synchronizers, so the release need not be aligned
to a clock edge.

=============  ===========  =====================================  ================
pin            domain       minimum assertion (specification)      budget outside
=============  ===========  =====================================  ================
``rst_n``      ``clk``      4 ``clk`` cycles (4.7 ns)              588 ps
``axi_rst_n``  ``axi_clk``  4 ``axi_clk`` cycles (9.4 ns)          1,176 ps
=============  ===========  =====================================  ================

- Either reset may be asserted alone, at any time and in any order. The
  handshake outputs of its domain fall as soon as the pin is asserted, at
  power-up too.
- After ``rst_n`` is released, the block sweeps its flow state and weight
  memories for 64 cycles. ``enq_ready`` stays low and the register port
  answers SLVERR to core registers until ``STATUS`` bit 0 is set.
- A reset of ``axi_rst_n`` alone aborts the register access in flight and
  keeps the configuration and the traffic.
- In scan shift both pins must be held high.

Ports and the MAC abutment
--------------------------

================================  ================================  =========  ===================
interface                         pins (centres)                    clock      budget outside
================================  ================================  =========  ===================
enqueue (``enq_*``, 40 pins)      north edge, x 110.8 to 114.5 um   clk        640 ps in and out
dequeue (``deq_*``, 40 pins)      south edge, x 115.9 to 119.6 um   clk        420 ps in and out
register (``s_axi_*``, 106 pins)  west edge, y 70.2 to 80.3 um      axi_clk    1,060 ps in and out
clocks and resets                 south edge, x 12.8 to 13.1 um
scan (17 pins)                    east edge, y 72.6 to 74.1 um      both       half the period
================================  ================================  =========  ===================

The positions come from the pin order of the final database of run r11. The
budgets are the specification's. Every input is taken as driven by a
BUFx4_ASAP7_75t_R and every output as loaded with 4 fF, and the minimum
external delay is zero on every port. The budgets count from the block's
mean clock arrival at its registers, which is how the constraints and the
sign-off read them. The Liberty views turn them into arcs from the clock
pins. Every port is registered at the edge, so no arc passes through a
memory.

The MAC abuts the south edge, where the dequeue pins sit in the centre span.
The dequeue budget leaves the MAC 420 ps (36% of the period) for its side of
each transfer, which holds only with its registers at the abutment.
``deq_valid`` and ``deq_desc`` come from the output buffer's registers, and
``deq_ready`` reaches only that buffer. The queue manager is across the die,
so the enqueue port has 640 ps (54%) outside for the chip's wires and
repeaters. The timing views of run r11's final database give the
clock-to-output at the smallest load from the clock pin:

================  =========  =========  =========
output            SS (ps)    TT (ps)    FF (ps)
================  =========  =========  =========
``deq_valid``     428.1      325.2      269.1
``enq_ready``     418.7      314.2      257.5
``s_axi_rvalid``  407.1      304.9      248.4
================  =========  =========  =========

Layout, orientation and supplies
--------------------------------

The abstract blocks every layer, M1 to M9, over the whole block outside the
pins, so the chip routes no signal and no supply across an instance. Signal
pins are on M5 on the north and south edges and on M4 on the east and west
edges.

An instance can be placed in R0, MX, MY or R180, and the abstract states
this (``SYMMETRY X Y``). It must never be turned by 90 degrees, which would
turn the gates and the pin and supply layers. With the MAC to the south, R0
and MY keep the dequeue edge towards it, and MY moves the clock corner to the
southeast. A mirrored copy needs its own origin offset, so that its M4 and
M5 pins land on the chip's 48 nm tracks.

``VDD`` and ``VSS`` are each 21 vertical straps on M9 and 13 horizontal
straps on M8, 1.6 um wide at a pitch of 10.8 um. The chip feeds the block
through the M9 straps. The supply is 0.63 V at SS and 0.7 V at TT. In the
sign-off of run r11 the workload drew 88.0 mW at SS, 72.0 mW of it in the
macros, which are taken at the specification's powers.

Static IR drop is judged at SS. The block's own drop, with ideal supplies
on its M9 straps, is 2.72% (17.1 mV) on VDD and 2.43% (15.3 mV) on VSS in the
sign-off of run r11. The specification's 3% per rail is shared between the
levels because their drops add. The chip's grid up to the block's M9 straps
therefore has 0.28% (1.8 mV) on VDD and 0.57% (3.6 mV) on VSS. That is very
little, and the split between the levels must be agreed before the chip's
grid is designed.

Scan
----

The block has full scan in 8 chains, and no chain crosses a clock. The chains
shift at 100 MHz on both clocks with ``scan_en`` at 1 and both resets held
high. ``scan_en`` must be 0 in functional mode. The scan flops (SDFH) have
only an inverted output, so every chain inverts at each flop.

=======  ===========  ===============  ================  ======
chain    clock        input            output            flops
=======  ===========  ===============  ================  ======
0 to 6   ``clk``      ``scan_in[n]``   ``scan_out[n]``   1,817
7        ``axi_clk``  ``scan_in[7]``   ``scan_out[7]``   96
=======  ===========  ===============  ================  ======

The chains hold all 12,815 flops. The lengths are those of the frozen
database of run r11, whose ``reports/scan_chains.txt`` gives the order of the
flops in each chain.

SRAM views
----------

The three SRAM macros have a typical Liberty view only. Every corner uses it
with a 10% derate, so the internal timing, the power and the IR drop are
estimates wherever they rest on a memory. The port arcs of the views do not,
because no port path passes through a memory.
