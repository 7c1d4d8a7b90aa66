..
   ============================================================================
   split35.rst : the window split RTL at 35 %, through global routing
   ============================================================================

==========================================================================
Run split35: the window split RTL at 35%, through global routing
==========================================================================

1 What ran
==========

``make flow-grt FLOW_VARIANT=base THREADS=10`` at commit ``b08ea36`` (the
window split RTL before the constant-index rewrite of ``5a9d009``, which
changes no logic) ran synthesis, floorplan, placement, the clock tree and
global routing with the flow as committed, at 35% and with the global
route's wire resistance and capacitance at 1.3 times the platform's on M3
to M7 (``SRL_GRT_RC_SCALE``). It shared the machine with other work. It was
stopped in global routing, before any repair on the global routes, so that
the stop could land.

2 Results
=========

The split RTL gives 7,050.6 um2 of cells and a core of 349.920 x 87.480 um
at 34.8%. Placed repair ended at -34.0 ps, on the scan-enable pin of a
window slot register, a path that sign-off's modes hold by case analysis.
The tree added 2,846 hold buffers and put clk's mean arrival at 467.9 ps
and aclk's at 472.2 ps at the slow corner.

The crossing report of the placement (``runs/crossing_split35.rpt``) is
compared with run clean3's, of the frozen RTL at 35%, in the following
table. The centre line carries 10% fewer nets, and the spine edges about as
many.

============  =======  =======  ==============  ===============
Cut           clean3   split35  Tracks, clean3  Tracks, split35
============  =======  =======  ==============  ===============
spine_west    1,956    1,933    2,576           2,525
centre        2,254    2,017    2,896           2,845
spine_east    2,017    2,092    2,576           2,525
============  =======  =======  ==============  ===============

The first global route did not end without overflow, as the congestion
reports show. The router gave up the clock leaf rule on one net after each
round of 30 iterations (GRT-0273), and the overflow stood in the spine at
x = 146 to 154 um, just above the index RAMs, and near x = 186 um.

::

   round 1, iterations 5, 10, 15, 20, 25:  989, 170, 49, 25, 9
   round 2, iterations 5, 10, 20, 25:      137, 63, 6, 4
   round 3, iteration 5:                   139 (stopped)

The frozen RTL's first route ended without overflow within one round on
runs clean1 and clean3, so the split RTL routes worse at 35% with the
same flow.

3 Not run
=========

The repair rounds on the global routes, detailed routing and sign-off did
not run, so the effect of the resistance and capacitance factor on the
repair and on sign-off is still unmeasured.
