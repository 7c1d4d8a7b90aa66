..
   ============================================================================
   clean1.rst : make signoff from a clean checkout, routed, ECO and sign-off
   ============================================================================

===============================================
Run clean1: make signoff from a clean checkout
===============================================

1 What ran
==========

A fresh clone of commit ``7f7ebf2``, whose tree is that of ``c30e74e``,
with ``build/`` linked to an empty folder, ran one command::

    make signoff THREADS=14

It built every stage from the RTL: synthesis, floorplan, placement, the
clock tree, global routing with two rounds of repair and new route,
detailed routing (16 iterations at most), fill and GDS, and then started
the ECO on the routed layout into the variant ``base_eco`` (``make
flow-eco``). The ECO's detailed route stopped with an error (section 5),
so ``make signoff`` ended there, before its ``signoff run`` of
``base_eco`` and the project's own checks; those ran as commands of their own on the
routed layout before the ECO (sections 6 and 7). The machine had 15 cores
and 47 GiB, and no other run shared it until the ECO. A first start from ``4d041e3``,
which capped detailed routing at iteration 8, was stopped during global
routing once its first route had taken 10 min 18 s (21.5 min on the
machine of the earlier runs); ``7f7ebf2`` took the cap back.

2 Stages and times
==================

=========================================  ==========  =====================
Stage                                      Time        Notes
=========================================  ==========  =====================
Synthesis (1_1 to 1_synth)                 2 min 11 s
Floorplan, macros, taps, grid (2_1-2_4)    51 s
Global placement, pins, resize (3_1-3_4)   3 min 48 s
Detailed placement, repair (3_5)           1 min 7 s
Clock tree and its repair (4_1)            2 min 38 s  3,455 hold buffers
Global routing and two repairs (5_1)       38 min 59 s first route 11 min 13 s
=========================================  ==========  =====================

3 Global routes
===============

The first global route ended without overflow (40.7 % of M2 to M7 used).
Setup and hold on the global routes, at the flow's two corners on its
estimates (``flow/global_route_repair.tcl``):

======================================  ==========  =========  =========
Point                                   Setup (ps)  TNS (ps)   Hold (ps)
======================================  ==========  =========  =========
First route                             -273.2      -30,067.7  -53.8
After repair 1 (627 buffers, 846 sizes) -39.7       -2,657.1   -5.3
Second route (4 min 58 s)               -106.1      -4,742.3   -30.6
After repair 2 (124 + 269 buffers)      +0.7        0.0        +10.1
Third route (4 min 38 s)                -38.2       -902.7     -20.6
======================================  ==========  =========  =========

Each route ended without overflow. The figures equal run grid5's up to its
second route; grid5r2, whose second repair ran in a session of its own,
read -27.3 and -19.5 ps after its third route, here -38.2 and -20.6.

4 Detailed route
================

With the clock leaf rule taken off first (``flow/detail_route.tcl``, 683
leaf nets), detailed routing on 14 threads ended all 17 iterations (0 to
16) in 1 h 9 min with no violation left, at 32 GB of peak memory:

=========  ==========  =========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========  =========  ==========
0          49,887      6          143         12         23
1          19,644      7          76          13         1
2          18,128      8          71          14         1
3          2,427       9          71          15         1
4          850         10         35          16         0
5          397         11         23
=========  ==========  =========  ==========  =========  ==========

Run grid5r2x, from grid5r2's global routes on the earlier machine, stood
at 354 after iteration 6, where this run stood at 143.

5 ECO
=====

Fill, the final report and the GDS followed (5 min). The ECO
(``flow/eco.tcl``) read the flow's extraction (``6_final.spef``) for both
corners. Before its repair the flow's timer read setup -178.7 ps (TNS
-24,756.4 ps) and hold -12.4 ps. It split 54 wide clock leaves with 101
buffers, delayed aclk by 4 buffers (mean arrival 616.6 ps against 608.1
for clk at SS, from 549.8), then repaired slew (126 buffers on 187 nets),
setup (884 cells resized, 830 of them to a faster Vt; 607 endpoints
failing before) and hold (221 buffers), and read setup -33.6 ps and hold
+10.0 ps on the parasitics read and estimated.

Its detailed route stopped 3 min into iteration 0 with DRT-1231 (no
access point) on the scan-enable pin of
``gen_load[0].u_load.compare_mask[7]``, a register the ECO had not
touched, and ``make signoff`` ended there. ``8a2f566`` gave the ECO's
legalization the flow's padding and a second try after the wires of the
named cell's nets are destroyed; ``make signoff`` was then run again in
the same checkout, and redid only the ECO and what follows it. The pin
failed again with the padding; the second try ended iteration 0 (43,539
violations, 8 min) and stopped in iteration 1 on a RAM's data pin
(``gen_bank[4].u_bank.u_meta.u_ram/wd_in[10]``); the third, after the
wires of the RAM's 137 nets were destroyed, ended iteration 0 with 63,768.
The router rips up far more than the 916 nets whose pins changed, and
the retries in one session did not converge: 37,174, 35,375, 32,177,
31,252 and 31,006 violations after iterations 1 to 5, where the flow's
own route had 2,427 after iteration 3. That route was stopped, and
``82fd233`` replaced the retries: the ECO now unroutes every net on the
cells that a changed net reaches (9,358 nets on 3,833 cells here) and
routes once, ending with the pins named if DRT-1231 comes again. Its
first run was killed by the kernel for memory in iteration 0 (the
sign-off run of section 6 shared the machine, and the ECO had been made
the first to go); it was started again after the sign-off run, and
section 8 says how far it got.

6 Sign-off of the routed layout before the ECO
==============================================

With ``make signoff`` stopped in the ECO, the routed layout and GDS that
this checkout built (variant ``base``) were signed off on their own::

    signoff run signoff/srl.toml -D variant=base -j 14 --record

Both modes, every corner, 14 min: ``SIGNOFF FAIL``, 22 checks passed;
routing, drc and lvs failed only because nothing failed under their
pending rows any more, so those rows are removed: the router's check, the
deck's DRC (on 72 of the die's 360 windows) and the LVS trace pass on
this layout. rtl, ir, gatesim, bench, coverage, equiv and mutants pass.
Slack, clocks and electrical stay open (``runs/signoff.csv`` holds this
run's figures).

==============================  ================================================
Check                           clean1, before the ECO
==============================  ================================================
Setup, SS, func                 -178.7 ps, 621 of 17,306 endpoints
                                (u_window.younger[2] to a meta RAM's wd_in[42])
Hold, FF, both modes            -12.4 ps, 31 endpoints; TT and SS met
Output hold, FF                 -11.3 ps at scan_out[19]
Clock-pin slew, TT              179.3 ps, 111 of 7,784 pins over 60 ps
Port-register skew, clk, SS     60.8 ps against 55.6, 2 of 734 registers
Slew over 320 ps, SS / TT / FF  892 / 337 / 350 pins (worst 556.1 ps)
Capacitance                     1 pin (29.1 fF against 23.04)
Router markers                  0
Deck markers, LVS               none
==============================  ================================================

7 Own checks of the routed layout before the ECO
================================================

``make routed-checks FLOW_VARIANT=base`` and ``scripts/xcheck_reset.sh``
in the same checkout, each selftest failing on its bad input as it must:

- Scan shift: a pattern passed through all 20 chains on the routed
  netlist (``SCAN SHIFT PASS: 20 chains``); 19 chains of 402 or 403 flops
  on clk and one of 137 on aclk, 7,784 flops, none off a chain.
- SLVT share 8.1 % of cells (limit 25 %); pins: 805 signal ports, none off
  its side; RAM positions, orientations and halos as planned.
- Utilization: 34.8 % of the 21,026 um2 left by macros and halos (planned
  52 %), a miss under its pending row.
- Worst setup slack from each log bank to the load response at the slow
  corner on the flow's extraction: 173.5 ps (bank 2) to 304.1 ps (bank 4);
  the answer stage 484.9 ps and the output stage 304.1 ps.
- Clock insertion, mean of early and late arrival, slow corner: clk
  607.1 ps over 7,647 registers, its 706 port registers 565.1 to
  654.2 ps; aclk 549.8 ps over 137 registers; the 24 RAM clock pins 556.4
  to 713.2 ps. Fast corner: clk 380.5, aclk 306.0, RAM pins 342.0 to
  467.1 ps. Some RAM pins are clocked after the registers' mean (up to
  713.2 against 607.1 ps), where the plan clocks them one level ahead of
  the register leaves.
- Four-state reset check: ``XCHECK PASS``.

8 ECO after 82fd233
===================

``make signoff THREADS=12`` in the same checkout, after ``82fd233`` was
pulled, redid the ECO alone. The repair gave the same figures as in
section 5 (setup -33.6 ps and hold +10.0 ps on the parasitics read and
estimated); 916 nets had changed, and the 9,358 nets on their 3,833 cells
were unrouted (8,906 had wires). Iteration 0 of the detailed route ended
after 11 min 43 s with 70,864 violations (the flow's own route: 49,887)
and no pin without access; iteration 1 stopped with DRT-1231 on the same
RAM pin as the earlier second try,
``gen_bank[4].u_bank.u_meta.u_ram/wd_in[10]``, although all 137 nets of
that RAM had been unrouted, so the wires of the RAM's own nets are not
the cause there. ``make signoff`` ended with FLW-0998, and no layout
after the ECO exists. What blocks that pin's access in the ECO's session,
where the flow's own route reached it, has not been found; it is the
first item for the next run of the ECO. The router's pin access found an
access point for every macro pin (1,944, all planar on the pin's layer,
none by via), so the pin had one when the route began. One cause that
fits, and has not been tested: the incremental global route gives the
changed nets guides that do not reach the planar access point beside
the RAM's edge, as the flow's first global route, made before any
detailed route, did. A whole global route in the ECO (its fallback after
GRT-0183) would test it.

9 Study: a whole global route in the ECO
========================================

To test the cause named in section 8, the ECO was run once more in the
same checkout with one line added to a scratch copy of ``flow/eco.tcl``, not committed: after
``global_route -end_incremental`` succeeded, a whole ``global_route``
with the flow's arguments followed, as in the fallback after GRT-0183.
The repair and unrouting gave the figures of section 8. The whole route
then saw 3,098,683 tracks of resource on M2 to M7 (the flow's routes saw
4,560,076, the routed wires of the nets kept now taking their share) and
ended with an overflow of 337 (GRT-0116), which stopped the ECO before
detailed routing. So the ECO's fallback to a whole global route does not
serve on a routed layout whose other wires stand, and the cause in
section 8 remains untested.
