..
   ============================================================================
   route2.rst : global routing with the bank regions, runs route2 to route5
   ============================================================================

===========================================
Runs route2 to route5: global routing stops
===========================================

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

4 Fixes and reruns
==================

The same clean checkout was updated and ``make signoff`` resumed at global
routing twice, as its dependencies decided. The following table gives each
attempt.

=======  ========  ======================================  =====================================
Run      Commit    Change                                  Result
=======  ========  ======================================  =====================================
route2   1032044   none                                    11 overflows after 3 rounds, GRT-0116
rerun    ec1dc64   15 % kept on M3 to M7,                  a fourth round started after about
                   ``-allow_congestion``                   an hour, stopped by hand
route5   d7c5b4f   clock rules cleared before routing      no overflow after one round, then
                   (``global_route.tcl``)                  GRT-0116 after the repair
=======  ========  ======================================  =====================================

Route5 routed globally without overflow in 778 s::

   Total          4582416       1656883           36.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1117579 um

The repair on the global routes then found 378 slew and 5 capacitance
violations and inserted 733 buffers in 379 nets. The incremental route of
those nets did not fit, and the step stopped before timing repair::

   [INFO RSZ-0038] Inserted 733 buffers in 379 nets.
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

``-allow_congestion`` was taken out again afterwards (commit ``817f06b``),
since route5's first route needed none and the flag would let detailed
routing start from an overflowed route.

5 Placement density
===================

The route of route5 after the repair wrote no congestion report. The
overflow of route2 sat in the spine, where the placement reaches the
density target of 66 %. Run dens1 placed the same netlist at a target of
55 % (on make's command line, a study) and routed globally with the
committed settings. Spreading the cells lengthened the wires and left more
overflow, not less::

   route5 (66 %)   Total  4582416  1656883  36.16%   0 /  0 /  0    1,117,579 um
   dens1  (55 %)   Total  4582592  1745195  38.08%   4 /  0 / 29    1,174,378 um

The density target stays at 66 %. The open step is the repair after global
routing, whose 733 slew buffers in route5 did not fit. Detailed routing,
the final reports, GDS and the full sign-off of the frozen RTL have not run.

6 Not checked
=============

None of these runs reached detailed routing. Route3 was stopped at
iteration 47 and route4 at iteration 19. No timing was read on global
routes of the frozen RTL.

7 Run full1
===========

Run full1 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ``ad5bc16``, which skips the repair on global
routes (``SKIP_INCREMENTAL_REPAIR = 1``) and moves slew repair into the
ECO on the routed layout (``eco.tcl``). Placement and the clock tree
repeated route2 exactly (5,554 hold buffers). Global routing took 759 s
and ended as route5's first route::

   Total          4582416       1656883           36.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1117579 um

Detailed routing started with no overflow. In its 11th iteration it had
1,383 violations, and it was still running on one thread when these
figures were written. A session on the global-route database that read
the route guides printed GRT-0008 (no parasitics from a guide file), so
its slack and slew figures rest on other parasitics and are not quoted.
No routed database, GDS, ECO or full ``signoff run`` of full1 exists yet.
