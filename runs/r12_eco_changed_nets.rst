Run r12: the rewritten ECO stage on run r09's routed database
=============================================================

The ECO stage as rewritten for commit 744ed8c, but without the threshold-swap
step and with commit 0933249's ``flow/setup.tcl`` (no flow fanout limit), so
that it could be compared with run r10. It ran at THREADS = 4 from a scratch
tree over r09's ``route.odb`` and ``route.spef``, and was stopped when the
closure run's route stage needed the memory.

Change
------

- One pin snapshot before and after the repair (pin, net, the cell's layout
  with the three threshold flavours counted as one, place and orientation)
  finds the changed cells and the changed nets. It replaces two instance
  snapshots, a net snapshot and a third compare in the lock loop.
- Only the nets with a pin that is new, gone, on another net or on a changed
  cell lose their wires (232 nets, against 1,857 with every neighbour's nets
  in r10).
- ``global_route -end_incremental`` removed the wires of every net that it
  had seen change, threshold swaps included (655 nets had no wires after it,
  against 221 changed). A plain ``global_route`` after the edits routed only
  the nets without wires::

      [INFO GRT-0014] Routed nets: 232

Figures
-------

::

    repair_design   [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
    repair_timing   final | 0 | 168 | 0 | 0 | 78 | +0.0% | -0.051 | -7.2 | -0.9 | 53
    hold            [INFO RSZ-0032] Inserted 10 hold buffers.
    legalization    Total cells: 34, total displacement 8.1 u, max displacement 0.8 u
    changed         cells changed: 34, nets changed: 232
    pin access      elapsed time = 00:05:13, memory = 4799.27 (MB)
    first pass      Completing 10% with 0 violations, elapsed 00:05:31, 15.3 GB
                    Completing 20% with 0 violations, elapsed 00:12:36, 28.2 GB
                    Completing 30% with 1003 violations, elapsed 00:15:25, 31.4 GB
                    [ERROR DRT-1231] Pin u_lookahead.g_flow\[38\].first_entry\[1\]$_DFF_P_/SE
                    does not have access point

=========================  =======  ============  =======  =======  ==========
first pass, at 30%         threads  nets routed   time     memory   violations
=========================  =======  ============  =======  =======  ==========
r10, ECO                   8        1,857         7:32     31.6 GB  3,718
r12, ECO                   4        232           15:25    31.4 GB  1,003
r09, route from scratch    8        all           3:36     23 GB    (9,078)
=========================  =======  ============  =======  =======  ==========

The router's time follows the thread count and not the number of nets: in
this version it opens every tile of the die and checks every existing wire,
so a pass over a few changed nets costs more than a pass of the full route.
Fewer nets gave fewer violations (1,003 against 3,718 at the same point).
The pin-access error on the untouched lookahead flop came back; its net
(64 pins) had not been touched. The run was stopped at 30:05 of wall time,
32.3 GB at its peak, before the stage's retry, so no ECO database, extraction
or timing after the ECO exists from it.

What followed
-------------

Because the router costs a full pass whenever it runs, commit 744ed8c
repairs setup first by threshold swaps alone, which keep every cell's layout
and so every wire, and runs the router only when a net has changed. With the
flow fanout limit of commit 95203ea, the same stage on r09's database would
insert 1,172 buffers in 892 nets (r09 predates the limit); a database from
the new route stage has none of those.
