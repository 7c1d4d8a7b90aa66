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
Only faults that could be shown with a failing case were kept. Rows 1 to 11
come from the first review and rows 12 to 16 from a second review of the
plan. Every case failed against the plan as it then stood, and every fix is
now in the Scorpius-SRL specification or the Scorpius-SRL interface
specification.

The covering tests are named by the number of the testbench's directed case
or by the run. The protocol models are those of Protocol models. None of the
tests has been run at the time of writing.

2 Findings
==========

The findings are listed in the following table. Section numbers refer to the
Scorpius-SRL specification unless the interface specification is named.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a rewind to a checkpoint at position 0x100, a store to B reuses
       0x100 and waits in the window. Bucket h(A) still names 0x100, the RAM
       row still holds the discarded store to A, and a load to A is forwarded
       the discarded data. Without a rewind the same gap forwards the store
       of the previous lap.
     - high
     - A bucket that names a store still in the window is never checked
       against the log, and the load replays with cause PENDING (section 4.2,
       rule 9).
     - directed case 1, protocol models
   * - 2
     - A load to A one cycle behind a store to A reads the old bucket on the
       edge that writes the new one, because the index RAM has no write
       through. The store has already left the window, and the load is
       forwarded an older store.
     - high
     - A store leaves the window only after its bucket write has been visible
       to index reads for one cycle (section 3.4).
     - directed case 2, protocol models
   * - 3
     - Both load lanes read a variable in bank 3 every cycle. The bank 3
       window slots are never written, retire stops after about 16 stores
       and the drain stops at its next bank 3 entry.
     - high
     - The write of a slot that the next allocation needs, and the drain read
       at the head with an empty queue, take the bank from loads. The load
       replays with cause CONFLICT and is counted (section 4.3).
     - directed case 3
   * - 4
     - Stores to one doubleword at two a cycle wait on one index RAM that
       writes one bucket a cycle. Retire falls to one a cycle after about 30
       stores, and sooner with 8 window entries, so throughput depends on the
       window size.
     - high
     - A bucket write is skipped when a younger window store in the same
       bucket and epoch will make it, and one masked write covers every
       waiting bucket of a row (section 5.2).
     - directed case 4, bench-window target with ``WINDOW_ENTRIES`` 8 and 24
   * - 5
     - With 11-bit positions a bucket written 2,048 stores earlier names a
       position that is live again. A load that should miss replays for up
       to 1,000 cycles, for about 15% of the buckets at a full log.
     - medium
     - Positions are 14 bits, a 4-bit lap above the 10-bit entry, and alias
       only after 16,384 stores (section 3.1).
     - directed case 5
   * - 6
     - A rewind to tag 2 freed checkpoint 2. The restarted stores counted as
       committed and drained, and a second rewind to tag 2 found nothing to
       discard, so squashed stores reached the L1D.
     - high
     - The restored checkpoint stays live, no take is allowed in a rewind
       cycle, and a rewind to a tag that is not live is ignored and reported
       (section 6.3).
     - directed case 6, protocol models
   * - 7
     - A flipped position bit makes a bucket name an older store to the same
       address, which is live and matches, and the load is forwarded stale
       data. A flipped valid bit gives a wrong miss.
     - high
     - Bucket parity is checked before the bucket is used. The load replays
       with cause PARITY, the error is reported and the bucket is rewritten
       to name the position below the tail (section 4.2, rule 5).
     - directed case 7
   * - 8
     - The ROB takes its first checkpoint while the index is still being
       cleared after reset. The take is lost, later stores count as
       committed, and a rewind to that tag discards nothing.
     - high
     - The load, checkpoint and rewind ports accept from a fixed cycle after
       ``rst_n`` rises, only retire waits for the clear, and loads during the
       clear are answered MISS (section 9).
     - directed case 8
   * - 9
     - From ``rwd_valid`` (500 ps input delay) to ``ret_ready`` (560 ps output
       delay) 18 ps are left for about 110 um and two gates.
     - high
     - A rewind takes effect two cycles after the pins. Stores accepted until
       then are discarded, and loads in flight replay with cause REWIND
       (section 6.3).
     - directed case 9
   * - 10
     - The clock tree's insertion delay was charged to the 560 ps output
       budget of the load response.
     - medium
     - No change to the budgets. Port budgets count from the mean clock
       arrival at the port registers, so insertion is not charged there. The
       port registers are ungated and balanced to the mean, and the
       Scorpius-SRL integration notes state the insertion delay (section
       10.2).
     - sign-off's port budget and port skew checks
   * - 11
     - The same charge against the 0 ps minimum input delay does not apply,
       but the RAM inputs are a real hold problem. 1,744 pins need 50 ps of
       RAM hold with margin against a flop's 30 to 45 ps clock to output,
       which is 1,700 to 3,500 hold buffers.
     - medium
     - The RAM clock pins are tapped one buffer level ahead of the register
       leaves, and the hold buffers that remain are counted in the cell and
       area budgets (section 10.2).
     - hold-buffer count after the clock tree, recorded in runs/
   * - 12
     - A one-byte store to X is followed by a load of the doubleword at X,
       with one live checkpoint. The load replays PARTIAL until the store
       drains, the store drains only when its epoch commits, and the ROB
       does not commit before the load completes. ``ckpt_req`` stays low and
       the core hangs.
     - high
     - ``ckpt_req`` also rises when a load replays with cause PARTIAL,
       DISCARDED, PENDING or MISMATCH while an uncommitted store exists. The
       ROB then takes a checkpoint before the load and commits the older
       epoch (interface specification, section 3.5).
     - directed case 10, protocol models
   * - 13
     - A store drains while a load to its address is being searched. The
       load no longer finds it in the log, and the load's L1D read, made
       before the drain, does not see it either.
     - high
     - The L1D write of a drain in cycle *d* is visible from *d* + 1, and
       the LSU reads the L1D in the load's request cycle. A store drained in
       cycle *d* stays live for loads requested in cycle *d* or earlier, and
       its row is not reallocated while such a load is in flight (interface
       specification, section 2.3, and section 3.1).
     - directed case 11, protocol models
   * - 14
     - A checkpoint take reached the spine one cycle after the stores of its
       own pin cycle, which it must precede. Those stores were logged with
       the old tag before the checkpoint's position, and a rewind to the new
       checkpoint kept them.
     - high
     - Order is defined at the pins. A take in cycle *t* is older than the
       stores of cycle *t*, its position is the tail before them, and no
       store reaches a RAM with the old tag (interface specification,
       sections 3.1 and 3.5, and section 5.1).
     - directed case 12, protocol models
   * - 15
     - Stores to different rows of one index RAM arrive at two a cycle. The
       RAM writes one row a cycle, the window fills with stores waiting for
       their bucket writes, and retire falls to one a cycle long before the
       log is full.
     - high
     - When a slot is needed before its bucket write, the write is dropped
       and the RAM records the youngest dropped position. A load that finds
       an invalid or older bucket in that RAM replays with cause PENDING
       until that position drains or is discarded (interface specification,
       section 3.4, and section 5.3).
     - burst run, two stores a cycle to one index RAM, protocol models
   * - 16
     - Store S1 to A retires under tag 3. Checkpoint 3 is committed, tag 3
       is taken again, and store S2 to the same bucket retires under the new
       checkpoint 3. S1's bucket write is skipped for S2 because the tags
       match. A rewind to the new checkpoint 3 discards S2, the bucket never
       names S1, and a load to A misses a live store.
     - high
     - A bucket write is skipped only when the younger store has the same
       checkpoint epoch serial, which is bumped at every take, and not merely
       the same tag (section 5.2).
     - directed case 13, protocol models
