Run r04: scan chains, clock tree and routing of the trial RTL
==============================================================

``make route`` at THREADS = 8 on the trial RTL (commit afd8be8's RTL), with the
stages of commits 9705bf7 and 80ed272: placement, scan stitching, the stock
clock tree with the SRAM clock pins on leaf buffers of the register tree, the
constraints read again, repair, and routing. Detailed routing was stopped in
its second pass after 78 minutes, so the run has no routed database, GDS or
sign-off run, and no layout picture. It decided two changes, which run r05
carries: the finish list's clock gate enables (RTL) and the balance of
``axi_clk`` against ``clk``.

Scan stitching put 1,803 or 1,804 flops on each of chains 0 to 6 and 96 on
chain 7 (``axi_clk``). The flush simulation passed on the stitched netlist of
the same RTL from an earlier placement: every chain delayed its input by
exactly its length, odd chains inverted.

Clock tree
----------

The tree builder split ``clk`` into a tree for the 260 clock gates and one for
the 705 ungated registers, built a subtree under each gate, and put 44 delay
buffers on the register tree to balance the two. A gated register was clocked
about 180 ps after its gate (at SS)::

    0.211 ^ clkbuf_leaf_6_clk/Y (BUFx8_ASAP7_75t_SL)
    0.266 ^ u_selector.u_finish_list.g_entry[40].u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    0.294 ^ clkbuf_0_u_selector.u_finish_list.g_entry[40].entry_clock/Y (BUFx16f_ASAP7_75t_SL)
    0.321 ^ clkbuf_2_3_0_u_selector.u_finish_list.g_entry[40].entry_clock/Y (BUFx12f_ASAP7_75t_SL)
    0.348 ^ clkbuf_3_7__f_u_selector.u_finish_list.g_entry[40].entry_clock/Y (BUFx16f_ASAP7_75t_SL)
    0.355 ^ u_selector.u_finish_list.entry[684]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The own clock tree script (placement parasitics, clock wires on M5)::

    corner  clock    min ps  mean ps  max ps  skew ps
    ss      clk       306.1    342.3   401.7     95.6
    ss      axi_clk   151.6    158.2   169.5     17.9
    ff      clk       203.3    229.4   286.2     82.9
    ff      axi_clk    96.4    103.6   115.5     19.1

The latest ``clk`` sinks were SRAMs of the SW group (401.7 ps) and the core
reset port synchronizer (397.8 ps). ``axi_clk`` arrived about 180 ps before
``clk``.

Timing after the tree
---------------------

Before repair the worst setup slack was -0.18 ns (TNS -9.87 ns), on the
enable of a finish list entry gate. After repair (2,979 cells changed to a faster threshold)::

    worst slack max -0.07   tns max -2.11   worst slack min 0.01
    28 endpoints  u_selector.u_finish_list.g_entry[N].u_clock_gate.u_cell/ENA
    58 endpoints  u_selector.pick_{finish,handle,length,flow}[N]/D
    [INFO RSZ-0046] Found 7009 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3487 hold buffers.

An entry's load decision comes through the finish-tag compares as late as its
data, and its gate is clocked 180 ps ahead of its registers. Two trials on
this database, gates sized to drive their registers directly and gates cloned
to one per 16 registers, each left the worst slack below -0.5 ns before
repair, with skews of 125 ps and more, and were dropped. The RTL was changed
instead (commit dc3141a): the entry gates open on any change to the list, and
an entry that does not move takes its own value through its shift mux.

Routing
-------

Global route after the repair had no overflow (M2 51.5%, M3 37.2%, M4 38.4%,
M5 10.4%, M6 22.0%, M7 0.4%), and the estimate read -0.11 ns before and
-0.07 ns after its repair, with 375 more hold buffers. The detailed router
began with 41,869 violations; its second pass had not ended after 30 minutes
(32 GB), against 11 minutes in the trial route of the placed database, and
the run was stopped to route r05. Most early violations in the trial route
were end-of-line and short markers on M2, while M5 and M7 stayed nearly
empty; r05 keeps half of M2's tracks in hand in global route.

Not run: detailed routing to the end, fill, GDS, sign-off, and the clock
tree figures after routing.
