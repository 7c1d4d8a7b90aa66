..
   ============================================================================
   full2.rst : first full pass of the frozen RTL to GDS and sign-off
   ============================================================================

==========================================
Run full2: first routed database and GDS
==========================================

1 Scope
=======

Run full2 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ``2bf6cc1`` (frozen RTL ``3d704f6``), whose
detailed routing stops after iteration 16. The checkout was brought to
``861d5fd`` while it ran; those commits change only the routed reports
(``routed_session.tcl``, ``bank_paths.tcl``) and sign-off's time-outs, not
the flow stages. Placement, the clock tree and global routing repeated
full1 exactly (5,554 hold buffers; no overflow, 1,117,579 um).

2 Detailed routing
==================

The first detailed route of full2 was stopped by hand in its fourth
iteration, after two hours, since at that pace its 17 iterations would not
have ended within the working session. The following table gives its
iterations (``5_2_route`` log, 12 threads).

=========  ==========  ========
Iteration  Violations  Time
=========  ==========  ========
0          65,663      29 min
1          32,995      35 min
2          34,119      26 min
3          16,801 at   over 22 min
           80 %
=========  ==========  ========

Most of the violations sit on M2 to M4, as end-of-line keep-outs, shorts
and spacing. After iteration 2::

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5    M6
   Short           0   2764    195   1750     46   1829     49    343   160
   eolKeepOut      0   6405      0   3413      0   4973      0   1141   279
   EOL             0   1517      0   1055      0    920      0    226    54
   Metal Spacing 237    797      0   2587      0    784      0    192    53

Detailed routing was then run again from the same global route with
``DETAILED_ROUTE_END_ITERATION=1`` on make's command line, as a study, so
that a routed database, the GDS and a full sign-off verdict exist within
one session. DETAILED_ROUTE_END_ITERATION = 1 runs iterations 0 and 1.

The study route took 4,326 s and ended with the same counts as the first
attempt's iterations 0 and 1 (65,663, then 32,995 violations): detailed
routing repeats exactly on 12 threads. Fill, the final report and the GDS
merge then took 7 minutes. The flow's report counts 155,814 instances,
89,240 of them fill cells and 20 macros, and 12,268 timing-repair buffers.

The router's report (``5_route_drc.rpt``) puts the violations in the spine.
By 20 um columns of x, 7,736 lie between 120 and 140 um, 5,823 between 180
and 200 um, and 24,600 of the 27,459 that parse between 100 and 260 um; the
bank columns at either end hold few. The spine carries the window, index and
load logic at the placement density of 66 %, with the global-route
adjustment of only 25 % on M2 and 15 % on M3 to M7 (``fastroute.tcl``). The
long iterations follow from that crowding. Lower density or more M2 reserve
in the spine are the next changes to judge, at global route first.

3 Sign-off
==========

``signoff run signoff/srl.toml --record`` on the routed database and GDS of
full2 took about 35 minutes and ended ``SIGNOFF FAIL``: 21 checks passed,
and routing, ir, drc, lvs, slack, clocks and electrical failed. Each failed
check stands in ``signoff/pending`` with its figure. The figures are in
``runs/signoff.csv``; the main ones follow.

=======================  ==============================================
Check                    Figure
=======================  ==============================================
bench, gatesim           pass; load latency 7 cycles in every bank
coverage, mutants        99.6 % lines, 99.3 % branches; 86.7 % mutants
equiv, rtl               pass, with scan_en = 0
routing                  38,934 markers; 0 opens; no net above M7
drc                      1,826 markers in 13 rules, 72 windows drawn
lvs                      819 shorts
slack, setup             -491.8 ps SS, -49.3 ps TT, +170.4 ps FF (func);
                         shift +4,202.0 ps at SS
slack, hold              -58.9 ps SS, -75.2 ps TT, -81.6 ps FF
electrical               2,336 pins over the slew limit, 9 over the
                         capacitance limit (SS)
clocks                   clk latency 541.2 ps (SS), port-register skew
                         85.5 ps against 55.6; clock slew 140.6 ps (TT)
ir                       3.84 % on VDD, 3.65 % on VSS (estimate)
power                    112.5 mW, 89.9 mW of it in the RAMs (estimate)
goals                    pass; die 33,303.1 um2
=======================  ==============================================

The worst setup path at SS runs from ``u_index.read_bucket_q[0][21]`` to
``gen_load[1].u_load.finding_3[25]``. Its first nets have slews of 337 to
468 ps, from an INVx1 and an AOI211x1 driving 22 to 32 fF, and its launch
clock arrives 158 ps after the capture clock. The slew misses are those
that the skipped repair on global routes would have taken, and the ECO on
the routed layout (``make flow-eco``) is the stage planned to repair them.
It has not run on full2.

Timing, power and drop through the RAMs rest on their abstract models and
are estimates.

4 Own checks on the routed layout
=================================

``make routed-checks`` stopped at first on ``check_floorplan.tcl``, whose
count of nets above M7 called a wire method that the database does not
have. Sign-off's routing check counts those nets itself (``top_layer``:
0 nets above M7), so the own count was removed, and the checks were run
again on the same database. Their results follow.

==========================  ================================================
Check                       Result on full2
==========================  ================================================
floorplan-final             0 failures; utilization 34.8 % against 52 %
                            (pending); cells without taps and fill 8,801 um2,
                            41.9 % of the area left by the RAMs and halos;
                            20 chains of at most 403 flops
scan-shift                  pass: 20 of 20 chains on ``6_final.v``
scan-shift-selftest         a broken chain fails as it must
vt-mix                      SLVT 6.7 % of 62,351 cells (limit 25 %)
vt-mix-selftest             a third of the cells in SLVT fails as it must
bank-paths                  worst from each bank at the slow corner: bank 1
                            -47.9 ps (return into ``gen_load[0]``), the
                            others +58.9 to +236.0 ps
clock-report, slow          ``clk`` mean 541.2 ps over 7,647 registers; its
                            706 port registers 497.3 to 607.4 ps (66.2 ps
                            off the mean); ``aclk`` mean 448.0 ps; RAM clock
                            pins 469.6 to 590.3 ps
clock-report, fast          ``clk`` mean 343.2 ps; port registers 307.7 to
                            400.0 ps (56.8 ps off the mean); ``aclk`` mean
                            250.9 ps; RAM clock pins 294.7 to 388.6 ps
xcheck_reset                pass
==========================  ================================================

bank-paths and clock-report read the flow's own extraction
(``6_final.spef``); the sign-off figures above read sign-off's. The bank
paths' slack goes through the RAMs' abstract models and is an estimate.

5 Not run
=========

The ECO on the routed layout (``make flow-eco``), the full 17 iterations
of detailed routing, and ``make views`` have not run on full2. No RTL
changed. bank-paths and clock-report have no selftest yet: each was seen to
fail only on the trial that led to its fixes (bank-paths found 0 of 16 RAMs
before its names were unescaped).
