Run r10: the ECO stage on run r09's routed database
===================================================

``make eco THREADS=8`` of commit 59c64de (whose ``finish`` took the ECO's
database) in run r09's build folder, over r09's ``route.odb`` and
``route.spef``. The stage's script is the same in the later commits, where
``finish`` takes the route database again.

A first attempt, started at 20:34, was killed by the machine running out of
memory seven minutes into detailed routing (31.7 GB), while the sign-off of
run r09 ran beside it. The second, started at 21:02, ran alone.

Repair
------

With r09's extracted parasitics at both corners (worst slack max -0.10 ns,
tns -3.90 ns, the same as sign-off's -0.0976 ns and -3.902 ns)::

    repair_design   3 slew violations; 1 buffer inserted in 3 nets
    repair_timing   146 endpoints; -0.098 -> -0.051 ns, 53 endpoints left (its estimate)
                    168 resized (23 up, 145 threshold swaps), 78 pin swaps
    hold            12 endpoints; 10 hold buffers, 2 resized; worst +0.007 ns
    legalization    34 cells moved, 8.1 um in all, at most 0.8 um; all others locked
    routing again   34 changed cells, 757 with their neighbours; 1,857 nets

The resizer reports EST-0027 (no estimated parasitics): the few nets that a
new buffer creates carry no wire until they are extracted after routing.

Detailed routing
----------------

Pin access found every cell's pins. In the first pass the router again
reported a pin without access on an untouched cell::

    [ERROR DRT-1231] Pin u_lookahead.g_flow\[38\].first_entry\[1\]$_DFF_P_/SE does not have access point

On r06's database (run r08 and a trial of this stage) the same kind of error
hit ``g_flow[37].first_entry[15]``/SE, the scan enable pin of another
lookahead flop, with no changed cell near it. The stage routed again the
nets of every cell within two microns of that flop (186 more nets) and ran
the router once more; that pass raised no pin-access error::

    router run 1, first pass        stopped past 30% on DRT-1231 (3,718 violations so far)
    router run 2, first pass        15,878 violations, ended at 21:58
    router run 2, second pass       13,228 violations at 50%, stopped at 22:12

At that rate the router's later passes would have needed about another hour,
so the run was stopped and no database was written: no
extraction, finish or sign-off after the ECO. The count of violations after
one pass, for about 2,000 nets routed again, is about 40% of the full
route's first pass (38,860): the stage's routing of a few nets costs about
as much as routing the die. The trial on r06's database (second pass started
without a pin-access error) was stopped at 30% to leave memory to r09's
route.

Next: route again only inside windows around the changed cells, or keep the
unchanged nets' wires as fixed shapes rather than letting the router revisit
the whole die; and prefer RTL timing margin, so that the ECO has only tens of
picoseconds to win.
