..
   ============================================================================
   outline52.rst : the 52 % outline, its baseline and attempts
   ============================================================================

==========================================================================
Runs u52 to att12: the 52% outline, its baseline and attempts
==========================================================================

1 What ran
==========

Each run below built synthesis through detailed placement at the
specification's 52% starting utilization, with ``SRL_CORE_UTILIZATION=52``
and the other settings named on make's command line, and the crossing
report (``make crossing-report``) read the placed database. Runs u52p, att3
and att4 went on through the clock tree into global routing. The runs
shared the machine with other work and used 3 to 6 threads. They are listed
in the following table, and the crossing reports of u52, u52p, u52w, a1,
a2, att2, att3 and att4 are committed beside this record. Runs att2 to att4
used the flow of ``190114e`` (RTL ``5a9d009``, the window split with
constant indices), with the global route of ``425866c``.

=======  ===========================  =========================================
Run      RTL                          Change against the flow as committed
=======  ===========================  =========================================
u52      ``3d704f6`` (frozen)         none (baseline)
u52p     ``3d704f6``                  one site of padding in global placement,
                                      none in legalization, one round of repair
                                      on the global routes
u52w     ``3d704f6``                  one site of padding in global placement,
                                      and the window slots of each bank pair in
                                      that pair's channel (study)
a1       window split (``b761472``)   padding as u52p, and the window slots of
                                      each bank pair in that pair's channel
a2       window split                 as a1, and each side's other logic in a
                                      strip of the band over its banks
a3       window split                 as a2, global placement not timing driven
                                      (study; stopped after global placement)
att2     window split (``5a9d009``)   as a2, and the return chains kept as
                                      modules and held with their banks
                                      (``SRL_RETURN_REGIONS=1``)
att3     window split                 padding as u52p, return chains as att2,
                                      no window regions
att4     window split                 as att3, and bank channels of 8 um in
                                      place of 14 (``SRL_BANK_CHANNEL=8``)
=======  ===========================  =========================================

2 Baseline
==========

The frozen RTL gives a core of 313.254 x 78.300 um and a die of
26,238.0 um2 at 52%, under the goal of 26,500 um2. Placed with the flow as
committed (u52), the top level of global placement stood at 92% of its
area, since two sites of padding on every cell add about 2,600 um2, and
the bank channels, which global placement keeps for the bank registers,
were 15 to 17% full. Both spine edges carried more nets than they have
tracks (2,129 and 2,229 against 2,108), and the store window's own logic was
the largest group at every cut over budget (specification, section 11.3).

With one site of padding in global placement and the tree stage's
legalization without padding (u52p), the top level stood at 73%. With
padding in legalization the tree's 3,748 hold buffers did not legalize
(DPL-0036 on 327 cells), and without it the tree's 3,805 buffers did.
Global routing did not converge, as the following lines of its congestion
reports show; it was stopped in extra iteration 11.

::

   extra iteration 5:   overflow 24,760  (horizontal 24,559, vertical 201)
   extra iteration 10:  overflow 25,826  (horizontal 25,732, vertical 94)
   by x, iteration 10:  80-100 um 1,853   100-120 um 3,029   120-140 um 3,068
                        140-160 um 1,274  160-180 um 2,477   180-200 um 4,465
                        200-220 um 7,474  220-240 um 2,179

3 Window slots in the channels (u52w)
=====================================

Slot ``s`` writes bank ``s mod 8``, so the slot registers of each bank
pair were placed in that pair's channel with the bank registers
(``SRL_WINDOW_REGIONS=1``). The channels rose to 45 to 48% full and every
region stood between 45 and 63%, but the spine edges' crossing rose to
2,995 and 3,086 nets. The search and data selection of the window stayed in
the spine, so every slot's contents crossed the spine edge.

4 First attempt: the window split by side (a1 to a3)
====================================================

The RTL of the first attempt builds the store window as two side units,
one for the slots of banks 0 to 3 and one for banks 4 to 7, each holding
its slots, its load search and youngest match per lane, its drain and
position lookups, its bucket writes and the write selection of its four
banks, and merges load results per lane and drain reads per side. Its
synthesized cell area is 7,052.2 um2 against the frozen 7,315.6, which gives
a core of 310.014 x 77.490 um and a die of 25,715.7 um2. The crossing at
each cut is compared in the following table.

============  =====  =====  =====  =====  =====  =====  ======
Cut           u52    u52p   u52w   a1     a2     a3     Tracks
============  =====  =====  =====  =====  =====  =====  ======
pair_west     1,206  1,216  1,719  1,776  1,982  1,931  2,070
spine_west    2,129  2,219  2,995  3,001  3,106  3,115  2,070
centre        2,140  2,264  3,171  2,890  3,181  2,900  2,390
spine_east    2,229  2,137  3,086  2,979  3,069  3,110  2,070
pair_east     1,141  1,140  1,854  1,851  2,001  1,859  2,070
============  =====  =====  =====  =====  =====  =====  ======

The tracks are those of the split RTL's outline; u52 to u52w had 2,108 at
the spine edges and 2,428 at the centre. The a3 figures are from its global
placement, since its placed repair (not timing driven) was stopped at
-1,522.9 ps. Worst setup slack after placed repair was -55.9 ps on u52,
-23.1 ps on u52p, -29.5 ps on u52w, -23.5 ps on a1 and -41.2 ps on a2.

In a2 each side's logic other than the slot registers was found from the
registers by connectivity (``flow/window_cells.tcl``: 6,724 cells and
853 um2 west, 6,890 cells and 870 um2 east) and held in a strip of the band
over its banks at 60% density. That did not lower the crossing. Without
timing-driven global placement (a3), whose buffers stand outside every
region, it stayed within 4% of a2's, so those buffers are not the cause.

The nets across the west spine edge in a3 were sorted by the unit of their
driver and loads, with the window's cells found as in a2. The largest
classes are given in the following table.

=====================================================  =====
Nets across x = 111.06 um (a3, global placement)       Nets
=====================================================  =====
West window side to logic outside it                   782
Broadcasts to both window sides (retire, search)       309
Result registers of banks 0 to 3 to logic east of it   589
East window side to logic west of the edge             236
Other nets                                             1,199
Total                                                  3,115
=====================================================  =====

5 Causes
========

The west side's own ports, without its bank write buses, are 628 input
and 672 output bits, so its interface alone needs about 1,300 nets across
the spine edge against a budget of 1,242 (60% of 2,070 tracks). The
budget of section 11.3 of the specification counted 1,185 nets for the
side and the banks together, because it left out the bucket writes (224
position bits a side), the slot state vectors that the centre needs
(allocation, valid, written, blocking and age, about 100 bits) and the
lookups. A split by side therefore cannot meet the budget at the spine
edge with this interface.

The merge of the bank results does not happen where the RTL draws it.
Synthesis leaves the merge gates unnamed, and with only the registers held
in the channels the placer put the gates of banks 2 and 3 in the spine, so
589 result nets of banks 0 to 3 crossed the edge instead of one merged
result per lane.

6 Second attempt: return chains held with their banks (att2)
============================================================

Flat synthesis does not keep the return chains of the RTL. In run a3's
netlist the bit-5 merge of lane 0 was an ``OA22x2`` of the results of
banks 1 and 6, so one gate joined the two sides, and no placement of the
gates could keep a side's results on its side. With
``SRL_RETURN_REGIONS=1`` each of the six return chains
(``srl_return_tree``) keeps its own module in synthesis
(``SYNTH_KEEP_MODULES``), and ``flow/return_cells.tcl`` finds the chain
cells from the bank result registers by connectivity and puts each with
the innermost bank among its inputs, in that bank pair's channel (502
cells a pair). The cell area rose from 7,002.1 um2 (run split35b, the same
RTL) to 7,210.4 um2, which gives
a core of 312.120 x 78.030 um, a die of 26,058.8 um2 and a starting
utilization of 51.5% (check_floorplan on att3).

Run att2 kept attempt 1's window regions (``SRL_WINDOW_REGIONS=1``). The
merged results crossed the west spine edge as 134 load and 118 drain
nets, but the spine edges rose to 3,291 and 3,140 nets (157 and 150%), so
the side interface stayed the larger cause.

7 Third attempt: the window back in the spine (att3)
====================================================

Run att3 left the window sides to the placer (``SRL_WINDOW_REGIONS=0``),
so a side's slots stand by the centre that reads them, and only the bank
write buses (about 120 nets a bank) cross to the banks. The spine edges
fell to 1,941 and 1,821 nets (93 and 87% of their tracks), the first
placement at 52% under its tracks, and placed repair ended at +1.7 ps.
The tree added 3,517 hold buffers. Global routing did not converge, as its
congestion reports show, and it was stopped in the second round.

::

   round 1, iterations 5, 10, 15, 20, 25:  1,925  1,252  829  996  619
   round 2, iteration 5:                   1,103 (stopped)

All but 1% of the overflow was horizontal, and in round 2 it stood at
x = 120 to 140 um over the whole height, in the spine's west part. The
crossing report showed why: the spine stood at 55 to 68% of its free area
while the bank channels stood at 21%, and 699 um2 of the window had spilled
west of the spine edge into the band over banks 2 and 3, so 593 window
nets crossed that edge.

8 Fourth run: narrower bank channels (att4)
===========================================

The bank channels hold only the bank registers and the return chains,
about 150 um2 a pair. Run att4 narrowed them from 14 to 8 um
(``SRL_BANK_CHANNEL=8``), which widens the spine by 24 um, from 94.3 to
118.3 um, on the same core. The channels rose to 36% and the spine regions
stood at 50 to 63%. The crossing at each cut is compared in the following
table.

============  =====  =====  =====  =====  ======
Cut           a1     att2   att3   att4   Tracks
============  =====  =====  =====  =====  ======
pair_west     1,776  2,296  1,109  988    2,095
spine_west    3,001  3,291  1,941  1,746  2,095
centre        2,890  3,005  1,681  1,858  2,415
spine_east    2,979  3,140  1,821  1,669  2,095
pair_east     1,851  2,010  1,150  1,029  2,095
============  =====  =====  =====  =====  ======

The tracks are those of the att runs' outline (a1 had 2,070 and 2,390).
The spine edges stood at 83 and 80% and the centre at 77%, still above
the 60% budget of the specification, section 11.3. Placed repair ended at
+20.3 ps, and the tree added 3,561 hold buffers.

The first global route of att4 ended without overflow, the first at 52%.
It needed two rounds of 30 iterations, since the router gave up the clock
leaf rule on one net after the first, and took 31 minutes on 6 threads.
Its congestion reports read as follows, and the last overflows of each
round stood over index RAM 0 (x = 123 to 134 um, below y = 36 um), where
the placer had put logic on both sides of the RAM and only M6 crosses it.

::

   round 1, iterations 5, 10, 15, 20, 25:  900  296  112  26  12
   round 2, iterations 5, 10, 15, 20:       78   43   12   7
   round 2, end:                            0

On that route the flow's estimate read setup -388.7 ps (TNS -101,967 ps)
and hold -108.1 ps, against -442.0 ps (TNS -198,439 ps) and -98.6 ps on
split35b's first route at 35% (``runs/split35b.rst``). The repair on the
global routes then ran slowly: its design repair routes each changed net
again, and at 52% those routes met the same congestion and gave up leaf
rules (GRT-0273), so after 35 minutes it had worked through 18,000 of
about 61,000 nets. The stage was stopped there.

9 Detailed route without repair (att4d)
=======================================

Run att4d copied att4's clock tree database into a variant of its own and
ran the flow's first global route on 8 threads (again without overflow,
after two rounds) and detailed routing on 14, with ``SRL_GRT_ROUNDS=0``,
so no repair was made on the global routes. It was to show whether the 52%
outline routes in detail at all. Its violation counts after each
iteration are compared with run clean3's at 35% in the following table.

=========  =========  =========
Iteration  att4d      clean3
=========  =========  =========
0             68,378     49,887
1             39,798     19,644
2             40,788     18,128
3             21,543      2,427
4             17,830        850
=========  =========  =========

After iteration 3, 18,600 of the 21,543 violations were on M2 to M4 and
the vias between them (end-of-line keep-out, shorts and spacing), where
the pins of the denser placement are reached. The run was stopped in
iteration 5, after 80 minutes, so that this record could land. At 52%
the router removes violations far more slowly than at 35%, so the
placement density on M2 to M4 is a cause to take, besides the repair on
the global routes.

10 Runs att5 to att7d: the repair, the clock gates and pin access
=================================================================

Sections 8 and 9 left three measured causes: the repair on the global
routes, whose own incremental routes ran all their iterations into the
congestion; a clock tree whose registers waited for the clock gates'
subtrees; and a detailed route that failed at the pins on M2 to M4, with
cells abutting in legalization. Runs att5 to att7d took them one at a time
from att4's databases, on the flow of ``a4f26b3`` with the settings named
in the following table on make's command line, 6 or 7 threads each for
global routing and 14 for detailed routing. att5 to att5c and att6 started
from att4's clock tree database or its placement, att7 from att4's global
placement, and att7d from att7's clock tree database.

=======  ====================================  ===============================
Run      Change against att4                   Result
=======  ====================================  ===============================
att5     repair's incremental routes with 5    first route overflow 1,080,
         iterations, no leaf rule on the       542, 291, 190 and 237 after
         global routes, M3 adjustment 0.35     iterations 5 to 25 (att4: 900,
                                               296, 112, 26, 12); stopped
att5b    as att5, and M2 adjustment 0.35       1,783, 1,444 and 1,149 after
                                               iterations 5 to 15; stopped
att5c    att4's first route, repair's          overflows as att4's, which it
         incremental routes with 5             repeats; stopped in round 2
         iterations
att6     att5c, and the clock gates split at   mean clk arrival at SS 396.5 ps
         60 um (``SRL_CLOCK_GATE_SPAN``)       (att4 489.9), 2,671 hold
                                               buffers at the tree (3,561);
                                               first route ended with 2
                                               overflows after 30 and again
                                               after 50 iterations
att7     att6, and one site of padding in      legal, placed +13.5 ps, 2,696
         legalization                          hold buffers at the tree; first
                                               route without overflow after
                                               44 iterations (30 min 55 s)
att7d    att7's first route, detailed route    see below
         without repair
=======  ====================================  ===============================

Raising the adjustment of M3 moved vertical demand, and that of M2 took
horizontal tracks from the spine edges, whose crossing is limited by
horizontal tracks (section 7); both routed worse at global route, and the
flow keeps 0.25 and 0.15. The leaf rule stays on the global routes.

Clock gates. On att4's tree the register nearest the median arrival (520.6
ps at SS on the placed wires) was reached through the trunk (132 ps), five
delay buffers that the tree builder put ahead of the whole ungated tree
(120 ps), and seven levels of the tree. The delay buffers matched the gated
subtrees: each of the load pipeline's gates drove 71 to 173 registers with
an average sink wire of 142 to 228 um. ``flow/clock_gate_split.tcl`` copies
a gate for each group of its registers that spans up to 60 um in x, on the
same clock, enable and test enable; on att4's placement it copied 26 of the
42 gates 50 times. One delay buffer was left on the median register's path
(423.6 ps), and sign-off's ``equiv`` passed the split tree's database
(``signoff run --only equiv``). The tree stage's script then put 74
delay buffers ahead of the 92 gates to bring their registers to the mean
arrival of clk (att4: 32 ahead of 42).

Global routing. att6's first route stalled at one or two overflows over
the top edge of index RAM 0 (x = 126.5 um, y = 35.3 to 37.1 um), and the
flow's 30 iterations ended there with GRT-0116; 50 did as well. The flow
now gives every whole route 50 iterations (``GLOBAL_ROUTE_ARGS``). With
one site of padding in legalization (att7), the same first route took
longer to settle (963, 349, 185, 395, 168, 113, 21 and 7 after iterations
5 to 40) but ended without overflow.

Repair on att7's first route. The estimate read setup -541.0 ps (TNS
-87,929 ps) and hold -142.6 ps. With 5 iterations for its own routes, the
design repair took 18 minutes for 486 slew and 5 capacitance violations
(893 buffers), where att4's had worked through 18,000 of 61,000 nets in 35
minutes. The setup repair took setup from -483.9 to -234.3 ps, with 507
endpoints left; its worst endpoints were the log RAMs' write data inputs.
The hold repair found 1,610 endpoints and was the slow step:
it ran 2 h 18 min (8,261 s) and took hold from -142.6 to -69.4 ps (TNS
-33,732 to -1,828 ps), adding 1.6% of cell area. For about 1,000 of its
iterations the worst endpoint was a write address input of index RAM 3 at
-114.7 ps; on the placed wires after the tree the same path met hold at FF
by 13.9 ps, with that RAM's clock buffer fed from a buffer of the tree's
level 3, so the later clock on the global routes is the likely cause, not
yet measured. After this repair, legalization moved cells by up to 30 um
(HPWL +7%), and the estimate read setup -234.3 ps and hold -69.4 ps
before the first new route, which
did not converge: its overflow read 10,203, 9,704 and 9,488 after
iterations 5, 10 and 15, 9,395 of the last horizontal
(``scripts/drc_spots.py --overflow`` on the congestion report after
iteration 15). Of it, 8,597 stood at x = 200 to 240 um, at bank 4's
column (5,346 below y = 50 um, over its RAMs, where only M6 crosses) and in the band
above them, and 751 at x = 120 to 140 um, mostly over index RAM 0: the x
spans of the two spots that the detailed route below found. In the
congested cells at x = 220 to 240 um
most nets were numbered logic and repair nets, then the load and drain
return chains, bank words and write data of banks 4 and 5, and the load
response and return ports. att7 was stopped there, in the new route's
iteration 16.

Detailed route without repair (att7d). att7d took att7's clock tree database through the same first route
without repair (``SRL_GRT_ROUNDS=0``) and into detailed routing on 14
threads, to compare with att4d, which differs only in the padding and the
clock gates. Its violation counts after each iteration were:

=========  =========  =========  =========
Iteration  att7d      att4d      clean3
=========  =========  =========  =========
0             73,338     68,378     49,887
1             42,462     39,798     19,644
2             44,483     40,788     18,128
3             22,665     21,543      2,427
4             18,051     17,830        850
=========  =========  =========  =========

After iterations 3 and 4, 20,466 and 16,330 of the violations stood on M2
to M4 and the vias V2 to V4, end-of-line keep-out and shorts the largest
classes. The padding did not change the convergence, so the abutting cells
were not its cause. The wiring on the lowest layers is: the first route
used M2 at 59%, M3 at 56% and M4 at 57% of their capacity, against M5 at
33% and M7 at 11%, and raising M2 and M3's adjustments to push it upwards
routed worse at global route (att5, att5b). The iterations took 11.5,
14.4, 14.2, 23.7 and 18.5 minutes, with a peak of 28.8 GB, and iteration 5
ended at 15,818 after 16.3 minutes. The run was then stopped so that this
record could land.

The router's report after iteration 5 places the violations in two spots,
as the following counts by the centre of each violation show
(``scripts/drc_spots.py`` on that report; spans in
x across the whole core height, and the part of each spot within the span
of y given).

==========================================  ======  ======================
Spot                                        Count   Where
==========================================  ======  ======================
x 120 to 140 um                              7,068  y 30 to 50 um: 5,857
x 200 to 240 um                              7,579  y 50 to 80 um: 7,541
x 100 to 120 and 140 to 200 um               1,171
x below 100 and above 240 um (the banks)         0
==========================================  ======  ======================

The first spot is the top edge of index RAM 0 (x 125.44 to 133.80 um, top
at 35.76 um) and the spine beside it, where the first global routes had
stalled (att4, att6). The second is the north-east corner of the spine,
where it meets the band above bank 4 (the bank RAMs end at 49.39 um and
the spine's east edge is at 217.35 um). Index RAM 3 and the spine's
north-west corner, their mirror images, are not among them. The bank
bands and channels hold no violation. These two spots, not the padding of
the whole block, are the next cause to take.

``scripts/spot_cells.tcl`` on att7's clock tree database (the one that
att7d routed) counts the cells in each spot and in its mirror image. The
areas are of the whole rectangle, RAM and halo parts included.

=========================  ==========  =========  ============================
Rectangle, um              Cell area   Share      Largest named parts
=========================  ==========  =========  ============================
NE: x 200-235, y 50-80     742 um2     71%        window 140.5, load units
                                                  121.2, tree, hold and
                                                  repair cells 89.9 um2
NW: x 82-117, y 50-80      574 um2     55%        window 116.1, tree, hold
                                                  and repair cells 12.4 um2
RAM0: x 118-140, y 30-50   164 um2     37%        numbered logic 160.7 um2
RAM3: x 176-198, y 30-50   237 um2     54%        window 52.7, load units
                                                  38.3 um2
=========================  ==========  =========  ============================

The north-east corner is the densest spot: it holds the registers of both
load pipelines and seven times the tree, hold and repair cells of its
mirror image. Over index RAM 0 the cells are sparser than over RAM 3, so
its violations come from the wires that pass over the RAM's top edge, not
from the cells there. Neither cause has been taken yet.

12 Runs att7r to att10: the repair's process, RAM clocks, pins, channels
========================================================================

Section 10 left four causes: the hold repair on the global routes, which
took over two hours; the clock of the index RAMs on the global routes; the
spine's north-east corner by bank 4; and the logic on both sides of index
RAM 0. Runs att7r to att10 took them on the flow of ``8cc1d0c`` with the
changes named below, from att7's databases, on 2 to 10 threads each with
other runs sharing the machine. The probes named here were read with
OpenROAD sessions on the same databases.

==========  ==================================  ==============================
Run         Change against att7                 Result
==========  ==================================  ==============================
att7r       att7d's first route, repaired in a  design 76 s, setup 90 s, hold
            process of its own (one round)      888 s (3,057 buffers, hold
                                                +10.0 ps, setup -235.5 ps);
                                                legalization: up to 30.9 um,
                                                wirelength +7 %; new route
                                                10,662, 10,021, 9,870
                                                overflows after iterations 5
                                                to 15; stopped
att7s       att7r, no padding in the repair's   hold 678 s, 3,057 buffers;
            legalization                        up to 18.8 um, +1 %; new route
                                                1,351, 983, 892
att7t       att7s, no hold margin               hold 447 s, about 1,800
                                                buffers (+1.2 % of cell
                                                area), hold -2.5 ps; up to
                                                18.8 um, +0 %; new route
                                                1,240, 723, 702, 661
att8        north pins by interface, each on a  first route 1,351, 703, 385,
            share of the spine's north edge     523 and 289 overflows after
            (ret0, ld0, ld1, ret1 from west to  iterations 5 to 25, 66 after
            east)                               50 (GRT-0116, 44 min)
att8b       att8, and the drain unit in a       12,293 overflows after
            region east of index RAM 3 over     iteration 5, 9,738 of them
            its pins                            over index RAM 3; stopped
att9        RAM clock buffers beside the leaf   first route 14 overflows
            drivers (clock tree from att7's     after 50 iterations without
            placement)                          the leaf rule, stopped
                                                (GRT-0116); see below
att10       index RAM channels of 18 um         first route 370, 160, 351,
            instead of 10 (``SRL_INDEX_         172, 121, 28, 17 and 11
            CHANNEL``)                          overflows after iterations 10
                                                to 45, GRT-0273 after 50;
                                                stopped
==========  ==================================  ==============================

Repair on the global routes. att7's repair took 18 minutes for the design
and 2 h 18 min for setup and hold in the process that had routed the
block, whose global router routed again, in the whole block's congestion,
every net that the repair changed. Read from the first route's database
in a new process, the same repairs took 76, 90 and 888 seconds (att7r)
and met hold with its 10 ps margin, where att7's had left -69.4 ps. The
flow now runs each round of repair and new route in a process of its own
(``flow/global_route_round.tcl``), started by the global route stage.

The new route after a repair. Legalizing att7r's 3,933 new cells with the
placement's one site of padding moved cells by up to 30.9 um and added 7 %
to the wirelength, and the new route stayed near 10,000 overflows, as
att7's had. Without padding (att7s) legalization added 1 %, and the new
route read 1,351, 983 and 892 after iterations 5 to 15. Without the hold
margin as well (att7t) the repair added about 1,250 fewer buffers and the
new route settled a little faster. The flow now legalizes the repair's
cells without padding (``SRL_GRT_REPAIR_PADDING``) and repairs hold to no
margin on the global routes (``SRL_GRT_HOLD_MARGIN``), since that estimate
reads the clock later than routed.

Index RAM clocks. On att7d's first global routes the clock of index RAMs
2 and 3 came 91 and 92 ps after the mean of clk at SS, and hold into
index RAM 3's write address read -133.4 ps at FF. Its clock buffer stood at
the RAM's pins and hung on a third-level net of 12 loads that spanned 127
um, whose far end gave the buffer a stage delay of 173.4 ps (61.4 ps on
the placed wires). Each RAM clock buffer now stands beside the register
leaf driver nearest its RAM and takes that driver's input net, so that it
drives the wire to the RAM alone (``flow/cts.tcl``). Moved so on the same
routes, the index RAMs were clocked 46, 43 and 34 ps before the mean and
5 ps after it, and the log RAMs 13 to 63 ps before it. The RAMs therefore
still lead the registers by about one buffer level, as the plan has it.

North pins (att8). With the pins left to the pin placer, 480 of the 516
north pins stood at x = 150 to 220 um, and the load pipelines, their input
buffers and 841 hold buffers filled the spine's north-east corner, where
att7d's detailed route left 7,541 violations. Ordered by interface, the
pins spread over the whole edge and that corner emptied (5 overflows at x
= 200 to 220 um after iteration 10), but the load answer logic moved over
index RAMs 0 and 1, and the nets that crossed index RAM 0 low in the
spine rose from 405 to 628 in the congested cells (the west side's load
return bus from 35 to 91). The first route ended with 66 overflows, so
the pins stay with the pin placer.

Drain region (att8b). The drain sequencer's registers stood in the band
over banks 4 to 7, and its 119 port nets ran back over bank 4. Held east
of index RAM 3 over its pins, its nets to the west side crossed RAM 3, and
the first route overflowed by 12,293 after five iterations.

Index channels (att10). The nets that cross index RAM 0 low in the spine
are mostly the index RAMs' write data and addresses and the window's
lookup results, with their logic placed in the spine west of the RAM.
Channels of 18 um did not draw that logic into them, and the first route
settled no better than att9's.

Run att9. att9 built the clock tree of att7's placement with the RAM clock
buffers beside the leaf drivers (2,812 hold buffers at the tree, against
att7's 2,696) and went on into the first global route. That route did not
settle. With the clock leaf rule it read 530, 341, 241, 204, 28 and 10
overflows after iterations 20 to 45, gave the rule up on one net after 50
(GRT-0273), and in the next batch stalled at 16 to 19 after 20 to 35
iterations; it was stopped there. Without the rule it took the same
course (1,050, 484, 518, 534, 339, 232, 99, 29 and 18 after iterations 5
to 45) and ended with 14 overflows of one track (1 on M2, 6 on M4, 7 on
M6) after 38 minutes, at the two spots, which stops the flow (GRT-0116).
With ``-allow_congestion`` the route went on, but the flow's antenna repair
after it, which does nothing in this kit (no diode cell, GRT-0246), cleared
the router's permission to end congested, and the estimate on the routes
then stopped with EST-0005; a new session on the database that the flow
writes at GRT-0116 stopped the same way until that permission was given
again. att7's first route, from the same placement with the RAM clock
buffers at the RAM pins, had ended without overflow after 44 iterations,
so at 52% the first route settles or not on small differences. The flow
now lets every whole route end with the congestion it has left, skips the
antenna repair on the global routes, gives the permission again in each
round's session, and leaves the leaf rule off, since with it the router
routes the whole block again each time it gives the rule up on a net.
att9 was started again on the flow of these changes (``4858641``, 14
threads).

On that flow att9's first route ended as before, with 14 overflows after
50 iterations (2,375 s), and went on. The estimate on it read setup
-973.1 ps (TNS -131,790 ps) and hold -115.9 ps. The round in its own
process then took 63 s for the design repair (963 buffers on 518 nets),
133 s for setup (to -196.6 ps, TNS -12,702 ps) and 135 s for hold (1,307
buffers, to 0.0 ps, with no margin). With the index RAMs clocked beside
the leaf drivers the hold repair took a sixth of att7t's time and about
500 fewer buffers. Legalization moved cells by up to 18.8 um and left the
wirelength as it was. The new route took the first route's course (1,033,
479, 442, 556, 343 and 250 overflows after iterations 5 to 30) and ended
with 26 after 50 (2,220 s). On it the estimate read setup -827.3 ps (TNS
-70,233 ps) and hold -64.4 ps, so the new route gave back most of what the
repair had won, as on the 35% runs, and far more. Why the first route's
setup estimate reads -973.1 ps where att7d's read -541.0 ps has not been
read yet. Detailed routing of att9 had started when this record was
written; no figure of it is in this record.

13 Run att11: the reset RTL from synthesis
==========================================

att11 built the RTL of ``f88a27a`` (the core reset fixes) with the flow's
defaults from synthesis, the first run to carry the whole 52% flow of
``4858641`` and later (the repair round in its own process, legalization
without padding, the RAM clock taps beside the leaf drivers and aclk's
BUFx12 chain) from the RTL on, on 8 threads to global routing and 12 in
detailed routing. A run of the same RTL at 35% (u35, 6 threads) went
beside it until att11 needed the memory for detailed routing.

The floorplan gave a die of 315.360 x 82.080 um (25,884.7 um2) at 51.8%.
The tree took 2,620 hold buffers, and aclk's chain of 14 BUFx12 left aclk
2.4 ps after the mean of clk at SS and 3.5 ps before it at FF, where 301.2
and 188.5 ps separated them before the chain. The global route figures
are in the following table, each an estimate on the global routes, setup
at SS and hold at the worse of SS and FF (the worst hold path of the new
route is at SS).

=========================================  ========  =========  ========  ==========
Step                                       Setup     TNS        Hold      Overflow
=========================================  ========  =========  ========  ==========
first route, 50 iterations (44 min)        -846.3    -168,149   -138.9    69
repair 1 (design 111 s, setup 143 s,       -69.0     -3,585     0.0       (routes of
hold 310 s)                                                               the repair)
new route, 50 iterations (40 min)          -445.1    -24,108    -153.5    63
=========================================  ========  =========  ========  ==========

A second probe kept the first route and routed only what the repair
changed: ``global_route -start_incremental`` before the repair round's
steps, and ``-end_incremental`` with congestion allowed after its
legalization, from att11's first-route database. Its repair (hold to a 10
ps margin, since the probe did not set the flow's 0) read setup -75.0 ps
and hold +10.0 ps, TNS -10,519 ps, before that route. The incremental
route then stopped with GRT-0228 (a horizontal edge's usage at 65,535, the
router's counter limit) after restoring a net whose guides did not cover
its new driver, so no figure of it exists.

The design repair added 999 buffers on 544 nets and the hold repair 1,220
buffers. Legalization moved cells by up to 20.3 um and left the wirelength
as it was. As on att9, the new route gave back much of what the repair
had won, and hold went from met to -153.5 ps.

Reading the estimate's paths on these databases gave two causes:

* On the first route the worst setup path, from bank 3's drain result
  through the drain return chain to the drain queue, spent 475 and 558 ps
  in two stages whose nets were detoured. The net from ``place13689`` to
  ``_78808_``, two pins 69 um apart on one row, had about 480 um of route
  guides on M1 to M7. Repair buffered such nets, and the new route
  detoured others.
* On the new route the worst hold path was captured through
  ``clknet_leaf_23_clk_trunk_1_16457``, a clock net from one leaf buffer to
  the input buffers of three split clock gates and one delay buffer,
  spanning 147 um of the spine. Its guides grew from about 240 um on the
  first route to about 440 um on the new one, mostly on M5, and its load
  to 96.8 fF, which delayed the clock of the load pipeline's stage 5 by
  247 ps and not that of stage 4. On the tree database, of the 24 leaf
  nets that clock the gates, this one spans 177.6 um, three others 50 to
  67 um and the rest at most 28 um, while the 247 register leaf nets span
  at most 61 um. The clock tree builder put sinks from both ends of the
  spine on one leaf.

Probes on att11's repaired database (``5_1_grt_repaired.odb``) gave the new
route ``-critical_nets_percentage`` to favour the nets of worst slack. They
did not help, so the flag is not in the flow:

=============  ========  =========  ========  ==========
Critical nets  Setup     TNS        Hold      Overflow
=============  ========  =========  ========  ==========
0 (the flow)   -445.1    -24,108    -153.5    63
10%            -381.8    -52,448    -129.2    69
30%            -424.5    -43,986    -89.3     68
=============  ========  =========  ========  ==========

u35, the same RTL and flow at 35% (die 356.454 x 92.340 um), read setup
-305.5 ps on its first route, -22.4 ps after its repair and -64.6 ps on
its new route (hold -6.0 ps), which shows how far the 52% routes' detours
are from the 35% outline's. Its detailed route read 38,664, 13,342 and
12,797 violations after iterations 0 to 2, where run clean3's flow had
reached 850 after iteration 4 at 35%, and it was stopped in iteration 3.
So the flow's settings for 52% also slow detailed routing at 35%, which
has not been read further.

att11's detailed route on 12 threads read 82,833, 49,391, 51,371, 25,195,
17,850 and 14,810 violations after iterations 0 to 5, about 20 minutes an
iteration, where att7d's had read 73,338 to 18,051 after iterations 0 to 4.
It was stopped in iteration 6 to give its memory to att12 (below).

Run att12: the kit's hold cells. The tree's hold repair on att11 had put
2,620 BUFx2 in, 1,470 of them in chains from input ports, most near the
clustered north pins. A probe of that repair on att11's tree database with
the kit's hold cells freed (``HB1xp67`` to ``HB4xp67``, which the platform
bars with its other weak cells) met hold with 1,862 ``HB4xp67`` where 3,256
BUFx2 were needed in the same probe, to +5.2 ps of the 10 ps margin
(RSZ-0064). The flow now frees those cells for hold repair alone, after the
tree and on the global routes (``flow/hold_cells.tcl``, ``6bb2267``). att12
took att11's placement (stages up to ``3_place``, the same RTL and
settings) and ran the tree and global routing on that flow, on 3 threads.

============================================  ========  =========  ========  ==========
Step (att12)                                  Setup     TNS        Hold      Overflow
============================================  ========  =========  ========  ==========
tree: 1,290 hold cells (att11: 2,620)         --        --         +1.4      --
first route (7.5 min, att11: 44 min)          -404.3    -100,489   -108.5    0
repair 1 (design 67 s, 633 buffers; setup     -36.2     -1,792     0.0       (routes of
168 s; hold 123 s, 529 cells)                                                the repair)
new route (7.6 min)                           -297.3    -19,233    -77.3     0
============================================  ========  =========  ========  ==========

The first route reached no overflow in 10 to 15 iterations, where att11's
had ended with 69 after 50, and the demand on the routing layers fell from
47.0% to 43.8% of their resource (M5 from 37.3% to 29.0%, M7 from 12.5% to
9.2%), so the hold buffers at the pins had driven much of the congestion and
the detours. The new route also ended without overflow, but it still gave
back much of the repair (setup -297.3 ps, hold -77.3 ps). Its worst setup
path on the estimate runs from index RAM 2's read data into load stage 3,
through a net of 30.8 fF whose 453 ps slew costs two stages 313 ps.

att12's detailed route on 14 threads ran the flow's 11 iterations (0 to
10) in 2 h 29 min, at 27.5 GB of peak memory, and ended with 2,767
violations, where att11's had 14,810 after iteration 5. The counts after
each iteration are in the following table.

=========  ==========  ==========
Iteration  att12       att11
=========  ==========  ==========
0          59,021      82,833
1          31,464      49,391
2          32,768      51,371
3          12,725      25,195
4          8,625       17,850
5          6,754       14,810
6          5,190       (stopped)
7          4,580
8          3,756
9          3,457
10         2,767
=========  ==========  ==========

Of the 2,767, the router's report (``5_route_drc.rpt``) holds 1,312
end-of-line keep-outs, 642 shorts, 311 end-of-line spacings, 291 metal
spacings, 142 cut spacings, 38 rechecks and 31 cut shorts. The routing
picture of the final stage (``runs/srl_route_att12.png``, the flow's
``final_routing`` image scaled with ImageMagick's convert) shows them in
the same two spots as before, over index RAM 0 low in the spine and at the
spine's north edge east of the centre. The flow then filled, wrote the
final database and the GDS (``6_final.odb``, ``6_final.gds``).

``signoff run signoff/srl.toml -D variant=att12`` on that layout, with no
ECO, took 12 minutes (14 jobs) and gave ``SIGNOFF FAIL``: 20 checks passed,
failed rtl, routing, drc, lvs and goals, open slack, clocks, electrical,
rebuilt and record. The main figures are in the following table.

==============================  ============================================
Check                           att12
==============================  ============================================
placement, size, goals          pass; die 25,885 um2 within 26,500, so the
                                pending rows of die area and utilization
                                are removed (goals failed on the unused
                                die-area row alone)
Setup, SS, func                 -202.1 ps, 209 of 17,360 endpoints (TNS
                                -14.09 ns), index RAM 2 read data to load
                                stage 3 (estimate through the RAMs)
Hold, FF / SS / TT              -34.5 ps (481 endpoints) / -31.8 ps (31) /
                                -28.8 ps (131)
Slew over 320 ps, SS/TT/FF      520 / 185 / 177 pins (worst 623.5 ps)
Clock-pin slew, TT              149.8 ps on 38 of 7,784 pins over 60 ps
routing, LVS trace, DRC         fail: the route's 2,767 violations (cut
                                shorts, cut and metal spacing), 114 shorts,
                                DRC markers in 58 of 288 windows
rtl                             fail: 94 RTL registers and 92 netlist
                                registers found no partner, and 2,969 of
                                7,699 next states and 200 of 1,768 RAM
                                inputs differ; not read further
gatesim, bench, equiv, power,   pass
ir, sdc, crossings, mutants
==============================  ============================================

The rtl check's list of points (``rtl/points.txt`` in the run's folder)
holds 2,960 unmatched registers, 200 unmatched RAM inputs, 47 undecided
registers, 186 names found in one netlist only (such as
``u_index.drop_valid_q[0]`` to ``[3]`` in the final netlist, against one
``u_index.drop_valid_q`` in the RTL) and 9 registers that differ
(``slot_tag[1]`` of both window sides, and ``u_index.drop_valid_q``). The
same run's equiv check (synthesized against final netlist) and gatesim
(the bench on the routed netlist, 24 items) passed, so the difference lies
between the RTL and the synthesized netlist as the check reads them. Which
of these points is a real difference has not been read.

Setup on the routed layout read 95 ps better than the new route's
estimate, and hold 43 ps better. The rtl check had last passed on the
frozen RTL (clean3). This is the first sign-off run of the window split
RTL, and its failure is the first item to read next, before an ECO of
att12 and the detailed-route violations at the two spots.

14 The rtl check of att12, read
===============================

Yosys maps two small unpacked arrays of each window side as memories:
``slot_tag`` (8 words of 4 bits) and ``search_match`` (2 words of 8 bits).
Its ``opt_mem_widen`` pass, part of the ``memory`` step of synthesis, joins
their words into wider ones before ``memory_map`` makes flip-flops of them,
so att12's netlist holds ``slot_tag[0]`` and ``slot_tag[1]`` of 16 bits and
one ``search_match[0]`` of 16 bits, where wide word *w* holds RTL words
4\ *w* to 4\ *w* + 3 (``search_match``: 2\ *w* and 2\ *w* + 1), each in its
own 4 (8) bits. Sign-off's rtl check reads the RTL without that pass and
pairs registers by name. ``slot_tag[1][0]`` to ``[3]`` then stood for bit 0
to 3 of RTL word 4 in the netlist and of RTL word 1 in the RTL, which the
check lists as differing, and the wide words' bits 4 to 15 found no partner.
The other points of ``rtl/points.txt`` (unmatched registers, the index
RAMs' read addresses, ``drop_valid_q`` and the second side's ``drained``
registers) were not traced one by one; with only the 96 flip-flops below
renamed, none of them is left. Running
yosys's ``memory -nomap`` on the window side alone printed the widening
(``Widening base width of memory slot_tag ... by factor 8`` in that smaller
context).

``scripts/register_names.py`` gives these 96 flip-flops (two sides, 32 of
``slot_tag`` and 16 of ``search_match`` each) the names of the RTL words
they hold, and writes the list that ``flow/register_names.tcl`` applies to
a database once. On a copy of att12's final database renamed so, with the
renamed synthesized netlist as ``files.synth``, ``signoff run --only
rtl,equiv`` passed both: rtl 7 of 7 items in 196 s (24 of 25,464 compare
points, the banks' ``result_parity_error``, rest on 20,000 random cycles
as before), equiv 6 of 6 in 41 s. The flow now writes the renamed netlist
(``1_3_names.v``, which sign-off compares) after synthesis and renames the
database in the floorplan's first hook; the ECO renames a layout from
before that step, such as att12.

15 Not run
==========

No 52% layout has been routed in detail to the end, and none has reached
sign-off. att11's detailed route is the first after a repair round, and its
figures in section 13 are those it had when this record was written. The
causes left for the next runs are the ones read on att11: nets detoured by
the new route in the two congested spots, over index RAM 0 and at the
spine's north-east corner; the clock tree's gate leaf nets that span the
spine (one of 177.6 um); the 2,620 hold buffers of the tree, 1,470 of
which stand in chains from input ports (a probe that traced each back
through buffers on att11's tree database), and 1,220 more from the repair
(10 of them on input ports), which add to the congestion where the pins
cluster; and the flow's 10 detailed-route iterations, where run clean3
needed 17 at 35%.
