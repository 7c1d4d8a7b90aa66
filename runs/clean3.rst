..
   ============================================================================
   clean3.rst : make signoff from a fresh clone, ECO and route fix as stages
   ============================================================================

==========================================================================
Run clean3: make signoff from a fresh clone, with the ECO and route fix
==========================================================================

1 What ran
==========

A fresh clone of commit ``43abfc4``, with ``build/`` linked to an empty
folder, ran one command::

    make signoff THREADS=14

It built every stage from the RTL (synthesis, floorplan, placement, the
clock tree, global routing with two rounds of repair and new route,
detailed routing, fill and GDS of variant ``base``), then the ECO on the
routed layout (variant ``base_eco``: timing repair, whole detailed route),
the route fix of the ECO route's last violations (``flow/eco_route_fix.tcl``,
a make stage since ``539ad92``), fill, the final report and GDS, and then
``signoff run signoff/srl.toml -D variant=base_eco`` (both modes, every
corner) and the project's own checks. The machine had 15 cores and
47 GiB, and no other run shared it. It started at 14:50 UTC and reached
its verdict at 19:32; its own checks ended at 19:43 (4 h 53 min in
all). make ended without an error.

This is the first ``make signoff`` that ran every stage, the ECO and the
route fix included, from a clean checkout to a verdict on the routed
layout and GDS.

2 Flow stages
=============

=========================================  ==========  =====================
Stage                                      Time        Notes
=========================================  ==========  =====================
Synthesis (1_1 to 1_synth)                 2 min 39 s
Floorplan, macros, taps, grid (2_1-2_4)    1 min 12 s
Global placement, pins, resize (3_1-3_4)   5 min 11 s
Detailed placement, repair (3_5)           1 min 21 s
Clock tree and its repair (4_1)            3 min 17 s
Global routing and two repairs (5_1)       48 min 27 s no overflow
Detailed routing (5_2)                     1 h 17 min  17 iterations, 0 left,
                                                       32.7 GB peak
Fill, final report, GDS (5_3 to 6_report)  5 min
=========================================  ==========  =====================

The flow repeated run clean1 (``runs/clean1.rst``, sections 2 to 4)
exactly: the same slack after each global route and repair (-38.2 ps
setup and -20.6 ps hold on the flow's estimates after the third route),
and the same violation counts after each of the 17 detailed-route
iterations (49,887 after iteration 0, none after iteration 16). The
stage times differ from clean1's; the commands and thread counts did
not.

3 ECO
=====

``flow/eco.tcl`` ran on the routed layout of ``base`` from 17:15 to
18:46 (1 h 30 min). Its repair repeated clean1's and clean2's
(``runs/clean2.rst``, section 2) exactly: before it, setup -178.7 ps
(TNS -24,756.4 ps) and hold -12.4 ps on the flow's extraction; 54 clock
leaves split with 101 buffers; aclk delayed by 4 buffers (mean arrival
616.6 ps against 608.1 for clk at SS, estimated); 126 buffers of the
design repair and 221 hold buffers; after it, setup -33.6 ps (TNS
-1,150.3 ps) and hold +10.0 ps on the parasitics read and estimated. 916
nets had changed.

After the incremental global route, the wires of all 63,933 routed
signal nets were destroyed and the detailed route ran on the kept guides
with the flow's arguments: 17 iterations in 1 h 23 min on 14 threads, at
36.6 GB of peak memory, with the same counts after each iteration as in
clean2 (50,613 after iteration 0; 32 after iterations 15 and 16). No pin
lacked an access point; no antenna violation, so no antenna repair
round. The ECO wrote its routed database without fill
(``eco_routed.odb``) and the router's violation report for the route
fix.

4 Route fix
===========

``flow/eco_route_fix.tcl`` ran as the stage after the ECO, from 18:46
to 19:17: the ECO route's report held 32 violations on 19 signal nets;
their wires were destroyed and the router ran again on the routed
layout with the flow's arguments. Violations after iterations 0 to 8
(DRT-0199): 761, 188, 175, 104, 99, 36, 18, 18 and 0, in 29 min 41 s on
14 threads at 31.4 GB of peak memory; no antenna violation. Fill,
``check_placement``, the final report (4 min 24 s) and the GDS followed;
the stage ended at 19:21.

The final DEF and netlist of this run are byte for byte those of run
clean2-fix, the same script run by hand on clean2's ECO layout
(``runs/clean2.rst``, section 5): the stage repeats it.

5 Sign-off
==========

``signoff run signoff/srl.toml -D variant=base_eco`` inside ``make
signoff`` (19:21 to 19:32): ``SIGNOFF OPEN``, 26 checks passed, none
failed; open only under their pending rows: slack, clocks, electrical;
not applicable: frozen, antenna, rebuilt, levels, faults. ``record``
passed: all 62 figures of ``runs/signoff.csv`` (recorded from run
clean2-fix) came out equal. Routing (0 markers), the LVS trace and the
deck's DRC pass.

==============================  ============================================
Check                           clean3
==============================  ============================================
Setup, SS, func                 -113.7 ps, 173 of 17,306 endpoints
                                (TNS -3,213 ps), u_ckpt.tail[0] to
                                u_drain.window_addr[21]
Hold, FF / TT, both modes       -10.4 ps (21 endpoints) / -1.3 ps (1),
                                gen_load[1].u_load.window_data_3[31] to
                                window_data_4[31]
Clock-pin slew, TT              88.8 ps, 48 of 7,784 pins over 60 ps
Port-register skew, clk, SS     62.1 ps against 55.6, 3 of 734 registers
                                (u_index.read_bucket_q[0][10] at 673.6 ps,
                                mean 611.5)
Slew over 320 ps, SS/TT/FF      269 / 111 / 119 pins (worst 513.0 ps at
                                _68176_/B1)
Router markers, LVS, DRC        0, passes, passes
Cell area, utilisation          9,197.6 um2; 51.7 % (sign-off's figure)
==============================  ============================================

The figures equal clean2-fix's (``runs/clean2.rst``, section 5), as the
layouts are the same. The worst setup path at SS leaves
``u_ckpt.tail[0]`` at 720 ps and reaches ``u_drain.window_addr[21]`` at
1,747 ps: after two XNOR2 the decoded tail pointer goes through four
buffers to a BUFx16f that drives 85 loads over 70 fF, and the AND2 behind
it takes 172 ps with 0.75 fF of its own load, most of it the wire from
that driver. The launch clock reaches ``u_ckpt.tail[0]`` 638.7 ps after the edge
(late) and the capture clock reaches ``u_drain.window_addr[21]`` at
541.2 ps (early); removing the common path's pessimism gives back
43.1 ps, so the two leaves' skew costs this path 54.4 ps.

6 Own checks
============

From the same ``make signoff``, on the final layout of ``base_eco``
(after the route fix), each selftest failing on its bad input as it
must:

- Scan shift: ``SCAN SHIFT PASS: 20 chains`` on the routed netlist; 19
  chains of 402 or 403 flops on clk, one of 137 on aclk, 7,784 flops on
  chains, none off them.
- SLVT 9.3 % of cells (limit 25 %).
- Pins: 805 signal ports, none off its side; RAM positions, orientations
  and halos as planned.
- Utilization: 34.8 % of the 21,026 um2 left by macros and halos at the
  start (planned 52 %), a miss under its pending row; 43.7 % placed
  (9,198 um2 of cells without taps and fill).
- Worst setup slack from each log bank to the load response, slow
  corner, the flow's extraction: 143.4 ps (bank 2) to 303.7 ps (banks 4
  and 7).
- Clock insertion, slow corner: clk 611.5 ps over 7,647 registers, its
  706 port registers 570.5 to 657.3 ps; aclk 626.5 ps over 137 registers
  (15.0 ps after clk's mean); RAM clock pins 559.4 to 720.0 ps. Fast
  corner: clk 383.5, aclk 348.1 (35.4 ps before), RAM pins 344.7 to
  472.5 ps.
- Four-state reset check: ``XCHECK PASS``.

These are the own checks of the layout that sign-off judged; clean2's
ran on the ECO layout before the route fix.

7 What is open
==============

Slack, clocks and electrical stay open under their pending rows with the
figures above; utilization and aclk's balance stay pending with the own
checks' figures. The ECO's estimate of setup (-33.6 ps) was 80 ps better
than sign-off read after its whole reroute; its repair reads the flow's
extraction, whose wires the reroute then replaces.
