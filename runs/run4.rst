..
   ============================================================================
   run4.rst : continuous integration flow on the fixed RTL
   ============================================================================

==============================================
Run 4: continuous integration flow
==============================================

1 Scope
=======

Run 4 is ``make -f flow/flow.mk flow-ci FLOW_VARIANT=ci THREADS=6`` on the RTL
with the fixes of 15:32 (files of ``rtl/files.f``, SHA-1 ``fbfc7051``, no
commit yet), with every flow fix of runs 1 and 2. It decided whether the CI
part of the flow fits its budget. The placed repair of run 3 runs after
detailed placement and is not part of CI.

2 Figures
=========

The run gave the figures in the following table. Timing was read with
``flow-timing`` on ``3_3_place_gp.odb``, before any setup repair.

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Cells at synthesis (Yosys ``stat``)         60,069 standard cells, 20 macros
Flops at synthesis                          7,705
Core                                        318.654 x 79.650 um
Starting utilization                        51.4 % (plan 52 %)
Placed utilization at global placement      58.3 %
Worst setup slack, func, SS                 -322.3 ps
Total negative slack, func, SS              -281,087 ps
Worst hold slack, ideal clocks, FF          -11.0 ps
Global placement overflow, final            0.098
Scan chains                                 19 of 398 or 399 (clk), 1 of 137 (aclk)
Synthesis                                   3:02 min
Floorplan through global placement          6:45 min
Whole ``flow-ci``                           11:36 min
==========================================  ===================================

3 Tool output
=============

The floorplan check and its two bad inputs, then the early sign-off run::

   check_floorplan: 0 failures
   check-floorplan-selftest: pin_side|pins:ret0_valid fails as it must
   check-floorplan-selftest: settings|settings:MAX_ROUTING_LAYER fails as it must
   PASS  constrained  19 of 19 items passed, 79 s
   PASS  sdc          21 of 21 items passed, 80 s
   SIGNOFF PARTIAL srl (not signed off): 5 passed; ...

4 Diagnosis
===========

The CI part fits: 11:36 on six threads, against 20 minutes for all of CI.
The fixed RTL moved the worst groups. The drain queue fill from the
checkpoint positions now leads (-322.3 ps), then the index RAM read into
the load's answer (-268.4 ps) and the window's valid state into the drain
and the bank RAM address (-226.7 ps). They are listed in
``build/flow/PATHS.md``.

Two paths end on ``scan_out`` at -67 ps. Global placement has no repeaters
yet, and the chains of the west strips end about 300 um from their east
pins. Repeaters come with ``repair_design`` in the next step, which this
run did not reach.

5 Not checked
=============

Detailed placement, the placed repair and routing were not run on this
RTL. Slack on RAM paths rests on their typical view and is an estimate.
