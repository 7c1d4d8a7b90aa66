..
   ============================================================================
   clean42.rst : make signoff from a fresh clone of the w2 flow
   ============================================================================

======================================================================
Run clean42: make signoff from a fresh clone of the w2 flow
======================================================================

1 What ran
==========

Commit ``46ca05f`` makes run w2's settings the flow's defaults: the
AND-OR cells of six inputs and more are barred in synthesis
(``FLOW_DONT_USE``, ``flow/flow.mk``), and keep-out cells cover 25% of each
row in x 98 to 165 um, y 2 to 62 um through global placement
(``SRL_PLACE_SPOTS``, ``flow/config.mk``). The RTL is that of ``f88a27a``.
A fresh clone of that commit, with ``build/`` an empty folder of its own,
ran one command::

    make signoff THREADS=14

The machine had 15 cores and 47 GiB, and no other run shared it. The run
started at 03:43 UTC on 2026-12-28.

2 Flow stages
=============

The stages took these times (the flow's own logs):

=========================================  ==========  =====================
Stage                                      Time        Notes
=========================================  ==========  =====================
Synthesis (1_1 to 1_synth)                 3 min 56 s  53,270 cells,
                                                       13,681.1 um2
Floorplan, macros, taps, grid (2_1-2_4)    4 min 6 s
Global placement, pins, resize (3_1-3_4)   10 min 41 s
Detailed placement, repair (3_5)           1 min 33 s
Clock tree and its repair (4_1)            6 min 4 s
Global routing and two repairs (5_1)       73 min 24 s no overflow
=========================================  ==========  =====================

Synthesis and every global route repeated run w2's
(``runs/outline52.rst``, section 18), which had run 5 to 14 threads from
copies of w0's synthesis and floorplan: setup -374.7 ps and hold -55.8 ps
on the flow's estimates after the first route, -84.0 and -14.5 ps after
the first repair, -324.4 and -64.3 ps on the first new route, -77.6 and
+0.1 ps after the second repair, and -260.8 and -19.8 ps (TNS -7,398 ps)
on the last route, with 1,020,449 um of wire.

3 Detailed routing
==================

The detailed route ran on 14 threads, from 05:23 UTC, at up to 27.6 GB.
It left the same counts as w2's after iterations 0 to 5 (DRT-0199), and
fewer than att13's (clean4) after each iteration:

=========  ==========  ==========  ==========
Iteration  clean42     att13       min:s
=========  ==========  ==========  ==========
0              57,037      60,720       23:59
1              28,223      31,962       25:56
2              28,389      32,956       24:15
3              10,002      12,810       25:33
4               6,171       8,700       16:30
5               4,954       6,718       13:22
6               4,326       5,873       11:44
7               3,673       5,168       12:20
8               3,165       4,365       14:20
9               2,569       3,618       18:27
10              1,817       2,894       22:10
=========  ==========  ==========  ==========

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``, counted
by ``scripts/drc_spots.py`` in cells of 20 by 20 um) puts 3,117 of the
4,954 violations at the spine's north-east corner (x 200 to 240 um, y 60
to 80 um) and 809 at spot A (x 100 to 140 um, y 20 to 60 um). att13's
report after iteration 5 had 504 at that corner and 5,323 at spot A, and
after iteration 10 84 and 2,669: away from its spot, att13's count fell
sixfold in five iterations, and at the spot by half.

After iteration 10 (``5_route_drc.rpt``) 1,415 of the 1,817 violations
stand at that corner (779 in x 220 to 240 um, 636 in x 200 to 220 um) and
119 at spot A; att13 left 84 and 2,669 there. The route took 3 h 32 min
in all (the flow's log), 28.3 GB at its peak, and wrote its database at
08:55 UTC. Keep-out cells over the middle of the spine cleared spot A, and
the route's trouble moved to the north-east corner, where the nets between
the spine, the east banks and the north pins cross and the cells pushed out
of the box now stand.

4 Not run
=========

``make signoff`` went on into the ECO (threshold voltage swaps, then the
route fix, which takes at most 500 violations and so routes nothing here)
and was stopped in the ECO's extraction at 08:58 UTC, so that this record
could be written. The run has no sign-off verdict, and no views or project checks
of its layout exist. Its figures are the flow's and the router's own, not
sign-off's.

