Doorway-TXS ports and registers
===============================

Doorway-TXS takes transmit descriptors from the host queue manager on the
enqueue port and hands them to the MAC on the dequeue port in WF2Q+ order.
Weights, flow enables, the per-packet overhead and counters are reached over
a 32-bit AXI4-Lite port. This page gives what can be seen at the ports. The
scheduling rules and the cycle timing behind them are in the plan
(Doorway-TXS specification). The page describes the database with the
per-packet overhead ECO. The frozen database differs only where this page
says so.

Ports
-----

All ports are sampled and driven on the rising edge of their clock.

==================  =====  ======  =========  ==========================================
port                dir    width   clock      use
==================  =====  ======  =========  ==========================================
``clk``             in     1                  core clock, 850 MHz
``axi_clk``         in     1                  register clock, 425 MHz, divided from clk
``rst_n``           in     1       async      core reset, active low
``axi_rst_n``       in     1       async      register port reset, active low
``enq_valid``       in     1       clk        descriptor offered
``enq_ready``       out    1       clk        descriptor can be taken
``enq_desc``        in     38      clk        {flow[37:32], length[31:18], handle[17:0]}
``deq_valid``       out    1       clk        descriptor offered to the MAC
``deq_ready``       in     1       clk        MAC takes the descriptor
``deq_desc``        out    38      clk        same layout as enq_desc
``s_axi_awvalid``   in     1       axi_clk    write address valid
``s_axi_awready``   out    1       axi_clk
``s_axi_awaddr``    in     12      axi_clk    byte address
``s_axi_wvalid``    in     1       axi_clk    write data valid
``s_axi_wready``    out    1       axi_clk
``s_axi_wdata``     in     32      axi_clk
``s_axi_wstrb``     in     4       axi_clk
``s_axi_bvalid``    out    1       axi_clk    write response
``s_axi_bready``    in     1       axi_clk
``s_axi_bresp``     out    2       axi_clk    OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in     1       axi_clk    read address valid
``s_axi_arready``   out    1       axi_clk
``s_axi_araddr``    in     12      axi_clk
``s_axi_rvalid``    out    1       axi_clk    read data
``s_axi_rready``    in     1       axi_clk
``s_axi_rdata``     out    32      axi_clk
``s_axi_rresp``     out    2       axi_clk    OKAY (0) or SLVERR (2)
``scan_en``         in     1       both       scan shift enable, 0 in functional mode
``scan_in``         in     8       both       chain inputs (chain 7 is in the axi_clk domain)
``scan_out``        out    8       both       chain outputs, driven low until chains are stitched
==================  =====  ======  =========  ==========================================

The rising edges of ``axi_clk`` coincide with every second rising edge of
``clk``. A transfer on either stream port takes place at a rising edge of
``clk`` at which both valid and ready are high. Once valid is raised it is
held, with the descriptor unchanged, until the transfer; the block follows
this rule on the dequeue port and expects it on the enqueue port. AXI4-Lite
channels follow the AXI rules.

Descriptor
----------

==========  ======  ==============================================
field       bits    meaning
==========  ======  ==============================================
flow        37:32   flow number, 0 to 63
length      31:18   bytes, 0 to 16,383
handle      17:0    buffer handle, returned unchanged
==========  ======  ==============================================

Enqueue port
------------

Descriptors are taken in the order offered. ``enq_ready`` comes straight from
a register and rises only when at most one taken descriptor is waiting for the
scheduler, so the port takes at most one descriptor in two cycles over any
long run. It is low while ``rst_n`` is asserted (it falls in the same cycle
as the pin, without waiting for a clock edge) and during the 64-cycle state
sweep that follows each core reset.

A taken descriptor is discarded, counted in ``DISCARD_COUNT`` and flagged in
``DISCARD_FLAGS`` when its flow is disabled, when its flow number is at or
above ``FLOWS``, or when its flow already holds 64 descriptors. The host must
keep to 64 descriptors a flow, because a discarded descriptor's buffer is not
returned. A discarded descriptor never reaches the dequeue port.

Dequeue port
------------

Every descriptor that was taken and not discarded leaves once, unchanged, on
the dequeue port. Descriptors of one flow leave in the order in which they
were taken. The order between flows is WF2Q+ by the weights. On the ECO
database each descriptor is charged, and ``V`` advanced, by its wire bytes
(length plus ``OVERHEAD``), and on the frozen database by its length alone,
as given in the
specification. ``deq_valid`` comes from a register and is cleared as soon as
``rst_n`` is asserted. ``deq_ready`` reaches only the output buffer, which
holds two descriptors, so a stall of the MAC stops the scheduler two
descriptors later.

A descriptor offered to an idle flow, with the scheduler otherwise idle,
raises ``deq_valid`` 9 or 10 cycles after the cycle in which it was taken on
the enqueue port, depending on the slot phase.

Register port
-------------

The port holds one access at a time, from the ``axi_clk`` edge at which it
chooses it to its response handshake. It chooses at an edge at which it
holds none and finds an access offered, the write when a write and a read
are both offered, and raises that access's ready for the next cycle. A write
is offered when both its address and its data are valid, and takes them in
the same cycle (``s_axi_awready`` and ``s_axi_wready`` rise together).
Address bits 1:0 are ignored.

===========  ==================  ======  ========  =========================================
address      name                access  reset     contents
===========  ==================  ======  ========  =========================================
0x000        ``ID``              RO      see text  [31:16] 0x5458, [15:8] version (2 on the ECO database, 1 on the frozen one), [7:0] FLOWS
0x004        ``STATUS``          RO      0         [0] ready: the sweep has ended
0x008        ``DISCARD_FLAGS``   RW1C    0         [0] disabled flow, [1] flow out of range, [2] flow full
0x00C        ``OVERHEAD``        RW      20        [5:0] per-packet overhead in bytes, on the ECO database (the frozen database reads zero and ignores writes)
0x010        ``ENQ_COUNT``       RO      0         descriptors taken and not discarded, modulo 2^32
0x014        ``DEQ_COUNT``       RO      0         descriptors sent on the dequeue port, modulo 2^32
0x018        ``DISCARD_COUNT``   RO      0         descriptors discarded, modulo 2^32
0x020        ``ENABLE0``         RW      all ones  flow enables 0 to 31
0x024        ``ENABLE1``         RW      all ones  flow enables 32 to 63 (bits of flows at or above FLOWS read 0)
0x100+4*f    ``WEIGHT[f]``       RW      0x100000  reciprocal weight of flow f, unsigned 7.14 in bits 20:0
===========  ==================  ======  ========  =========================================

Other addresses below 0x100 are reserved: they read as zero, ignore writes
and answer OKAY. A write to an RO register, or to ``OVERHEAD`` on the frozen
database, has no effect and is answered OKAY. The response is SLVERR, with no
effect and read data zero, for:

- an address at or above 0x200;
- a ``WEIGHT`` register of a flow at or above ``FLOWS``;
- a ``WEIGHT`` write whose ``s_axi_wstrb[2:0]`` is not all ones;
- an ``OVERHEAD`` write that finds a descriptor held, by the rule below,
  whatever its strobes (ECO database);
- any access while the core is in reset or in its state sweep (``STATUS``
  bit 0 low), and an access that was in flight when the core reset asserted.

Flop registers take the bytes whose strobe is set. ``WEIGHT`` bits 31:21 and
``OVERHEAD`` bits 31:6 are ignored on writes and read as zero. Reserved fields
read as zero.

Every access that reaches the core, out of its reset and sweep, is taken by
the core in the cycle from ``E + 2`` to ``E + 3``, where ``E`` is the ``clk``
edge that takes its address (and data). A read returns the value held in
that cycle, a write to a flop register takes effect at its end, and the
response rises at ``E + 4``. A ``WEIGHT`` access that the list above does not
refuse uses the weight memory in the first cycle that starts at ``E + 3`` or
later in which no descriptor reads it (specification, section "Weight memory
arbitration"), and a ``WEIGHT`` write takes effect at the end of that cycle.
Its response rises at the first ``axi_clk`` edge at least one ``clk`` edge
(write) or two (read) after that cycle ends, which is ``E + 6`` when that
cycle is the one from ``E + 3`` to ``E + 4``.

On the ECO database with 48 flows, ``ID`` reads 0x54580230. A core reset sets
``OVERHEAD`` to 20 with the other registers, and a reset of the register port
alone keeps its value. A write to ``OVERHEAD`` is refused while a descriptor
is held, by the rule of the specification (section "Per-packet overhead
(ECO)"). The table below gives the outcome at the ports in ``clk`` edges
counted from ``E``, and the core judges the write in the cycle from ``E + 2``
to ``E + 3``. The one exception is the first access after a reset of the
register port that left a forwarded ``WEIGHT`` access in the core, which waits
until that access is done. For such a write ``E`` stands for the edge two
before the cycle in which the core takes it, and ``s_axi_bvalid`` rises at the
first ``axi_clk`` edge after that cycle ends.

Outcomes where requests meet
----------------------------

+----------------------------------------------+------------------------------------------------------------+
| case                                         | outcome                                                    |
+==============================================+============================================================+
| enqueue to a flow in the slot that dequeues  | the flow's count goes 1, 0, 1 and the new descriptor is    |
| its last descriptor                          | listed as a new head; it is never stranded                 |
+----------------------------------------------+------------------------------------------------------------+
| enqueue to a flow whose head is being picked | the descriptor follows the picked one; it never overtakes  |
| while the descriptor is still in the         | an older descriptor of its flow                            |
| pipeline                                     |                                                            |
+----------------------------------------------+------------------------------------------------------------+
| weight write against a weight read of the    | the weight memory serves one access a cycle, and the       |
| same flow                                    | register port only takes cycles that no descriptor needs;  |
|                                              | a descriptor uses the weight that the memory holds in the  |
|                                              | cycle of its read. The write's cycle is given under        |
|                                              | Register port                                              |
+----------------------------------------------+------------------------------------------------------------+
| ENQ_COUNT, DEQ_COUNT or DISCARD_COUNT read   | the read returns the value before the increment            |
| in the cycle of an increment                 |                                                            |
+----------------------------------------------+------------------------------------------------------------+
| DISCARD_FLAGS clear in the cycle that sets   | the flag stays set                                         |
| the same flag                                |                                                            |
+----------------------------------------------+------------------------------------------------------------+
| enable write against a descriptor of that    | the descriptor is judged by the enable as it stands in its |
| flow                                         | acceptance cycle                                           |
+----------------------------------------------+------------------------------------------------------------+
| OVERHEAD write while a descriptor is held,   | SLVERR, no effect. This is certain when a descriptor that  |
| on the ECO database                          | was taken and not discarded at edge E - 1 or earlier is    |
|                                              | still unsent after edge E + 1                              |
+----------------------------------------------+------------------------------------------------------------+
| OVERHEAD write with the block empty, on the  | OKAY, the new value is stored. This is certain when every  |
| ECO database                                 | descriptor that was taken and not discarded at edge E - 1  |
|                                              | or earlier was sent at edge E + 1 or earlier, and none is  |
|                                              | taken and not discarded at edge E or E + 1. Every          |
|                                              | descriptor sent after edge E + 1 is charged with the new   |
|                                              | value, and its pick advances V by it                       |
+----------------------------------------------+------------------------------------------------------------+
| OVERHEAD write that meets an enqueue, on the | either answer, by the slot phase and by whether another    |
| ECO database, where neither row above        | descriptor waits ahead of the new one. The answer is       |
| applies                                      | binding as in the two rows above. This row applies when    |
|                                              | every descriptor that was taken and not discarded at edge  |
|                                              | E - 1 or earlier was sent at edge E + 1 or earlier, and    |
|                                              | one taken at edge E or E + 1 is not discarded              |
+----------------------------------------------+------------------------------------------------------------+
| access during a core reset or sweep          | SLVERR, no effect                                          |
+----------------------------------------------+------------------------------------------------------------+
| access in flight when the core reset reaches | SLVERR, presented at the first axi_clk edge after edge 2;  |
| the core (edge 2, see Resets)                | a write may or may not have been done, and the core reset  |
|                                              | then restores every register anyway. One answered at or    |
|                                              | before edge 2 keeps the core's response                    |
+----------------------------------------------+------------------------------------------------------------+
| access in flight when axi_rst_n asserts      | the response is lost; a write may or may not take effect   |
|                                              | in the core. Configuration and traffic are otherwise kept. |
|                                              | A WEIGHT access that was forwarded still completes in the  |
|                                              | core, and the next access waits until it has               |
+----------------------------------------------+------------------------------------------------------------+
| first access after either reset ends         | served normally, from the edge given under Resets          |
+----------------------------------------------+------------------------------------------------------------+

Resets
------

Both resets are asynchronous at the pins and active low.

- ``rst_n`` must be held low for at least 4 ``clk`` cycles. It clears the
  scheduler, every queue, the counters and the flags, returns the enables to
  all ones and, on the ECO database, ``OVERHEAD`` to 20, sets ``V`` to zero,
  and starts a 64-cycle sweep that clears the flow state memory
  and writes every weight to 64.0 (0x100000). ``enq_ready`` stays low until
  the sweep ends; the first cycle with ``enq_ready`` high is a B cycle of the
  slot (see the specification). The sweep ends at the 66th ``clk`` edge
  after the first edge that finds ``rst_n`` high, where ``enq_ready`` rises
  and ``STATUS`` bit 0 is set. An access whose address is taken at the edge
  before that one, or later, is served normally.
- ``axi_rst_n`` must be held low for at least 4 ``axi_clk`` cycles. It clears
  the register port and the transfer of the access in flight. The core keeps
  its configuration and its traffic. After its release the port takes an
  address from the fourth ``axi_clk`` edge after the first ``axi_clk`` edge
  that finds ``axi_rst_n`` high.
- Either pin may be asserted at any time and in any order. The port handshake
  outputs of a domain (``enq_ready`` and ``deq_valid`` for ``rst_n``;
  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
  ``s_axi_rvalid`` for ``axi_rst_n``) fall as soon as its pin is asserted.

Edges of ``clk`` are counted from edge 0, the first rising edge of ``clk`` at
which ``rst_n`` is low. The core reset acts at edge 2. A response that rises
at an ``axi_clk`` edge up to and including edge 2 is the core's own answer.
From the first ``axi_clk`` edge after edge 2 (edge 3 or edge 4, by the phase
of the two clocks) until the edge before the sweep ends, the register port
answers every access itself with SLVERR and read data zero. An access whose
address was taken before that edge and that has no response yet gets
``s_axi_bvalid`` or ``s_axi_rvalid`` at that edge. An access whose address is
taken at that edge or later gets it at the next ``axi_clk`` edge.
