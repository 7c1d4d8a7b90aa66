..
   ============================================================================
   clean2.rst : make signoff to its verdict after the ECO, and the route fix
   ============================================================================

=================================================================
Run clean2: make signoff to its verdict on the layout after the ECO
=================================================================

1 What ran
==========

The checkout of run clean1 (a fresh clone of ``7f7ebf2``, see
``runs/clean1.rst``) was brought to ``a03f064`` and ran::

    make signoff THREADS=14

``make`` found every flow stage up to the routed layout, fill and GDS of
variant ``base`` current, since their inputs had not changed, and redid
the ECO (``make flow-eco``, variant ``base_eco``), then ran the whole
``signoff run`` of ``base_eco`` (both modes, every corner) and the
project's own checks. It took 1 h 46 min in all on the machine of clean1
(15 cores, 47 GiB), with no other run beside it. So the stages before the
ECO come from clean1's clean build, and the ECO onwards from this
command; ``make signoff`` reached its verdict for the first time.

A first start on ``ca524c9`` destroyed the wires before the incremental
global route. That route then routed every net again: it was still in its
maze stage, on one thread, 22 minutes later, and was stopped. ``a03f064``
destroys them after it; the incremental route then took seconds.

2 ECO
=====

The repair repeated clean1's exactly (``runs/clean1.rst``, section 5):
before it, setup -178.7 ps (TNS -24,756.4 ps) and hold -12.4 ps on the
flow's extraction; 54 clock leaves split with 101 buffers; aclk delayed by
4 buffers (mean arrival 616.6 ps against 608.1 for clk at SS, estimated);
221 hold buffers; after it, setup -33.6 ps and hold +10.0 ps on the
parasitics read and estimated. 916 nets had changed.

After the incremental global route, the wires of all 63,933 routed signal
nets were destroyed and the detailed route ran on the kept guides with
the flow's arguments (``flow/eco.tcl`` since ``ca524c9``). No pin lacked
an access point. 17 iterations (0 to 16) took 1 h 12 min on 14 threads,
at 35.9 GB of peak memory. Violations after each iteration, as the
router counts them (DRT-0199):

=========  ==========  =========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========  =========  ==========
0          50,613      6          394         12         51
1          20,659      7          335         13         34
2          19,206      8          296         14         33
3          3,408       9          265         15         32
4          1,341       10         142         16         32
5          601         11         71
=========  ==========  =========  ==========  =========  ==========

The flow's own route of clean1 ended at 0 after iteration 16; this one
kept 32, in two spots: beside the meta RAM of bank 4 (x 248.9 to
252.0 um, y 63.4 to 66.6 um; 13 of them on net ``net20566``) and between
the index RAMs (x 173.9 to 180.7 um, y 51.2 to 66.4 um). No antenna
violation; no antenna repair round. Fill, the final report and the GDS
took 4 min 27 s.

3 Sign-off of the layout after the ECO
======================================

``signoff run signoff/srl.toml -D variant=base_eco`` inside ``make
signoff`` (892 s): ``SIGNOFF FAIL``, 23 checks passed; failed: routing,
lvs, record; open under their pending rows: slack, clocks, electrical.
record failed only on setup slack (-113.7 ps, against -178.7 ps recorded
from clean1 before the ECO).

==============================  ======================  ======================
Check                           clean1, before the ECO  clean2, after the ECO
==============================  ======================  ======================
Setup, SS, func                 -178.7 ps, 621 of       -113.7 ps, 175 of
                                17,306 endpoints        17,306 (TNS -3,249 ps)
Setup, TT, func                 +71.4 ps                +162.0 ps (FF +248.4)
Hold, FF, both modes            -12.4 ps, 31 endpoints  -10.0 ps, 21 endpoints
Hold, TT, both modes            +3.5 ps                 -0.8 ps, 1 endpoint
Output hold, FF                 -11.3 ps, scan_out[19]  met
Clock-pin slew, TT              179.3 ps, 111 pins      89.1 ps, 51 pins
Port-register skew, clk, SS     60.8 ps, 2 registers    62.0 ps, 3 registers
Slew over 320 ps, SS/TT/FF      892 / 337 / 350 pins    270 / 110 / 119 pins
Capacitance                     1 pin                   none over
Router markers (sign-off)       0                       21; 5 shorts on M2
LVS trace                       passes                  4 shorts
Deck DRC (72 of 360 windows)    passes                  passes
IR drop                         1.63 %                  1.63 % (estimate)
==============================  ======================  ======================

The worst setup path at SS runs from ``u_ckpt.tail[0]`` to
``u_drain.window_addr[21]``; the worst hold path at FF and TT from
``gen_load[1].u_load.window_data_3[31]`` to ``window_data_4[31]``. The
worst slew is 513.0 ps at SS, at ``_68176_/B1``. The ECO's estimate of
setup (-33.6 ps) was 80 ps better than sign-off read after the whole
route; the reroute changed every net's wires, not only the 916 that the
repair changed.

4 Own checks of the layout after the ECO
========================================

From the same ``make signoff``, each selftest failing on its bad input
as it must:

- Scan shift: ``SCAN SHIFT PASS: 20 chains`` on the routed netlist; 19
  chains of 402 or 403 flops on clk, one of 137 on aclk, 7,784 flops, none
  off a chain.
- SLVT 9.3 % of 65,011 cells (limit 25 %); LVT 27.0 %, RVT 63.7 %.
- Pins: 805 signal ports, none off its side; RAM positions, orientations
  and halos as planned.
- Utilization: 34.8 % of the 21,026 um2 left by macros and halos at the
  start (planned 52 %), a miss under its pending row; 43.7 % placed
  (9,198 um2 of cells without taps and fill).
- Worst setup slack from each log bank to the load response, slow
  corner, flow's extraction: 143.4 ps (bank 2) to 304.2 ps (banks 4 and 7).
- Clock insertion, slow corner: clk 611.5 ps over 7,647 registers, its
  706 port registers 570.5 to 657.3 ps; aclk 626.5 ps over 137 registers
  (15.0 ps after clk's mean, where clean1 had it 57.3 ps before); RAM
  clock pins 559.4 to 719.9 ps. Fast corner: clk 383.5, aclk 348.1 (35.4
  ps before), RAM pins 344.7 to 472.5 ps.
- Four-state reset check: ``XCHECK PASS``.

5 Route fix by hand, and sign-off of its layout (run clean2-fix)
================================================================

``flow/eco_route_fix.tcl`` (``539ad92``) reads the ECO's routed layout
and the router's report of its 32 violations, destroys the wires of the
19 signal nets that the report names, and runs the router again on the
routed layout with the flow's arguments; the other nets keep their
wires. It ran by hand in the same checkout, on clean2's ECO layout (its
filled database, whose fill the script takes out first), into a scratch
variant renamed ``base_eco_fix``; the ECO's SDC, synthesized netlist and
chain report were copied beside it, then ``do-6_report do-gds`` of the
flow built its final views. A first run ended its route with no
violation but stopped at ``check_placement`` for want of Liberty, so
the script now reads it; the second run repeated the first route exactly.

Iterations 0 to 8 (28 min 25 s on 14 threads, 31 GB peak): 761, 188,
175, 104, 99, 36, 18, 18 and 0 violations; no antenna violation.

``signoff run signoff/srl.toml -D variant=base_eco_fix -j 14 --record``
(``runs/signoff.csv`` holds it): ``SIGNOFF OPEN``, 25 checks passed,
none failed; open only under their pending rows: slack, clocks,
electrical. Routing (0 markers), the LVS trace and the deck's DRC pass.

==============================  ============================================
Check                           clean2-fix
==============================  ============================================
Setup, SS, func                 -113.7 ps, 173 of 17,306 endpoints
                                (TNS -3,213 ps); TT +162.0 ps
Hold, FF / TT, both modes       -10.4 ps (21 endpoints) / -1.3 ps (1)
Setup, SS, shift                +4,284.1 ps
Clock-pin slew, TT              88.8 ps, 48 of 7,784 pins over 60 ps
Port-register skew, clk, SS     62.1 ps against 55.6, 3 of 734 registers
Slew over 320 ps, SS/TT/FF      269 / 111 / 119 pins (worst 513.0 ps)
Router markers, LVS, DRC        0, passes, passes (72 of 360 windows)
IR drop                         1.63 % (estimate)
==============================  ============================================

The project's own checks ran on clean2's ECO layout (section 4), not on
this one, whose cells and placement are the same and whose wires differ
on 19 nets. ``make signoff`` has not yet run the route fix as its stage:
the ECO's rule now writes ``eco_routed.odb``, so the next ``make
signoff`` redoes the ECO (about 1 h 20 min) before the fix.
