..
   ============================================================================
   run1.rst : first synthesis and placement of srl
   ============================================================================

=====================================
Run 1: first synthesis and placement
=====================================

1 Scope
=======

Run 1 took the first RTL that elaborated with all 20 RAMs (files of
``rtl/files.f``, SHA-1 of their contents ``534109bb``, no commit yet) through
synthesis, floorplan, scan insertion, global and detailed placement with
``make -f flow/flow.mk flow-synth flow-place THREADS=6``. Every unit of the
RTL was written by then; later RTL fixes are not in this run. Timing was read
with ``flow-timing`` on ``3_5_place_dp.odb`` and the floorplan check with
``check-floorplan CHECK_LEGAL=1``. Nothing was routed.

2 Figures
=========

The run gave the figures in the following table. Times are wall-clock on
six threads.

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Cells at synthesis (Yosys ``stat``)         62,810 standard cells, 20 macros
Flops at synthesis                          7,620 ``DFFHQNx1``, 42 clock gates
Cell area at synthesis (LEF sizes)          7,771 um2
Core                                        318.654 x 79.650 um (4.0 to 1)
Starting utilization                        51.7 % of 15,035 um2
Placed utilization (cells, no taps)         61.9 %
Cells after detailed placement              70,867, SLVT 11.5 %
Worst setup slack, func, SS                 -583.6 ps
Total negative slack, func, SS              -787,577 ps
Worst setup slack, shift, SS                +4,002.3 ps
Worst hold slack, ideal clocks, FF          -12.0 ps
Global placement overflow, final            0.098
Scan chains                                 19 of 393 or 394 (clk), 1 of 137 (aclk)
Synthesis, floorplan, global placement      4:20, 7:10, 10:37 min
==========================================  ===================================

3 Tool output
=============

The floorplan stage spent most of its time in a setup repair without wires::

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup ...
   [INFO RSZ-0094] Found 1394 endpoints with setup violations.
       0* | ... | -218.491 | ... | 1394 | gen_load\[1\].u_load.finding_3\[26\]$_DFF_P_/D
    final | ... | -146.074 | ... |  253 | u_index.ram_write_data\[95\]$_SDFF_PP0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 401 seconds: repair_timing ...

Global placement ran its routability loop to the end without reaching the
target::

   [INFO GPL-0043] Average top 0.5% routing congestion: 1.5445
   [INFO GPL-0056] Minimum observed routing congestion: 1.3503
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing
   congestion, could not reach target.
   [INFO GPL-1013] Total timing-driven delta area: 982.18 (+11.15%)
   Took 558 seconds: global_placement -density 0.66 ... -routability_driven -timing_driven ...

The worst placed path runs through about 40 cells, of which one long net
accounts for 72 ps::

   Startpoint: u_ckpt.flight_rewind_tag[2]$_DFF_P_
   Endpoint: u_window.block_slot[12]$_DFFE_PP_
   ...
   -583.6   slack (VIOLATED)

4 Diagnosis
===========

The setup misses are logic depth in the RTL, not placement. Before any wire
was known the same paths already missed by 218 ps, and the floorplan repair
brought that only to 146 ps. The worst groups are the rewind tag compare
into the window's slot blocking, the window's bucket state into the index
write data, the oldest checkpoint into the drain queue, and the window CAM
into the load's forwarded data. Each needs another register stage in the
RTL. No flow setting closes a 580 ps miss at 1,111 ps.

The flow spent 7 minutes in a setup repair without wires, which left the
same logic-depth misses for the placed repair, and 9 minutes in global
placement, whose routability loop gave up. Synthesis through global
placement took 25 minutes, against a CI budget of well under 15.

5 Fixes for the next run
========================

* ``REMOVE_ABC_BUFFERS = 1`` drops the synthesis buffers at the floorplan in
  place of the wireless repair. Setup repair moves after detailed placement
  (``3_6_place_repair_timing``), where the wires are known.
* ``GPL_ROUTABILITY_DRIVEN = 0``. Congestion is left to global routing,
  which sees the real layer capacities.
* The paths in section 4 go to the RTL, listed with their slack and
  endpoint count.

6 Not checked
=============

Routing, the clock tree and hold with real clocks were not run. The RAM
macros have one typical view, which both corners read (``STA-1140`` warns
of the second read, and the fast corner was seen to apply the RAM's 50 ps
hold time). Slack on paths into and out of the RAMs is therefore an
estimate.
