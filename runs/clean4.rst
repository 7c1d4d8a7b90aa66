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

3 ECO and sign-off
==================

The detailed route left 3,618 violations after iteration 9 and 2,894
after iteration 10, as att13's, and ended at 02:00 UTC. The ECO
(``make flow-eco``'s defaults, variant ``base_eco``) repeated att13_vt's
threshold voltage swaps: 457, 15 and 0 cells in three rounds, setup from
-155.4 to -52.2 and -46.2 ps on the flow's extraction, hold -37.5 ps
unchanged, 472 swaps kept, SLVT 7,726 of 59,394 cells (13.0%). The route
fix found 2,894 violations on 898 signal nets, over its limit of 500, and
routed nothing. The views followed.

``signoff run signoff/srl.toml -D variant=base_eco`` inside ``make
signoff`` read the pending list of ``372fc18``, to which the clone was
moved before that stage (only the pending list and records differ from
``feecfcb``). It ended at 02:49 with ``SIGNOFF OPEN``: 21 checks passed;
open under their pending rows: routing, DRC, LVS, slack, clocks,
electrical, rebuilt and record; not applicable: lock (the clone has no
locked limits beside it), frozen, antenna, levels and faults. Every
figure equals att13_vt's (``runs/outline52.rst``, section 16):

==============================  ============================================
Check                           clean4
==============================  ============================================
Setup, SS, func                 -46.2 ps, 3 of 17,360 endpoints
Hold, FF / SS / TT              -37.5 ps (459 endpoints, into log RAM 4's
                                write data) / -29.1 ps (61) / -26.9 ps
                                (184)
Clock-pin slew, TT              98.8 ps on 44 of 7,784 pins over 60 ps
Routing                         2,885 violations in 32 failed items:
                                end-of-line keep-out on M2, M3 and M4 600,
                                343 and 384; cut spacing on V3 to V6 76,
                                66, 5 and 2; cut shorts on V2 to V6 25, 3,
                                3, 1 and 1
DRC                             138 deck markers: M4.S.2 90, V4.S.1-2-3
                                21, M5.S.2 20, M4.AUX.3 4, M4.S.1 2,
                                V5.S.1-2-3 1
LVS trace                       99 shorts, VDD to VSS among them
Die, cell area, power           25,885 um2, 8,773.2 um2, 111.6 mW
==============================  ============================================

The markers stand at spot A (x 113 to 122 um, y 23 to 60 um) and a few at
the spine's north-east corner (x 213 to 219 um, y 65 to 67 um) and near
x 163 to 167 um, y 42 to 45 um, by the first positions that sign-off
prints.

``make signoff`` then runs the project's own checks (routed checks, the
views check, the exit figures and the four-state reset check); they had
not ended when this record was written, and are not read here.
