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

4 Final stages
==============

Fill, the final report and the GDS merge took about 7 minutes. The flow's
own drop analysis read 3.36 % on VDD and 3.61 % on VSS (estimate).

5 Sign-off before the ECO
=========================

``signoff run signoff/srl.toml -D variant=base --out build/signoff/base``
(8 cores, not recorded) judged pad1's routed database and GDS before the
ECO, in both modes at every corner, in about 40 minutes: ``SIGNOFF FAIL``,
20 checks passed; rtl, drc, lvs and record failed, and routing, ir,
slack, clocks and electrical stayed open under their pending rows.

=======================  ==============================================
Check                    Figure (pad1 before the ECO; full2 in brackets)
=======================  ==============================================
routing                  1 router marker, no open (38,934)
drc                      0 markers in the 72 windows drawn (1,826); fails
                         only since its pending row now stands over nothing
lvs                      no short and no open (819 shorts); fails only
                         since its pending row stands over nothing
slack, setup             -311.7 ps SS, +30.1 ps TT, +173.7 ps FF (func);
                         shift +4,088.5 ps at SS (-491.8, -49.3, +170.4)
slack, hold              -39.1 ps SS, -61.2 ps TT, -72.7 ps FF
                         (-58.9, -75.2, -81.6)
electrical               2,721 slew and 27 capacitance pins over at SS
                         (2,336 and 9)
clocks                   clk latency 651.5 ps at SS (541.2); port-register
                         skew 75.6 ps against 55.6 (85.5); clock slew
                         158 ps at TT (140.6)
ir                       3.79 % VDD, 3.61 % VSS (3.84, 3.65; estimate)
rtl                      3,079 of 7,768 register next states and 160 RAM
                         inputs left unmatched or undecided (pass)
record                   cell area, setup and wire length differ from the
                         recorded full2 figures
power                    113.7 mW, 90.0 of it in the RAMs (estimate)
gatesim, bench           pass; load latency 7 cycles in every bank
coverage, mutants        99.6 % / 99.3 %; 86.7 %, 4 survivors as before
=======================  ==============================================

The die is the frozen outline (358.56 x 92.88 um); the design has 48,717
logic cells and 9,026.2 um2 of cell area, 1,055,289 um of wire and
1,051,296 vias. Routing, DRC and LVS, which failed on full2's cut route,
are clean but for one marker; the misses left are those that the ECO is
for (slew, capacitance, setup and hold), the clock tree's skew and slew,
the grid's drop, and the rtl comparison.

The rtl comparison passed on full2, whose synthesized netlist is the same
file. On pad1 it left points unproved, while equiv (the synthesized
against the final netlist) and the gate simulation of the routed netlist
passed. Its cause has not been read; it stands as a miss in
``signoff/pending``.

The setup miss at SS runs again from ``u_index.read_bucket_q`` to
``gen_load[1].u_load.finding_3``. Spreading the spine lengthened the clock
tree: clk's mean arrival at SS rose from 541.2 to 651.5 ps, and aclk,
delayed to clk's mean as the tree stage estimated it, arrives 102.3 ps
before that mean.

6 ECO
=====

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` then started on the
same database, at commit ``e1cd038``. The ECO (``flow/eco.tcl``) read the
flow's extraction of pad1 and reported, before any change, setup -311.7 ps
and hold -72.7 ps (a first start, with scan_en's setup paths still timed,
saw 7,337 failing endpoints and was stopped; ``e1cd038`` takes them out as
the flow does after the tree). It put 6 more delay cells on aclk's pin
(aclk's mean 650.8 ps against clk's 651.5, as its own session read them),
544 buffers on 657 slew-failing nets, resized 1,990 cells for setup
(1,595 failing endpoints), and added 4,491 hold buffers. Its session then
read setup -42.1 ps and hold +10.0 ps on the routed parasitics with the
new nets estimated. 9,776 nets were routed again, and the ECO's detailed route behaved as a
whole new route: its first iteration stood at 61,087 violations 80 % in,
after 28 minutes and 34.8 GB. At that pace it could not end, and be signed
off, within the session, so it was stopped. The ECO's route, final views
and sign-off are therefore not part of this record, and ``make signoff``,
which now runs through the ECO, has not yet reached a verdict.

The cause is the ECO's size rather than its route: 4,491 hold buffers and
544 slew buffers, legalized around 62,805 locked cells, move routing in
most of the spine. Hold misses of 72.7 ps at FF after routing, most of
them into scan inputs, are the bulk. Repairing hold with margin before
detailed routing (on global-route parasitics, where the flow skips the
repair today) or with the kit's delay cells in place of buffer chains are
the next changes to judge.

7 Own checks on pad1 before the ECO
===================================

``make routed-checks FLOW_VARIANT=base`` on pad1's routed database:

==========================  ================================================
Check                       Result on pad1
==========================  ================================================
floorplan-final             0 failures, 2 pending misses (utilization
                            34.8 % against 52 %); cells without taps and
                            fill 9,026 um2, 42.9 % of the area left by the
                            RAMs and halos; 20 of 20 chains whole
scan-shift                  pass: 20 of 20 chains on ``6_final.v``
scan-shift-selftest         a broken chain fails as it must
vt-mix                      SLVT 6.4 % of cells (limit 25 %)
vt-mix-selftest             a third of the cells in SLVT fails as it must
bank-paths                  worst from each bank at the slow corner: bank 2
                            -11.7 ps (return into ``gen_load[0]``), the
                            others +39.4 to +334.8 ps (estimate)
bank-paths-selftest         bank 5's RAMs renamed fails on bank5 as it must
clock-report, slow          ``clk`` mean 651.5 ps over 7,647 registers; its
                            706 port registers 592.8 to 703.0 ps (58.8 ps
                            off the mean); ``aclk`` mean 549.3 ps; 24 RAM
                            clock pins 586.4 to 702.8 ps
clock-report, fast          ``clk`` mean 419.4 ps; port registers 370.3 to
                            462.0 ps (49.1 ps off the mean); ``aclk`` mean
                            305.9 ps; RAM clock pins 368.3 to 458.8 ps
clock-report-selftest       aclk's port cells disabled fails on aclk as it
                            must
xcheck_reset                pass in CI of this session (it reads the RTL)
==========================  ================================================

bank-paths reads the flow's own extraction (``6_final.spef``) and the
RAMs' abstract models: an estimate.

8 Not run
=========

The ECO's route, its final views and sign-off (``make signoff`` as
committed), ``make views`` on pad1, a recorded sign-off run of pad1
(``runs/signoff.csv`` still holds full2), and a reading of the rtl
comparison's unproved points. The drop analysis study of this session,
which set each layer's resistance near zero in turn, gave drops that rose
instead of falling and was not used.

9 Script changes checked on these databases
===========================================

The aclk delay step, shared by the tree stage and the ECO since
``b77b5c9`` (``flow/aclk_delay.tcl``), was run again both ways: the tree
stage on pad1's placed database put 25 delay cells on aclk (524.6 ps
against 530.1 for clk), as pad1's own tree stage did, and the ECO's step
on full2's routed database 6 cells (548.9 against 541.2 ps), as before
the change. The report selftests' shared recipe failed each bad input as
it must on pad1's database.
