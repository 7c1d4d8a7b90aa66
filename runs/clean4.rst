..
   ============================================================================
   clean4.rst : make signoff from a fresh clone of the 52% flow
   ============================================================================

======================================================================
Run clean4: make signoff from a fresh clone of the 52% flow
======================================================================

1 What ran
==========

A fresh clone of commit ``feecfcb`` (RTL ``f88a27a``, the flow of the 52%
outline), with ``build/`` an empty folder of its own, ran one command::

    make signoff THREADS=14

The machine had 15 cores and 47 GiB, and no other run shared it. The
run started at 21:25 UTC on 2026-12-27.

2 Flow stages
=============

=========================================  ==========  =====================
Stage                                      Time        Notes
=========================================  ==========  =====================
Synthesis (1_1 to 1_synth)                 4 min 12 s
Floorplan, macros, taps, grid (2_1-2_4)    2 min 43 s
Global placement, pins, resize (3_1-3_4)   6 min 3 s
Detailed placement, repair (3_5)           1 min 32 s
Clock tree and its repair (4_1)            3 min 48 s
Global routing and two repairs (5_1)       33 min 8 s  no overflow
Detailed routing (5_2)                     running     27.8 GB peak by
                                                       iteration 8
=========================================  ==========  =====================

The global routes repeated run att13's (``runs/outline52.rst``, section
16), which had run 8 threads to global routing where this run had 14:
setup -352.0 ps and hold -45.6 ps on the flow's estimates after the first
route, -27.5 ps and 0.0 ps after the first repair, -294.9 ps and -62.1 ps
on the first new route, -57.5 ps and -2.2 ps after the second repair,
and -182.9 ps and -63.8 ps (TNS -9,058 ps) on the last route.

The detailed route, on 14 threads where att13's ran on 10, left the same
counts as att13's after each iteration read so far (DRT-0199): 60,720,
31,962, 32,956, 12,810, 8,700, 6,718, 5,873, 5,168 and 4,365 after
iterations 0 to 8. Iterations 6 to 8 took 14 min 16 s, 11 min 20 s and
19 min 30 s.

3 Not finished at this record
=============================

The detailed route was in its iteration 9 of 11 when this record was
written; the ECO, the route fix, the views, ``signoff run`` and the
project's own checks of ``make signoff`` had not run. Its verdict is not
read here. att13's detailed route ended with 2,894 violations after
iteration 10 (2,885 by sign-off's count), and ``signoff run`` on its
ECO att13_vt failed routing (607 shorts among the 2,885), DRC (138 deck
markers) and LVS (99 shorts), nearly all at spot A between log bank 3 and
index RAM 0 (``runs/outline52.rst``, section 16). Those three checks had
no pending row in ``feecfcb``, so its ``make signoff`` cannot end better
than ``SIGNOFF FAIL``; they stand in the pending list now with att13_vt's
figures.
