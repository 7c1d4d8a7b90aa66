..
   ============================================================================
   design_review.rst : failing cases found in the plan, and their fixes
   ============================================================================

================================
Scorpius-SRL design review
================================

1 Scope
=======

The plan of Scorpius-SRL was reviewed against its requirements before design
work began. Concrete cases were worked through it step by step, covering the
area and pins against the floorplan, the timing budgets across boundaries and
corners, the clock and power plans, and the design's own ordering hazards.
Only faults that could be shown with a failing case were kept.

Rows 1 to 11 come from the first review of the plan and rows 12 to 16 from a
second review. Rows 17 to 24 are faults that later work found against the
plan, in the testbench, the RTL and the protocol models, and row 25 from the
first global routing of the full design. Rows 26 to 30 are faults found in
the plan's floorplan at 52%, and rows 31 to 35 are gaps that the sign-off
of run clean3 left. Rows 36 to 41 come from the runs at 52%, and rows 42 and
43 are faults of the RTL at reset, whose tests failed on the RTL before the
fix. Row 44 is a fault of the flow that sign-off's rtl check found on the
first layout of the window split RTL. Rows 26, 27 and 32 to 34 are still open. Every case failed
against the plan or the specification as it then stood. The fixes of rows 1
to 30 are in the Scorpius-SRL specification or the Scorpius-SRL interface
specification, and those of rows 31 and 35 in the flow.

2 Tests
=======

A covering test is named as the testbench prints it, by its run (the
``+test=`` argument of the bench configuration) and its directed case. The
directed cases belong to the runs listed in the following table.

===========  ===============================================================
Run          Directed cases
===========  ===============================================================
rewind       1, 6, 9, 12, 13, 15, 16, 19, 21, 25, 26, and refused takes,
             commits and rewinds
latency      2, 20, 22, 23, 28, and the load latency of each bank
hammer       3, then two stores to one doubleword with the older one in
             the hammered bank, then 17, 18, 24, 29
burst        4, bursts to random, sequential and single doublewords and to
             one index RAM
review       5, 10, 11
parity       7
reset        8, 42, 43
seed         14, 27
workload     none, sustained rates and replays counted by cause
===========  ===============================================================

``make bench-window`` repeats the burst and workload runs, and directed
cases 42 and 43 (``+test=reset_store``), with
``WINDOW_ENTRIES`` at 8 and at 24. ``make model`` checks the protocol models
with the rules of the specification, and ``make model-plan`` with the plan's
rules as first written, under which each model counterexample fails
(Protocol models, sections 5 and 6). The message model runs with
``REWIND_DELAY`` at 3, as the design does, and the pipeline model at 2
(Protocol models, section 1). This document records coverage and not
results.

3 Findings
==========

The findings are listed in the following table. Section numbers refer to the
Scorpius-SRL specification unless the interface specification is named.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a rewind to a checkpoint at position 0x100, a store to B
       reuses 0x100 and waits in the window. Bucket h(A) still names 0x100,
       the RAM row still holds the discarded store to A, and a load to A is
       forwarded the discarded data. Without a rewind the same gap forwards
       the store of the previous lap.
     - high
     - A bucket that names a store still in the window is never checked
       against the log, and the load replays with cause PENDING (section
       4.2).
     - * rewind, directed cases 1 and 25
       * review, directed case 5 (one lap later)
       * ``make model``
   * - 2
     - A load to A one cycle behind a store to A reads the old bucket on
       the edge that writes the new one, because the index RAM has no write
       through. The store has already left the window, and the load is
       forwarded an older store.
     - high
     - A store leaves the window only after its bucket write has been
       visible to index reads for one cycle (section 3.4).
     - * latency, directed case 2
       * ``make model``
   * - 3
     - Both load lanes read a variable in bank 3 every cycle. The bank 3
       window slots are never written, retire stops after about 16 stores
       and the drain stops at its next bank 3 entry.
     - high
     - The write of a slot that the next allocation needs, and an urgent
       drain read, take the bank from loads. The load replays with cause
       CONFLICT and is counted (section 4.3).
     - hammer, directed cases 3 and 29
   * - 4
     - Stores to one doubleword at two a cycle wait on one index RAM that
       writes one bucket a cycle. Retire falls to one a cycle after about
       30 stores, and sooner with 8 window entries, so throughput depends
       on the window size.
     - high
     - A bucket write is skipped when a younger window store in the same
       bucket and epoch will make it, and one masked write covers every
       waiting bucket of a row (section 5.2).
     - * burst, directed case 4
       * ``make bench-window``
       * ``make model``
   * - 5
     - With 11-bit positions a bucket written 2,048 stores earlier names a
       position that is live again. A load that should miss replays for up
       to 1,000 cycles, for about 15% of the buckets at a full log.
     - medium
     - Positions are 14 bits, a 4-bit lap above the 10-bit entry, and alias
       only after 16,384 stores (section 3.1).
     - * review, directed case 5
       * workload (replays by cause)
   * - 6
     - A rewind to tag 2 freed checkpoint 2. The restarted stores counted
       as committed and drained, and a second rewind to tag 2 found nothing
       to discard, so squashed stores reached the L1D.
     - high
     - The restored checkpoint stays live, and a rewind to a tag that is
       not live is ignored and reported (section 6.3).
     - * rewind, directed case 6
       * ``make model``
   * - 7
     - A flipped position bit makes a bucket name an older store to the
       same address, which is live and matches, and the load is forwarded
       stale data. A flipped valid bit gives a wrong miss.
     - high
     - Bucket parity is checked before the bucket is used. The load replays
       with cause PARITY, the error is reported and the bucket is rewritten
       to name the position below the tail (section 4.2).
     - parity, directed case 7
   * - 8
     - The ROB takes its first checkpoint while the index is still being
       cleared after reset. The take is lost, later stores count as
       committed, and a rewind to that tag discards nothing.
     - high
     - The load, checkpoint and rewind ports accept from a fixed cycle
       after ``rst_n`` rises, only retire waits for the clear, and loads
       during the clear are answered MISS (section 9).
     - reset, directed case 8
   * - 9
     - From ``rwd_valid`` (500 ps input delay) to ``ret_ready`` (560 ps
       output delay) 18 ps are left for about 110 um and two gates.
     - high
     - A rewind takes effect ``REWIND_DELAY`` (3) cycles after the pins.
       Stores accepted until then are discarded, and loads in flight replay
       with cause REWIND (section 6.3).
     - * rewind, directed case 9
       * ``make model``
       * sign-off's slack check
   * - 10
     - The clock tree's insertion delay was charged to the 560 ps output
       budget of the load response.
     - medium
     - No change to the budgets. Port budgets count from the mean clock
       arrival at the port registers. The port registers are ungated and
       balanced to the mean, and the Scorpius-SRL integration notes state
       the insertion delay (section 10.2).
     - * sign-off's sdc check (port budgets) and clocks check (port
         registers near the mean)
       * no clock tree is in the run records yet
   * - 11
     - The same charge against the 0 ps minimum input delay does not apply,
       but the RAM inputs are a real hold problem. 1,744 pins need 50 ps of
       RAM hold with margin against a flop's 30 to 45 ps clock to output,
       which is 1,700 to 3,500 hold buffers.
     - medium
     - The RAM clock pins are tapped one buffer level ahead of the register
       leaves, and the hold buffers that remain are counted in the cell and
       area budgets (section 10.2).
     - * sign-off's slack check at the fast corner
       * the hold buffer count after the clock tree, not yet in the
         run records (runs 1 to 4 stop at placement with ideal
         clocks)
   * - 12
     - A one-byte store to X is followed by a load of the doubleword at X,
       with one live checkpoint. The load replays PARTIAL until the store
       drains, the store drains only when its epoch commits, and the ROB
       does not commit before the load completes.
     - high
     - ``ckpt_req`` also rises when a load replays with cause PARTIAL,
       DISCARDED, PENDING or MISMATCH while an uncommitted store exists
       (section 6.4).
     - * review, directed case 10
       * ``make model``
   * - 13
     - A store drains while a load to its address is being searched. The
       load no longer finds it in the log, and the load's L1D read, made
       before the drain, does not see it either.
     - high
     - A store drained in cycle *d* stays live for loads requested in cycle
       *d* or earlier, and its row is not rewritten while such a load is in
       flight (interface specification, section 2.3, and section 3.1).
     - * review, directed case 11
       * ``make model``
   * - 14
     - A checkpoint take reached the spine one cycle after the stores of
       its own pin cycle, which it must precede. Those stores were logged
       with the old tag, and a rewind to the new checkpoint kept them.
     - high
     - A take in cycle *t* is older than the stores of cycle *t*, its
       position is the tail before them, and no store reaches a RAM with
       the old tag (section 5.1).
     - * rewind, directed case 12
       * ``make model``
   * - 15
     - Stores to different rows of one index RAM arrive at two a cycle. The
       RAM writes one row a cycle, the window fills with stores waiting for
       their bucket writes, and retire falls to one a cycle long before the
       log is full.
     - high
     - When a slot is needed before its bucket write, the write is dropped
       and the RAM's drop record names the youngest dropped position. Loads
       that the drop could mislead replay with cause PENDING (section 5.3).
     - * burst, directed case 4 (one index RAM)
       * ``make model``
   * - 16
     - Store S1 to A retires under tag 3. Checkpoint 3 is committed, tag 3
       is taken again, and store S2 to the same bucket retires under the
       new checkpoint 3. S1's bucket write is skipped for S2 because the
       tags match. A rewind to the new checkpoint 3 discards S2, and a load
       to A misses a live store.
     - high
     - A bucket write is skipped only when both stores belong to one
       checkpoint epoch, which every take ends, and not merely to one tag
       (section 5.2).
     - * rewind, directed cases 13 and 26
       * the models keep the tag rule and do not reach this case
   * - 17
     - Stores leave the window out of order. An older store to A waits for
       its hammered bank while a younger store to A in a free bank is
       written, indexed and leaves. The youngest window store to A is then
       the older one, and a load to A is forwarded stale data. Found by the
       hammer run.
     - high
     - The log is read even on a window hit. A window match yields to a
       bucket that names a younger live position, which is verified in the
       log, and to a drop record that names a younger position (PENDING).
       The window search skips stores drained before the load's request
       (section 4.2).
     - * hammer, the part after directed case 3, and directed case 29
       * not in the models (one load lane)
   * - 18
     - A store at position *p* took slot *p* mod ``WINDOW_ENTRIES``. With
       24 slots the 14-bit position wraps at 16,384, which 24 does not
       divide. Position 0 lands in slot 0 sixteen stores after it was last
       filled, slots 16 to 23 are skipped, and the window's age order no
       longer follows the slot order.
     - high
     - Slots are numbered from the tail by a counter that advances with
       every store, and a store is found from its distance below the tail.
       A rewind moves the counter back (section 3.4).
     - * latency, directed case 22 (every slot, without the wrap)
       * open, since no bench run reaches position 16,384 with 24
         entries
   * - 19
     - A rewind to a tag that is not live is followed one cycle later by a
       take of that tag. When the rewind takes effect it finds the tag live
       and restores a checkpoint younger than itself (Protocol models,
       section 6.1).
     - high
     - A take in cycles *r* to *r* + 2 of a rewind in cycle *r* is refused
       and reported with source TAKE (section 6.1).
     - * rewind, directed case 15
       * ``make model`` (``make model-plan`` fails)
   * - 20
     - A commit in the cycle after a rewind frees the checkpoint that the
       rewind restores, so the rewind is ignored and wrong-path stores
       drain (Protocol models, section 6.2).
     - high
     - A commit in cycle *r* + 1 or *r* + 2 of a rewind in cycle *r* is
       refused and reported with source COMMIT (section 6.2).
     - * rewind, directed cases 16 and 21
       * ``make model`` (``make model-plan`` fails)
   * - 21
     - The index RAM writes a store's bucket on the edge that reuses its
       slot. A load reading the bucket on that edge gets the old value and
       finds no store in the window, so it misses a live store (Protocol
       models, section 6.3).
     - high
     - A store whose bucket write has not been visible for one cycle when
       its slot is reused counts as dropped (section 5.3).
     - * hammer, directed case 17
       * ``make model`` (``make model-plan`` fails)
   * - 22
     - A drain clears the drop record while a load requested before the
       drain is in flight. The load's bucket names a drained store, and it
       misses the dropped store, which is live for it (Protocol models,
       section 6.4).
     - high
     - A drop record is kept until its position is below the head of the
       request cycle of every load in flight (section 5.3).
     - * hammer, directed case 18
       * ``make model`` (``make model-plan`` fails)
   * - 23
     - The log empties and the high mark falls to the tail while a load is
       in flight. A bucket that named a discarded position now counts as
       drained, and the load misses a live store (Protocol models, section
       6.5).
     - high
     - Each load carries the head and the high mark of its request cycle,
       and classes positions against them (section 3.1).
     - * rewind, directed case 19
       * ``make model`` (``make model-plan`` fails)
   * - 24
     - A take one cycle after a rewind was dropped without a report, as
       part of the discarded path. The ROB counts it live and commits the
       older checkpoint, so the block has no live checkpoint, commits the
       stores that the take was to protect, and ignores a later rewind to
       its tag.
     - high
     - The take is refused and reported with source TAKE, like every take
       within ``REWIND_DELAY`` cycles of a rewind (section 6.1).
     - * rewind, directed cases 15 and 21
       * ``make model``
   * - 25
     - The flat placement of the plan (index RAMs at mid height in the
       spine, 52% starting utilization) does not route. The RAMs block M1
       to M4, about 2,200 nets cross each vertical cut between the banks
       and the spine, and global routing overflowed by 42,176 (run 8).
     - high
     - The index RAMs stand on the south edge of the spine, and the outline
       was sized at 35% starting utilization up to run clean3 (Scorpius-SRL
       specification, section 11); the flow now builds at 52% (rows 26 and
       36 to 38). The miss against 52% is in the sign-off pending list.
       The clock nets' spacing rule is cleared before global routing.
     - * runs 8 to 11 (runs/run6.rst)
       * run route1, global routing without overflow (runs/route1.rst)
       * run route5, global routing of the frozen RTL without overflow,
         then a stop in the repair after it (runs/route2.rst)
   * - 26
     - At 52% one side's bank interface is about 1,180 nets across the
       spine edge, and merging results and sharing write buses removes only
       520 to 650 of the 2,590 measured, which leaves 88 to 94% of the
       tracks against a target of 60%.
     - high
     - Every group crossing each cut is measured and budgeted before the
       RTL changes (section 11.3), with the crossing report on the placed
       database.
     - * ``make crossing-report`` on runs u52, u52p, u52w, a1 to a3 and
         att2 to att4 (runs/outline52.rst): the best, att4, has its spine
         edges at 83 and 80% and its centre at 77%, so no arrangement yet
         meets the budget, which stays open
       * att4's first global route ended without overflow
   * - 27
     - At 52% the spine holds about 5,250 um2 free beside the index RAMs
       while about 6,500 um2 of cells belong there, so half of it spills
       over the bank bands and the cut runs through it. The bank channels,
       which global placement keeps for the bank registers, stood 15 to
       17% full (u52).
     - high
     - An area budget per region (section 11.3), and units with narrow
       interfaces in the bands above their banks, the store window first.
     - * the crossing report's regions on u52 (spine 65%, bands 61 to
         70%, channels 15 to 17%) and u52w and a1 (channels 45 to 48%)
       * the crossing at the spine edges rose with the window moved out
         (runs/outline52.rst, section 4), so the window stays in the spine
       * bank channels of 8 um in place of 14 widened the spine by 24 um
         (att4: spine 50 to 63%, channels 36%)
   * - 28
     - Write buses shared per side lose a committed store: from an even
       tail the two slots of an allocation lie in one bank pair, and with
       8 window entries one load that takes bank 0 in the only free cycle
       leaves position 3 unwritten when its slot is allocated again.
     - critical
     - No write bus is shared (each bank has its own), and an assertion
       forbids allocating a slot whose store's log write is not made.
     - * the assertion in every bench run, and the burst run with loads
         at 8 window entries (``make bench-window``)
   * - 29
     - Registers at the channel ends change no crossing, and 768 more
       flops would lift the die to about 26,576 um2, the chains to about
       514 flops at 24 entries, and add RAM input hold. A registered drain
       grant halves the drain rate.
     - medium
     - No channel-end registers, and the grants are answered in their
       cycle (section 11.3).
     - * workload run (drain rate 1.0 a cycle)
       * chain lengths at 24 entries not yet measured
   * - 30
     - The channels between the facing index RAMs hold about 400 RAM pins
       each, and above the index RAMs at 52% the horizontal tracks fall by
       about 16% where every net between the two halves crosses.
     - high
     - The index RAMs stay on the south edge, both channels and the centre
       line are budgeted as cuts, and the meeting points of the west and
       east buses stand on the centre line.
     - * the crossing report's cuts index_west, centre and index_east on
         u52 to a3 (centre at 88 to 133% of its tracks) and att4 (77%)
       * att4's last global-route overflows stood over index RAM 0, where
         the placer put logic on both sides of the RAM; not yet fixed
       * att6's first route stalled there at one or two overflows after 30
         and after 50 iterations; att7, with a site of padding in
         legalization, ended without overflow after 44
       * the nets that cross index RAM 0 low in the spine are mostly the
         index RAMs' write data and addresses and the window's lookup
         results, from logic placed west of the RAM; index channels of
         18 um did not draw it in (att10), and pins ordered by interface
         raised those nets from 405 to 628 (att8); open
         (runs/outline52.rst, section 12)
   * - 31
     - The flow's own setup figures did not predict sign-off's: +21.0 ps
       placed, -27.3 ps on global routes, -178.7 ps at sign-off before the
       ECO (clean1), and the ECO's estimate of -33.6 ps against -113.7 ps.
     - high
     - The estimate on the global routes uses 1.3 times the platform's
       wire resistance and capacitance on M3 to M7, fitted to the routed
       extraction (``SRL_GRT_RC_SCALE``).
     - * re-timing of clean3's databases (runs/correlation.rst): -168.9 ps
         estimated against -178.7 ps routed; no flow has run with it
   * - 32
     - Hold at FF (-10.4 ps, 21 endpoints) and TT (-1.3 ps) after the ECO.
     - medium
     - Open: repair at each corner that sign-off reads, one corner loaded
       at a time.
     - * sign-off's slack check (run clean3), pending
   * - 33
     - Signal slew over 320 ps on 269, 111 and 119 pins at SS, TT and FF.
     - medium
     - Open: slew and capacitance repair on the routed layout's
       extraction as a scripted stage.
     - * sign-off's electrical check (run clean3), pending
   * - 34
     - Clock-pin slew of 88.8 ps at TT against 60, clk port skew of 62.1
       against 55.6 ps, and aclk 35.4 ps before clk's mean at FF.
     - medium
     - A shorter tree: clock gates whose registers span more than 60 um
       are copied for each group (``SRL_CLOCK_GATE_SPAN``), so the tree
       builder no longer delays the whole ungated tree to meet their
       subtrees. Open: leaves sized for their loads, aclk balanced at
       every corner, and the routed figures.
     - * sign-off's clocks check and the project's clock report (run
         clean3), pending
       * att6 on att4's placement: mean clk arrival at SS on placed wires
         396.5 ps against 489.9, hold buffers at the tree 2,671 against
         3,561; sign-off's ``equiv`` passed the split tree's database; not
         yet routed in detail
       * aclk's delay chain of BUFx12 balanced to the worse corner
         (``flow/aclk_delay.tcl``): rebuilt on att9's tree database, aclk
         20.2 ps after clk's mean at SS and 16.6 ps before it at FF,
         against 21.2 and 59.8 ps before with the BUFx2 chain; not yet in a
         flow run
   * - 35
     - The ECO destroys every signal wire and routes the whole block
       again, which cannot serve a metal-only change.
     - medium
     - An incremental route of the changed nets, retried on DRT-1231
       pins, with the whole reroute as the named fallback. The whole
       reroute stays the default until the incremental route converges.
     - * runs eco-inc1 to eco-inc3 (runs/eco_incremental.rst): 31,676
         violations after iteration 0, then DRT-1231 on unchanged nets
   * - 36
     - Flat synthesis does not keep the per-side return chains: one
       ``OA22x2`` merged the results of banks 1 and 6, so no placement
       could hold a side's results on its side, and 589 result nets of
       banks 0 to 3 crossed the west spine edge (a3).
     - high
     - Each return chain keeps its own module in synthesis, and its cells
       stand with the banks that they merge (``SRL_RETURN_REGIONS``).
     - * crossing reports of att2 to att4: 128 to 134 load and 116 to
         118 drain result nets at the west spine edge
   * - 37
     - At 52% the repair on the global routes did not finish: each of its
       own incremental routes met the congestion and ran all 50 iterations
       of the flow's last route call (att4: 18,000 of 61,000 nets in 35
       minutes).
     - high
     - Each round of repair and new route runs in a process of its own,
       which reads the route from the database, so that the repair's own
       routes of the nets it changes do not meet the whole block's
       congestion (``flow/global_route_round.tcl``). The repair's cells
       are legalized without padding.
     - * att7: design repair in 18 minutes, setup and hold in 2 h 18 min
         (runs/outline52.rst, section 10)
       * att7r, from att7's first route in a new process: 76, 90 and 888
         seconds, hold met with its 10 ps margin; att7s: legalization
         without padding added 1 % of wirelength instead of 7 %, and the
         new route settled (892 overflows after 15 iterations against
         9,870) (runs/outline52.rst, section 12)
   * - 38
     - At 52% the detailed route failed at the pins: after five iterations
       of att4d's route 17,830 violations were left, and after the fourth
       18,600 of 21,543 stood on M2 to M4, with no padding between cells
       in legalization.
     - high
     - One site of padding in legalization (att7), which legalized once
       the split clock gates had cut the tree's hold buffers to 2,696, did
       not change the convergence. The violations stand in two spots, the
       top edge of index RAM 0 and the spine's north-east corner by bank
       4, where att7's first new route also overflowed. Open: those spots.
     - * att7d: detailed route of att7's first route without repair,
         18,051 violations after iteration 4 (att4d 17,830), 15,818 after
         iteration 5, 14,647 of them in the two spots
         (``scripts/drc_spots.py``, runs/outline52.rst, section 10)
   * - 39
     - On the global routes the clock of index RAMs 2 and 3 came 91 ps
       after the mean of clk, a hold miss of -133 ps into index RAM 3 that
       the repair could not fix. Its clock buffer stood at the RAM pins on
       a third-level tree net that spanned 127 um.
     - high
     - Each RAM clock buffer stands beside the register leaf driver
       nearest its RAM, fed from that driver's input net, and drives the
       wire to the RAM alone (section 10.2 of the specification).
     - * probe on att7d's first routes: index RAMs 46, 43 and 34 ps
         before the mean and 5 ps after it, log RAMs 13 to 63 ps before it
         (runs/outline52.rst, section 12)
       * att9's clock tree, routed figures pending
   * - 40
     - With the north pins left to the pin placer, 480 of 516 stood in the
       east 70 um of the spine's north edge; both load pipelines, their
       input buffers and 841 hold buffers filled the spine's north-east
       corner, where att7d's detailed route left 7,541 violations. Of
       att7's 2,696 hold buffers after the tree, 851 stood on input ports,
       because the register that the port budgets count from comes 22 ps
       before the mean of clk at FF.
     - high
     - Pins ordered by interface (att8) emptied that corner but moved the
       load answer logic over index RAMs 0 and 1, and the first route
       ended with 66 overflows, so the pins stay with the pin placer.
       1,470 of att11's 2,620 tree-stage hold buffers stand in chains from
       input ports. Hold repair now uses the kit's hold cells, so the tree
       needs 1,290 (att12), and att12's global routes end without
       overflow. Open: the new route's give-back of the repair's timing.
     - * att8 (runs/outline52.rst, section 12)
       * att11 and att12 (runs/outline52.rst, section 13)
   * - 41
     - At 52% the first global route settles or not on small differences:
       att7's ended without overflow after 44 iterations, and att9's, from
       the same placement with other RAM clock taps, ended with 14, which
       stopped the flow (GRT-0116).
     - high
     - Every whole route ends with the congestion it has left, for
       detailed routing to take (``-allow_congestion``), with no antenna
       repair on the global routes, whose call cleared that permission
       (EST-0005). Open: the two spots where the last overflows stand,
       over index RAM 0 and at the spine's north-east corner, and the new
       route after the repair, which detours nets that the repair had
       timed (att11: setup -69.0 ps after the repair and -445.1 ps on the
       new route, hold 0.0 and -153.5 ps, the worst hold path through a
       clock net of split clock gates that spans 147 um and whose route
       grew from about 240 to 440 um).
     - * att9, with and without the clock leaf rule (runs/outline52.rst,
         section 12)
       * att11 (runs/outline52.rst, section 13)
   * - 42
     - After a take, ``rst_n`` is low for one cycle *f*, and a store is
       accepted in cycle *f* + 3, while ``ret_ready`` is still high. The
       retire port register still holds it when the logic leaves reset
       after cycle *f* + 4, the allocation takes it, and it counts as
       committed since the reset freed its checkpoint. It drains in
       cycle *R* + 8, and with ``drn_ready`` low a load of its address
       after the index clear is answered FORWARD with its data.
     - high
     - The retire port register is cleared while the logic is in reset
       (section 9).
     - * reset, directed cases 42 and 43
       * ``make bench-window``
   * - 43
     - ``rst_n`` and ``aresetn`` are held low together. The AXI reset
       loaded the ``aclk`` seed number from the applied number and the
       core reset loaded the applied number from it, so neither got a
       value. In four-state simulation ``STATUS`` bit 0 reads unknown,
       and a ``SEED`` write applied on the empty log leaves the seed in
       use unknown.
     - medium
     - Both numbers are held at zero while the ``aclk`` side is in reset
       (section 8).
     - * ``scripts/xcheck_reset.sh``, with a ``STATUS`` read, a ``SEED``
         write applied on the empty log, and stores and loads after it
   * - 44
     - Synthesis maps the window side's ``slot_tag`` (8 words of 4 bits)
       and ``search_match`` (2 words of 8 bits) as memories and widens
       their words (yosys's ``opt_mem_widen``) before it makes flip-flops
       of them, so the flip-flop ``slot_tag[1][0]`` holds bit 0 of RTL
       word 4. Sign-off's rtl check pairs registers by name: on att12 it
       found 2,969 of 7,699 next states differing, 94 RTL registers
       without a partner and 200 RAM inputs differing, while equiv and
       gatesim passed.
     - high
     - The flow gives those 96 flip-flops the names of the RTL words they
       hold (``scripts/register_names.py``, ``1_3_names.v``, which
       sign-off compares, and ``flow/register_names.tcl`` for the
       database).
     - * ``signoff run --only rtl,equiv`` on att12's final database with
         the names applied: both pass (runs/outline52.rst, section 14)
