..
   ============================================================================
   rtl_timing.rst : RTL changes for placed timing, runs int5 to rtl2_3
   ============================================================================

===========================================
Runs int5 to rtl2_3: RTL changes for timing
===========================================

1 Scope
=======

Four runs took successive RTL versions through synthesis and global
placement with ``make -f flow/flow.mk flow-global-place FLOW_VARIANT=V`` and
read timing with ``flow-timing`` on ``3_3_place_gp.odb``. Timing is at SS,
0.63 V, with 5 % OCV (10 % on the RAMs), 33 ps setup uncertainty, ideal
clocks and scan flops, before any placement repair. The RAM views are typical
only, so slack through them is an estimate. The aim at this stage is a worst
slack of -55 ps. Nothing after global placement was run for these variants,
and the fast corner was not read.

2 Cause and fix
===============

In int5 the worst group ran from the window state to the index drop record.
The drop was registered on its way to the index in rtl2_1. That run also moved
the rewind decision into its own register stage, which ``REWIND_DELAY`` of 3
allows. rtl2_1 then showed the drain's take from the window, a lookup whose
hit enables about 500 queue flops, at -199.7 ps. Registering the take before
it fills the queue removed it in rtl2_2, where the worst internal path was
the load's window CAM into its forward data at -14.5 ps. rtl2_3 makes the
per-slot address compare in the load's first cycle and registers it.

In rtl2_3 every path between registers and RAMs meets. The two paths that
remain run from the last flop of a scan chain to ``scan_out``, which carries
a 500 ps output delay in functional mode:

::

   perr_pos[1]$_DFF_P_/QN   292.0 ps, 56.8 fF, unbuffered (rtl2_2)
   scan_out_buffer_0/Y      663.6 ps arrival, slack -86.3 ps

The flow's stitching picks the flop that ends each chain, and the net is not
buffered at global placement.

3 Figures
=========

The runs gave the figures in the following table, functional mode at SS.

=========  ========  ==========  ==========  ========  =====================
Run        Commit    WNS (ps)    TNS (ps)    Cells     Worst group
=========  ========  ==========  ==========  ========  =====================
int5       3955494   -112.6      -16,074     56,889    window to drop record
rtl2_1     none      -199.7      -73,352     56,451    drain window take
rtl2_2     3b4b5bb   -86.3       -370        56,138    chain end to scan_out
rtl2_3     77851f7   -97.4       -137        56,392    chain end to scan_out
=========  ========  ==========  ==========  ========  =====================

Shift mode meets in every run, by about 4,300 ps. Placement varies from run
to run: the drain group moved between -30 and -200 ps without a change to its
logic.

4 Detailed placement
====================

rtl2_3 was then taken through resizing, detailed placement and the placed
repair (``make -f flow/flow.mk flow-place FLOW_VARIANT=rtl2_3``, six
threads), and timing was read on ``3_5_place_dp.odb``. The repair buffered
the chain-end nets, and both modes meet at SS:

::

   worst slack max 21.0      (func)
   tns max 0.0
   worst slack min -0.1      (func, ideal clocks)
   worst slack max 4318.4    (shift)

The design then holds 60,090 instances, with SLVT at 8.3 % of cells
(``scripts/vt_mix.tcl``). The layout picture ``srl_place.png`` is this
database. Clock tree, routing and the fast corner were not run on it.

