..
   ============================================================================
   run6.rst : global routing of the floorplan, runs 6 to 11
   ============================================================================

==================================================
Runs 6 to 11: global routing of the floorplan
==================================================

1 Scope
=======

Run 5 did not route globally. Runs 6 to 11 took the synthesized netlist of
RTL ``77851f7`` (56,000 cells, from ``FLOW_VARIANT=base``) through the flow
as committed, with one change each, up to the tenth extra iteration of
global routing. They were run three at a time on three threads each with
``do-floorplan`` to ``do-5_1_grt``. The changes that are not in the
committed flow were given on make's command line (run 9 and 10 read a copy
of ``macros.tcl`` with the index RAMs on the south edge). Runs 7 and 10
fail the floorplan check on their utilization, and runs 9 and 10 on the
index RAM position, so they are studies for the plan and no candidate.

2 Figures
=========

The overflow is the sum over the congestion report that global routing
writes every five iterations. The following table gives each run.

===  ==========================================  ==============  =============  ============
Run  Change                                      Core, um        Overflow, 5th  Overflow, 10th
===  ==========================================  ==============  =============  ============
11   run 10 at utilization 35 %                  355.4 x 88.8    not read       2 [2]_
8    none (flow as committed)                    314.3 x 78.6    65,028         42,176 [1]_
6    routability-driven global placement         314.3 x 78.6    81,173         70,643
9    index RAMs on the south edge of the spine   314.3 x 78.6    17,231         17,780
10   run 9, utilization 45 %, no clock NDR       328.4 x 82.1    6,512          5,058
7    utilization 38 %                            346.7 x 86.7    5,126          5,436
===  ==========================================  ==============  =============  ============

.. [1] Run 8 stood at 45,751 after the fifteenth iteration and 45,632 after the twentieth.
.. [2] After the thirtieth iteration, one each on M2 and M4; the router then
   stopped with ``GRT-0116`` and asked for a layer adjustment of 22 % in place
   of the platform's 25 %.

Nearly all of the overflow is on the horizontal layers (M2, M4, M6); the
vertical overflow stayed under 110 in every run. The detailed placement of
this RTL met setup before the tree (run 6: +13.9 ps after the placed
repair), and the tree and hold repair gave 6,143 to 6,169 hold buffers in
runs 6 to 8, each stopped by the 10 % limit (``RSZ-0060``).

3 Diagnosis
===========

The RAMs block M1 to M4, so only M6 runs horizontally over them, against
M5 and M7 vertically. The 4:1 outline carries the data flow along the row,
and 2,590 nets cross x = 110 um in run 5 against about 2,200 horizontal
tracks there. The congestion of run 8, summed in bins of 20 by 10 um, lies
over the index RAMs at mid height (up to 7,640 in one bin at y = 40 um) and
over banks 3 and 4 next to the spine (1,000 to 1,600 a bin below y = 30 um).

With the index RAMs on the south edge (run 9), the band above them holds
all layers across the spine, and the overflow fell to a quarter. With a
taller core as well (run 10) it fell to 5,058, most of it in the 10 um
channels between the facing index RAMs, which hold about 400 RAM pins
each. A placement with the bank logic fenced into the bank channels
(``bank_regions.tcl``) crossed x = 110 um with 2,477 nets, no fewer, and
was not routed.

4 Fix
=====

The committed flow takes the floorplan of run 11: the index RAMs on the
south edge of the spine and the outline at 35 % starting utilization
(core 355.374 x 88.830 um), with the layer adjustment of ``fastroute.tcl``
(25 % on M2, 20 % above) in place of the platform's 25 % everywhere. The
plan's 52 % stands as a miss in the sign-off pending list, with runs 8, 9 and
10 as its three attempts. Run route1 (runs/route1.rst) is the first run of
this floorplan through detailed routing.

5 Not checked
=============

No run went past global routing. Run 7 was routed again with
``-allow_congestion`` to test the later stages, and left 3,255 of overflow
(943 on M2, 1,326 on M4, 921 on M6). The flow's global routing step then
stopped, since the resizer finds no routes to estimate from::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Timing was not read after the tree in runs 6 to 11. Run 11 cleared the clock
nets' non-default rule for the study. The committed flow keeps it.
