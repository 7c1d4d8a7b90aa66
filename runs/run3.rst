..
   ============================================================================
   run3.rst : placed setup repair by sizing and Vt swaps
   ============================================================================

=========================================
Run 3: placed setup repair
=========================================

1 Scope
=======

Run 3 repeated the detailed placement of run 2 (global placement copied)
with ``place_repair.tcl`` as ``POST_DETAIL_PLACE_TCL``: ``repair_timing``
on the placed wires with the moves ``unbuffer,sizeup,swap,vt_swap``, then
detailed placement again. The netlist is still that of run 1. Timing was
read with ``flow-timing FLOW_VARIANT=run3``, the floorplan with
``check-floorplan CHECK_LEGAL=1``.

2 Tool output
=============

The repair progressed at about three iterations a second and stopped with
misses left::

   [INFO RSZ-0099] Repairing 1960 out of 1960 (100.00%) violating endpoints...
          0* | ... | -474.016 | -178363.9 | -596665.4 | 1960 | u_index.ram_write_data\[2\]$_SDFF_PP0_/D
       final | ... | -332.372 | -143419.2 | -417450.6 | 1922 | u_index.ram_write_data\[15\]$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 3138 instances: 1071 up, 0 up match, 0 down, 2067 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 760 seconds: source /work/main/flow/place_repair.tcl

The worst path after the repair has 41 cells, with 1,335 ps of cell delay
and 53 ps of wire::

   Startpoint: u_window.valid[6]$_SDFF_PP0_
   Endpoint: u_index.ram_write_data[15]$_SDFF_PP0_
   -333.5   slack (VIOLATED)

3 Figures
=========

The following table compares the detailed placements of runs 2 and 3.

==========================================  ==============  ==============
Figure                                      Run 2           Run 3
==========================================  ==============  ==============
Worst setup slack, func, SS                 -474.0 ps       -333.5 ps
Total negative slack, func, SS              -596,665 ps     -419,596 ps
Worst setup slack, shift, SS                +4,082.1 ps     +4,146.6 ps
Worst hold slack, ideal clocks, FF          -12.3 ps        -11.9 ps
Cells after detailed placement              69,508          69,485
SLVT share                                  8.8 %           11.7 %
Placed utilization (cells, no taps)         (not read)      61.0 %
Design area (cells, taps, macros)           16,144 um2      16,183 um2
==========================================  ==============  ==============

The floorplan check passed on the detailed placement: starting utilization
51.7 % (plan 52 %), core 318.65 x 79.65 um, all 20 RAMs clear of rows and
cells for 2 um and in their planned orientation, 805 ports on their sides,
20 chains (19 clk chains of 393 or 394 flops, one aclk chain of 137), and
no signal above M7.

4 Diagnosis
===========

The repair converges and takes 140 ps, at a cost of 3 points of SLVT share.
What remains is logic depth: the worst path is 96 % cell delay. The groups
that miss are listed with their slack in ``build/flow/PATHS.md`` for the RTL.
The placement aim of -55 ps is missed by 280 ps and cannot be reached by
the flow on this RTL.

5 Next
======

The next run takes the RTL with the registers that those paths need. The
repair costs 13 minutes of the placement stage, which is outside CI.

6 Not checked
=============

Nothing was routed and no clock tree was built, so hold is read with ideal
clocks. Slack on RAM paths rests on their typical view and is an estimate.
