..
   ============================================================================
   route2.rst : global routing with the bank regions
   ============================================================================

============================================
Runs route2 to route4: global routing stop
============================================

1 Scope
=======

Run route2 is ``make signoff`` from a clean checkout of commit ``1032044``
(frozen RTL ``3d704f6``, bank regions, eight threads). It stopped in global
routing. Run route3 took route2's clock-tree database through global routing
again with 15 % of M3 to M7 kept in place of 20 % and 50 iterations, from the
working tree, as a study.

2 Figures
=========

The placement matched run fence1, and the tree left setup and hold met on
placement parasitics, as the following table shows (slow corner, flow's
timing report).

==============================  ===============================
Stage                           Figure
==============================  ===============================
Floorplan                       core 354.240 x 88.560 um, 54,695 cells
Placed repair                   setup +20.2 ps
Clock tree, hold repair         5,554 hold buffers
After the tree                  setup +22.3 ps, hold +2.3 ps
route2, global routing          11 overflows after three rounds
route3, global routing          5 overflows after 45 iterations
==============================  ===============================

Global routing of route2 dropped the non-default rule of one clock net at
the end of each round of 30 iterations and started again, and stopped after
the third::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_window.gen_slot\[11\].slot_clock
   Total          4353589       1756472           40.35%             1 /  0 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

3 Diagnosis
===========

The overflowed gcells lie in the spine, along the top edge of the index
RAMs (y = 35 to 60 um, x = 148 to 203 um) and in a column under the north
pins at x = 186 um, all on the horizontal layers. With the bank registers in
their channels the spine holds the window, index and load logic alone, at
the placement density of 66 %, and every bus between the banks and the spine
crosses the band above the index RAMs. Each gcell is over by one track.

The regions are not the cause. Run route4 placed the same netlist without
them and had 605 overflowed gcells after 15 iterations, against 190 for
route2, so it was stopped.

4 Fix
=====

Global routing now ends with ``-allow_congestion`` and leaves the few
overflowed gcells to detailed routing, and keeps 15 % of M3 to M7. The same
clean checkout, updated to commit ``ec1dc64``, resumed ``make signoff`` at
global routing.

5 Not checked
=============

None of the three runs reached detailed routing. Route3 was stopped at
iteration 47 and route4 at iteration 19.
