..
   ============================================================================
   run2.rst : placement without the wireless repair, stock placed repair
   ============================================================================

==========================================================
Run 2: placement without the wireless repair
==========================================================

1 Scope
=======

Run 2 took the synthesized netlist of run 1 (copied, so the RTL is the
same) through floorplan and placement with the two fixes of run 1:
``REMOVE_ABC_BUFFERS = 1`` and ``GPL_ROUTABILITY_DRIVEN = 0``. Setup repair
was left to the stock ``3_6_place_repair_timing`` step after detailed
placement. Timing was read with ``flow-timing FLOW_VARIANT=run2`` on
``3_5_place_dp.odb``.

2 Tool output
=============

The floorplan dropped the synthesis buffers in seconds::

   [INFO RSZ-0026] Removed 6391 buffers.
   Elapsed time: 0:28.56

Global placement finished in half the time of run 1::

   [INFO GPL-1013] Total timing-driven delta area: 1192.64 (+13.56%)
   Took 286 seconds: global_placement -density 0.66 ... -timing_driven ...

The stock placed repair printed its first line and then no other for
14 minutes, at 263 % CPU, and was stopped::

   [INFO RSZ-0099] Repairing 1960 out of 1960 (100.00%) violating endpoints...
          0* | ... | -474.016 |  -178363.9 |  -596665.4 |   1960 | u_index.ram_write_data\[2\]$_SDFF_PP0_/D
   Command terminated by signal 15
   Elapsed time: 14:14.93

3 Figures
=========

The following table compares the detailed placements of runs 1 and 2,
both read by ``flow-timing`` in sign-off's modes.

==========================================  ==============  ==============
Figure                                      Run 1           Run 2
==========================================  ==============  ==============
Worst setup slack, func, SS                 -583.6 ps       -474.0 ps
Total negative slack, func, SS              -787,577 ps     -596,665 ps
Worst setup slack, shift, SS                +4,002.3 ps     +4,082.1 ps
Worst hold slack, ideal clocks, FF          -12.0 ps        -12.3 ps
Global placement HPWL, final                838,042         696,302
Global placement overflow, final            0.098           0.099
Cells after detailed placement              70,867          69,508
SLVT share                                  11.5 %          8.8 %
Design area (cells, taps, macros)           16,313 um2      16,144 um2
Floorplan, global placement                 7:10, 10:37     0:28, 5:17
==========================================  ==============  ==============

Synthesis (4:20, run 1) through global placement now takes about 13
minutes on six threads.

4 Diagnosis
===========

Both fixes paid. Slack improved by 110 ps with no repair at all, with
17 % less wire length than run 1, and the CI part of the flow fits its
budget. The stock placed repair does not converge on this netlist: it
finished no pass in 14 minutes. Which move held it was not traced. The
wireless repair of run 1, limited to sizing, pin swaps and Vt swaps, did
progress at about nine iterations a second on the same netlist.

5 Fix for the next run
======================

``place_repair.tcl`` runs as ``POST_DETAIL_PLACE_TCL``: a setup repair on
the placed wires with sizing, pin swaps and Vt swaps only, followed by
detailed placement again. The stock ``3_6`` step is no longer used.

6 Not checked
=============

Congestion was not measured beyond the placer's overflow, since nothing was
routed. Slack through the RAMs rests on their typical view and is an
estimate.
