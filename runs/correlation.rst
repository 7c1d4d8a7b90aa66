..
   ============================================================================
   correlation.rst : the flow's timing estimates against sign-off, run clean3
   ============================================================================

=====================================================================
Run correlation: the estimate on the global routes against sign-off
=====================================================================

1 What ran
==========

The flow's own figures did not predict sign-off's. On run clean3 the last
global routes read a worst setup slack of -38.2 ps at SS in functional
mode, and the routed layout of the same netlist read -178.7 ps before the
ECO. After the ECO the flow's estimate read -33.6 ps and sign-off
-113.7 ps (``runs/clean3.rst``, sections 2, 3 and 5).

Run clean3's databases were timed again, each in an OpenROAD session of its
own on 1 or 2 threads, at the slow corner only (own scripts, not
committed). Each stage was timed as the flow times it:

================  =========================================  =========================================
Stage             Database and parasitics                    Constraints
================  =========================================  =========================================
Placement         ``base/3_place.odb``, placed estimate      ``3_place.sdc``, ideal clocks
Clock tree        ``base/4_cts.odb``, placed estimate,       ``4_cts.sdc``, propagated clocks
                  clock wires as M5
Global routes     ``base/5_1_grt.odb``, estimate on the      ``5_1_grt.sdc``
                  global routes (platform ``setRC.tcl``)
Routed            ``base/6_final.odb``, ``6_final.spef``     ``srl_func.sdc`` read as ``flow/eco.tcl``
                                                             reads it
Sign-off          ``base_eco`` layout, sign-off's            ``srl_func.sdc`` as sign-off reads it
                  ``SS.spef``                                (its libraries, OCV, its checks enabled)
================  =========================================  =========================================

Each session reproduced the figure of the run: -38.2 ps on the global
routes, -178.7 ps routed and -113.7 ps at sign-off.

2 Sampled paths
===============

Ten register paths were timed at every stage with the same startpoint and
endpoint: the worst of sign-off on ``base_eco``, and the worst register
paths of the routed layout, of the global routes and of the clock tree.
The table gives the setup slack in ps. The netlist of the global routes and of the routed
layout is the same, so only those two columns compare one circuit.

===============================================================  ======  =====  ======  ======  ========
Path                                                             Placed  Tree   Global  Routed  Sign-off
===============================================================  ======  =====  ======  ======  ========
``u_ckpt.tail[0]`` to ``u_drain.window_addr[21]``                 102.6   68.7    -9.8  -112.1    -113.7
``u_ckpt.tail[0]`` to ``u_drain.window_addr[27]``                 100.6   65.6    -8.0  -100.3    -105.3
``u_window.valid[7]`` to bank 7 data RAM ``wd_in[45]``             83.9   50.8    30.6   -83.7     -65.6
``u_window.younger[1]`` to bank 1 data RAM ``wd_in[39]``          176.5  145.0   121.5   -26.0     -45.9
Index RAM 2 to ``gen_load[1].u_load.finding_3[25]``               110.4   72.6   -23.7   -39.3     -40.2
``u_ckpt.tail[3]`` to ``u_counters.peak_count[6]``                 16.3  -18.9    15.7   -14.8     -34.6
``u_window.younger[2]`` to bank 2 meta RAM ``wd_in[42]``          196.2  151.0    15.7  -178.7     -10.9
``gen_slot[15].bucket_held[6]`` to index RAM 0 ``wdata_in[29]``   113.5   34.5    -3.8  -126.4     158.2
``u_window.row_picked[3]`` to index RAM 3 ``wmask_in[47]``        147.0   77.7   -38.2  -112.3      56.4
``u_drain.error_pos[3]`` to ``u_counters.peak_count[5]``            8.8  -27.1    15.5   -12.5     -33.3
===============================================================  ======  =====  ======  ======  ========

The worst path of sign-off, stage by stage (ps; clock arrivals at the
launching and capturing clock pins, the capture without its period):

=============  ======  ======  =======  ====  ======
Stage          Slack   Launch  Capture  CRPR  Data
=============  ======  ======  =======  ====  ======
Placed          102.6     0.0      0.0   0.0   939.0
Tree             68.7   544.5    479.6  39.1   954.7
Global routes    -9.8   620.8    526.8  42.9  1007.9
Routed         -112.1   632.9    535.9  42.7  1107.2
Sign-off       -113.7   638.7    541.2  43.1  1108.8
=============  ======  ======  =======  ====  ======

Of the 102.3 ps that this path loses from the global routes to the routed
layout, the clock takes 3 ps and the data path 99 ps. Most of it lies on
three wide nets, given here as estimated on the global routes against
extracted: wire capacitance (fF), resistance from the driver to the sink
on the path (kOhm), and length (um) against the pins' bounding box.

========  =====  ===========  ===========  =====  ======  ======  =====================
Net       Sinks  Capacitance  Resistance   HPWL   Global  Routed  Slew at the sink (ps)
========  =====  ===========  ===========  =====  ======  ======  =====================
net17317     42  30.4 / 39.2  3.92 / 4.82  104.7   192.7   180.8  249.9 / 336.0
net17303     35  15.2 / 16.7  1.20 / 1.36   50.8    99.2    81.8  102.3 / 118.1
net17299     88  25.3 / 28.9  2.50 / 3.45   41.2   189.8   137.6  260.5 / 321.1
========  =====  ===========  ===========  =====  ======  ======  =====================

The routed nets are no longer than their global routes: the global router
counts whole routing cells, and its lengths over all nets are 14 % above
the routed ones. Detours against the placed distance are therefore not
the cause. The layers match too: the detailed router kept each net on
the layers that the global router gave it (``net16461``: 94.6 and 91.9 um
of M4, 43.9 and 42.3 um of M5).

3 Causes
========

The sessions and the extractions were compared first:

- Session, constraints, libraries and derates: none. The flow's session
  and sign-off's give the same slack and TNS on both routed layouts, to
  0.1 ps (-178.7 and -24,752.4 ps on ``base``, -113.7 and -3,213.1 ps on
  ``base_eco``). Both read the same SDC with its 5 % derates, both time
  on-chip variation with reconvergence removed, and the clock gate views
  that sign-off edits are on none of these paths. The flow's written SDC
  keeps the reference register that it picked at the tree, which moves the
  port paths from ``drn_ready`` by 8.4 ps only.
- Extraction: none. Sign-off's ``SS.spef`` and the flow's ``6_final.spef``
  of ``base_eco`` differ only in their date line: both come from
  OpenRCX with the platform's rules and the same via resistances.
- Read in full onto the global-route database, the flow's extraction gives
  exactly the routed slack on every register path, so the whole gap is in
  the parasitics of the global routes.

The gap on each path, split by what was replaced (ps, global routes less
routed):

============================  =====  =====  ===========  ==========  =========
Path                          Gap    Clock  Capacitance  Resistance  Remainder
============================  =====  =====  ===========  ==========  =========
``tail[0]`` to ``[21]``       102.4    2.6         44.2         7.3       50.9
``tail[0]`` to ``[27]``        92.3    3.0         43.4         8.3       40.6
``valid[7]`` to bank 7        114.3    5.9         83.5         7.8       23.1
``younger[1]`` to bank 1      147.5    5.5        109.2         9.7       28.6
Index RAM 2 to load 1          15.6   13.0         25.8        -7.6       -2.6
``tail[3]`` to counters        30.5    8.4         24.2       -24.9       31.3
``younger[2]`` to bank 2      194.3    2.2        130.3        28.2       35.8
Slot 15 to index RAM 0        122.5   -6.4         80.4        10.6       31.5
``row_picked[3]`` to RAM 3     74.2    5.3         54.3         1.3       18.5
``error_pos[3]`` to counters   28.0    5.8         27.5       -24.5       25.0
============================  =====  =====  ===========  ==========  =========

The clock column reads the routed clock nets alone. The capacitance
column scales each net's estimate to its extracted total, the resistance
column then its total resistance, and the remainder is how the resistance
and capacitance are spread along each net. The clock nets are scaled in
the capacitance and resistance columns too, so the columns add up to the
gap within a few ps.

- Capacitance per um: fitted over 60,848 nets against their routed
  lengths, the extraction gives 0.180, 0.202, 0.226, 0.209, 0.225 and
  0.191 fF/um on M2 to M7, against the platform's 0.185, 0.154, 0.189,
  0.172, 0.176 and 0.147: 3 % less on M2 and 19 to 31 % more on M3 to
  M7. Coupling is 63 % of the extracted capacitance. Over nets above
  30 um the extraction holds 19 % more capacitance than the estimate.
  It is the largest cause on eight of the ten paths (24 to 130 ps).
- Resistance per um: as the platform's on M5 to M7, lower on M2 to M4.
  Via resistance is the platform's, but detailed routing made 966,231
  vias where the global routes had 484,659.
- Remainder: on wide nets the detailed route reaches the path's sink
  over a longer branch than the global route, so that its resistance
  from the driver rises more than the net's total (``net17299``: 2.50 to
  3.45 kOhm). It costs 18 to 51 ps on nine of the ten paths.
- Clock: -6 to 13 ps. The leaf rule that the global routes keep and
  detailed routing drops moves the routed clock little.

4 Fix
=====

The estimate on the global routes takes 1.3 times the platform's
resistance and capacitance on M3 to M7, and M2 keeps the platform's
values (``flow/estimate_rc.tcl``, sourced by ``flow/global_route.tcl``
and ``flow/global_route_restart.tcl``, factor ``SRL_GRT_RC_SCALE`` in
``flow/config.mk``). The factor stands for the measured capacitance and
for the extra vias and longer sink branches together, so it was chosen on
endpoint slack, not on layer values. Later stages read the platform's
values again, and the routed layout is timed from its extraction as
before.

Factors were compared on ``5_1_grt.odb`` against the routed slack of the
same endpoints. The table gives the error of the estimate (estimate less
routed, ps): over the 1,500 worst routed endpoints, and over the 100
worst.

==============================  ======  =====  ====  =========  ====  ============
Estimate on the global routes      WNS   Mean    SD  Worst 100    SD  Within 25 ps
==============================  ======  =====  ====  =========  ====  ============
Platform values (the flow)       -38.2   85.1  35.2      130.5  36.2  0 of 100
All layers, C 1.15, R 1.2       -109.1   18.0  24.5       38.8  26.4  35 of 100
All layers, C 1.25, R 1.2       -156.7  -15.2  23.4       -3.9  24.5  57 of 100
M2 C 1.05 R 1.1, M3-M7 1.3/1.2  -155.4   -3.6  24.6        6.6  18.9  80 of 100
M3 to M7 at 1.3 (committed)     -168.9   -1.9  26.6        7.3  16.0  87 of 100
Routed (extraction)             -178.7
==============================  ======  =====  ====  =========  ====  ============

With the committed factor the global routes read -168.9 ps (TNS
-28,327 ps against -24,710 ps routed), 9.8 ps from the routed figure
that sign-off read before the ECO. The committed file itself was sourced
for that figure. On the sampled paths:

============================  ======  ======  =====
Path                          Global  Routed  Error
============================  ======  ======  =====
``tail[0]`` to ``[21]``        -71.5  -112.1   40.6
``tail[0]`` to ``[27]``        -75.3  -100.3   25.0
``valid[7]`` to bank 7        -101.5   -83.7  -17.8
``younger[1]`` to bank 1       -57.0   -26.0  -31.0
Index RAM 2 to load 1         -123.0   -39.3  -83.8
``tail[3]`` to counters        -93.9   -14.8  -79.0
``younger[2]`` to bank 2      -168.9  -178.7    9.7
Slot 15 to index RAM 0        -106.0  -126.4   20.4
``row_picked[3]`` to RAM 3    -121.4  -112.3   -9.0
``error_pos[3]`` to counters   -98.3   -12.5  -85.8
============================  ======  ======  =====

Five of the ten are within 25 ps, and two more within 41 ps. The three that
read 79 to 86 ps pessimistic run over nets that the estimate already had
too slow (``_36942_``, 100 um of M2 in a sparse area: 127 ps of wire delay
estimated, 70 ps extracted), so the repair on the global routes will
spend cells on them that the routed layout does not need. No extra setup
margin is set: the error over the worst endpoints is centred within 8 ps.
The clock takes the factor too and reads 65 ps later than routed, with
launch against capture about 16 ps wider. Hold at SS on the same
database reads +14.9 ps, against +11.7 ps estimated before and +7.7 ps
routed.

5 What was not checked
======================

- The flow with the factor has not run: its repair on the global routes,
  its new routes and its detailed route will differ from clean3's, and the
  gain at sign-off is not measured. The repair will work on more endpoints
  (TNS -28,327 ps where it read -903 ps), which costs time at that stage.
- Hold at FF, and the shift mode, were not timed with the factor. The
  wider clock skew on the global routes may add hold buffers there.
- The ECO's gap (-33.6 ps estimated, -113.7 ps at sign-off) was not
  measured: no database stands between its repair and its route. Its
  repair reads the extraction of the old wires and estimates the nets
  that it changes with the platform's values, which section 3 shows to
  read low. ``flow/eco.tcl`` is unchanged.
- Placement and the clock tree keep the platform's values. The sampled
  paths lost 21 to 375 ps from placement to the routed layout, 16 to
  194 ps of it from the global routes on.
- Only run clean3 and the slow corner were fitted. A layout with another
  density of wires may need another factor.
