..
   ============================================================================
   route1.rst : first run of the south-edge floorplan through routing
   ============================================================================

==============================================
Run route1: first detailed routing
==============================================

1 Scope
=======

Run route1 took RTL ``77851f7`` through the committed flow of commit
``fa1158e`` (``FLOW_VARIANT=route1``, ``make flow-final`` on eight threads):
the index RAMs on the south edge of the spine, the outline at 35 % starting
utilization and the layer adjustment of ``fastroute.tcl``. Its figures are
given in the following table, from the flow's own logs at the slow corner.

=============================  ========================================
Stage                          Figure
=============================  ========================================
Floorplan                      core 355.374 x 88.830 um, 56,241 cells
Clock tree, hold repair        5,050 hold buffers, hold +10.0 ps
After the tree (placement RC)  setup +24.9 ps, hold +11.1 ps
Global routing                 overflow 0 after 30 iterations
Global routing repair          setup -110.5 ps on one endpoint, hold +5.1 ps
=============================  ========================================

2 Global routing
================

Global routing converged with the clock nets' non-default rule kept::

   Total          4395255       1504400           34.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1020600 um

The repair after global routing started from 282 failing endpoints and
left one::

   0* | ... | -328.020 | -1446.7 | -10044.2 | 282 | gen_bank\[1\].u_bank.result_parity_error$_DFF_P_/D
   final | ... | -110.458 |     0.0 |   -110.5 |   1 | gen_bank\[1\].u_bank.result_parity_error$_DFF_P_/D

3 Diagnosis
===========

The failing paths run from a log RAM's read data through the 128-bit parity
tree to the bank's result register, which the plan gives to cycle 4 inside
the bank. In route1 the result registers of banks 0 to 3 stood east of the
spine, at a median x of 235 to 240 um, against RAM columns at x = 2 to
109 um. A timing session that routed the repaired database of route1 again
(``global_route``, then ``estimate_parasitics -global_routing``) read
-509.5 ps on bank 0's path, where the flow's own repair had ended at
-110.5 ps on bank 1's. The parity tree of bank 0 was strung along the row,
with nets of 40 to 55 fF and slews up to 690 ps at the slow corner::

   place16039/Y (BUFx3_ASAP7_75t_L)   53.0 fF  145.4   838.9
   _093974_/B (XOR2x2_ASAP7_75t_R)            641.4  1053.4
   _093988_/Y (XNOR2x2_ASAP7_75t_SL)  54.7 fF  303.2  1373.1
   _093989_/B (XNOR2x2_ASAP7_75t_R)           687.6  1595.9

The RAM clock buffer of bank 0 was fed from a tree node 115 um away, since
the nearest leaf buffer drove registers that had left the bank, so the RAM
was clocked about 110 ps after the result register instead of ahead of it.

The wire of a register that sits anywhere between its RAM and its loads in
the spine costs the same wire length, so the placer had no reason to keep
the register at the bank.

4 Fix
=====

The flow now holds each bank pair's registers in the pair's channel during
global placement (``macros.tcl``) and releases the regions before
legalization (``detail_place.tcl``). In run fence1 (RTL ``3d704f6``,
placement only) every bank's registers stand in their channel, for example
bank 0 between x = 21.0 and 33.4 um, and placed setup is +20.2 ps. Run
route2 takes this flow to the end.

5 Not checked
=============

Detailed routing of route1 was started twice as a study and stopped by
hand both times, once after the first iteration (62,625 violations, 28
minutes on eight threads) and once within it, so no routed database of
route1 exists. Its RTL is older than the frozen one, so none of its figures
is the design's.
