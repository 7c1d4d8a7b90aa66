..
   ============================================================================
   run5.rst : clock tree and hold repair after the placed repair
   ============================================================================

=============================================
Run 5: clock tree and hold repair
=============================================

1 Scope
=======

Run 5 took the global placement of run 4 (``FLOW_VARIANT=ci``, RTL
``fbfc7051``, copied to ``FLOW_VARIANT=run5``) through resizing, detailed
placement with the placed repair, and the clock tree, with
``do-3_4_place_resized`` to ``do-4_cts`` on six threads. The tree was built
six times. Each build was read from the database written ahead of the
repair (``4_1_cts_tree.odb``) with propagated clocks, placement parasitics
and clock wires on M5, and the next build changed one cause.

2 Placement
===========

The placed repair closed almost all of the placed misses of this RTL::

   0* | ... | -251.017 | -12375.7 | -126416.9 | 1747 | gen_load\[0\].u_load.finding_3\[32\]$_DFF_P_/D
   final | ... |  -6.507 |    -14.9 |     -73.7 |   33 | u_drain.queue_addr\[71\]$_DFFE_PP_/D
   Took 324 seconds: source /work/main/flow/place_repair.tcl

3 Clock tree builds
===================

The following table gives each build, with the latency of the rising edge
at the ``clk`` registers and the worst slacks before any repair after the
tree, all at the slow corner.

=====  ==========================================  ===========  ==========  ========
Build  Change                                      Latency, ps  Setup, ps   Hold, ps
=====  ==========================================  ===========  ==========  ========
1      trunk of three ``BUFx12`` to the spine      no tree      (not read)  (not read)
2      trunk of ``BUFx16f``                        600 to 790   -159.3      -181.9
3      gates sized to ``ICGx4_L``, clusters of 16  460 to 660   -172.7      -206.2
4      one buffer for each RAM clock               440 to 560   -101.2      -89.4
5      buffers ahead of early clock gates          500 to 560   -95.6       -77.1
=====  ==========================================  ===========  ==========  ========

Build 1 left 3,876 registers on the trunk's last net, since the tree
builder skips a net that one of its own buffer cells drives::

   [WARNING CTS-0105] Net "clk_trunk_1_24871" already has clock buffer clk_trunk_3_24874. Skipping...

Build 2 had a mean arrival of 632 ps. The RTL's ``ICGx1_ASAP7_75t_R`` drove
its subtree with a slew of 336 ps, and leaf buffers sized by load held 30
registers or more, with delays of 100 to 136 ps::

   1   21.6  336.2  158.1  403.0 ^ gen_load[0].u_load.u_gate_3.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   103.5 1844.9 ^ clkbuf_leaf_70_clk_trunk_1_24871_regs/Y (BUFx12_ASAP7_75t_L)

Build 3 hung each RAM clock pin on the net ahead of its nearest leaf. A RAM
clock pin loads 25 fF, so the leaves on those nets were up to 100 ps late
(600 registers past 560 ps). Build 4 gave each RAM a buffer of its own. Its
worst path went from the register tree into a gated branch that the tree
builder had balanced 80 to 100 ps early::

   Startpoint: u_ckpt.tail[2]$_SDFF_PP0_
   Endpoint: gen_load[1].u_load.window_data_3[62]$_DFF_P_
   -101.2   slack (VIOLATED)

Build 5 added 34 buffers ahead of the clock pins of the early gates, which
brought every gated branch within 16 ps of the mean of ``clk``::

   [INFO FLW-0986] Clock gates: 34 buffers ahead of 42 gates, registers -9.7 to 15.9 ps from the mean of clk
   [INFO FLW-0982] mean arrival at the slow corner: clk 493.2, aclk 80.9 ps
   [INFO FLW-0983] aclk delayed by 23 BUFx2_ASAP7_75t_L, mean arrival 484.9 ps against 493.2 for clk

4 Hold repair
=============

Build 5 had 2,576 hold endpoints below zero (-38,452 ps in total), none of
them limited by setup slack. Most are scan inputs (412 on the window's data
slots alone) and the port registers of retire and load, whose minimum input
delay is 0 ps from the mean arrival. The stock repair, with ``BUFx2``, did
not finish: it stalled near 4,900 buffers with -6,400 ps left, and at its
first limit of 8 % of the instances it stopped the stage with
``RSZ-0060``. The limit is now 10 % and the stop is caught, which gave the
following figures::

   [INFO RSZ-0046] Found 4435 endpoints with hold violations.
   final |       0 |    6863 |            0 |    +3.1% | -21.257 | -67.370 | gen_load[1].u_load.finding_5[0]$_DFF_P_/SI
   [INFO FLW-0984] Hold repair added 6863 cells.

The hold buffer count after the tree is therefore 6,863, about 3 % of the
cell area, against the plan's 1,700 to 3,500.

5 Global routing
================

Global routing on M2 to M7 did not converge. Its overflow grew from 24,963
to 30,425 between the fifth and the tenth extra iteration, nearly all of it
on the horizontal layers, and it was stopped. The congestion report of the
fifth iteration, summed in bins of 20 by 10 um, puts it between x = 80 and
240 um, over banks 3 and 4, their channels and the spine:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
y, um  x=80   100    120    140    160    180    200    220    240
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
70     52     915    481    462    252    78     106    34     0
40     547    1061   587    289    176    86     265    216    6
10     789    941    323    381    311    44     183    213    0
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The RAMs block M1 to M4, so over the 20 RAMs only M6 runs horizontally,
against M5 and M7 vertically. 2,590 signal nets cross x = 110 um and 2,802
cross x = 140 um, against about 2,200 and 2,700 horizontal tracks after
the grid and the router's margin. Lower layer margins (0.1 to 0.3) did not
converge either. A placement with the bank logic fenced into the bank
channels gave 2,477 and 3,038 crossing nets, no better.

6 Not checked
=============

Nothing was detail-routed in this run, so there are no parasitics from
extraction. Slack on RAM paths rests on their typical view and is an
estimate.
