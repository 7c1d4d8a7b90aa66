..
   ============================================================================
   pad1.rst : padded placement, converged detailed route, ECO and sign-off
   ============================================================================

===========================================================
Runs dens2 and pad1: spreading the spine for detailed route
===========================================================

1 Cause
=======

Detailed routing of run full2 took 29 to 35 minutes an iteration on 12
threads and left 65,663 violations after its first. Its report put most
of them on M2 to M4 in the spine. Two readings of full2's databases showed
why:

- Cell area over free area in bins of 20 x 15 um, on the global-routed
  database (``5_1_grt.odb``), was 55 to 79 % in the spine (x = 80 to
  260 um), while the bands over the bank RAMs (y above 45 um at
  x < 80 um and x > 280 um) held almost no cells. The placer packs to its
  density target of 66 % where the nets pull, and left the rest empty.
- The worst bin of the router's report (x = 120 to 140 um, y = 15 to
  30 um) held 4,038 of its 27,459 markers. It holds 5,040 cells, most of
  them OA33x2, OA22x2, AND4x1 and OA222x2 of a wide AND-OR select, with
  select nets of 30 to 41 pins: many pins on little area.

Both point to local pin density, not to the global-route capacity, which
had no overflow.

2 Studies
=========

Both runs start from full2's synthesis and floorplan (the same inputs,
copied with their dates kept in order), at commit ``f8cc877``, with one
setting on make's command line each, 7 threads each, side by side.

=============================  ===================  ===================
Figure                         dens2                pad1
=============================  ===================  ===================
Setting                        PLACE_DENSITY=0.50   CELL_PAD_IN_SITES_
                                                    GLOBAL_PLACEMENT=2,
                                                    CELL_PAD_IN_SITES_
                                                    DETAIL_PLACEMENT=1
Spine bins after legalization  33 to 55 %           30 to 55 %
Setup after placed repair      +1.1 ps              +0.5 ps
clk mean after the tree (SS)   507.7 ps             530.1 ps
Hold buffers after the tree    6,185                6,226
Overflowed gcells, GRT 5 / 10  386 / 43 / 8         281 / 24 / 2
/ 15
Global route overflow          0                    0
Global route wire length       1,181,636 um         1,209,313 um
Global routing time            43 min               23 min
=============================  ===================  ===================

Full2 had 598, 33 and 1 overflowed gcells at the same steps, and
1,117,579 um. Both spread the spine into the bands over the bank RAMs.
Pad1 routed globally in half the time of dens2, and it pads exactly the
small, pin-dense cells of the hot bin, so pad1 went on to detailed routing
and its settings were committed (``flow/config.mk``).

3 Detailed route of pad1
========================

Detailed routing ran on 14 threads (``5_2_route``; a first start on 8
threads was stopped in iteration 0 to give it the whole machine).

=========  ==========  =======
Iteration  Violations  Time
=========  ==========  =======
0          49,619      28 min
1          18,462      31 min
2          17,395      30 min
3          1,774       18 min
4          539         7 min
5          184         3 min
6          92          3 min
7          75          7 min
8          54          9 min
9          54          8 min
10         34          3 min
11         20          2 min
12         17          0.4 min
13         17          0.3 min
14         1           8 min
15         1           0.1 min
16         1           4 min
=========  ==========  =======

The route took 2 h 42 min (25 CPU hours, 31.9 GB at its peak) and ended
with one violation, where full2's first attempt had 34,119 after
iteration 2 and full1 1,383 after iteration 11. From iteration 7 on, one
or two workers ran at a time (a load of about 1 on 15 cores). Antenna
check: 0 net and 0 pin violations.
