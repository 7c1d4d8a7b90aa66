..
   ============================================================================
   model.rst : model checking of the ordering and replay rules
   ============================================================================

===============
Protocol models
===============

1 Models
========

The ordering and replay rules of ``srl`` are checked with two Murphi models,
built with Rumur and run by ``make model``. Both are explicit-state models of
the smallest configuration in which requests collide. Each has its own
reference side, which keeps the program order of stores as the reorder buffer
and the load-store unit see it, and compares every answer and every drained
store with it.

``model/srl_messages.m`` holds the port-level protocol of the interface
specification, section 3. Each rule firing is one ``clk`` cycle at the pins,
with the events of the cycle in the pin order of section 3.1 (commit, rewind,
take, lane 0, lane 1, load, drain). The block side holds the log as a queue of
positions, the checkpoint table with positions, the rewind pipeline of
``REWIND_DELAY`` stages, ``ckpt_req`` and ``ret_ready``. A load is answered
from the block's own live set, with REPLAY (REWIND) when a rewind took effect
while it was in flight. The reorder buffer side keeps its own checkpoint
table, updated at the pins, and expects a refusal for exactly the takes,
rewinds and commits that the specification refuses. A refusal that the
reorder buffer does not expect, or a missing one, is an error.

``model/srl_pipeline.m`` holds the pipeline cycle by cycle: the accepted
stores on their way to the window, the window slots (position, tag, epoch,
log write done, bucket write waiting, skipped, written or visible), the
index buckets with valid and position, the drop record, the log rows
(including stale contents), the checkpoint table, tail, head, high mark,
the rewind pipeline, and one load lane through request, bucket read, window
search, bank claim and log read, and answer. Only the stalls and bypasses
of the plan and the specification are modelled: forced log writes when a
slot is needed, one index row write a cycle, the skip rule, drops with the
drop record, no write-through in the index RAM, a store leaving the window
one cycle after its bucket write is visible, and the answer rules 1 to 8 of
the plan, section 4.2, with the REPLAY (PENDING) rule of the interface
specification, section 3.4.

The sizes of both models are listed in the following table.

=====================  ========  =============  ===================
Parameter              Messages  Pipeline       Full design
=====================  ========  =============  ===================
Addresses              2         2              45-bit
Log entries            4         4 (2 banks)    1,024 (8 banks)
Positions              queue     8 (1 lap bit)  16,384 (4 lap bits)
Window slots           none      2              16
Index buckets          none      2, one RAM     2,048, four RAMs
Checkpoints and tags   2 and 2   2 and 2        16 and 16
Load lanes             1         1              2
Load latency (cycles)  3         4              7
``REWIND_DELAY``       3         2              3
Checkpoint interval    2         2              64
Stores in one run      4         4              unbounded
Rewinds in one run     2         1              unbounded
=====================  ========  =============  ===================

Store kinds are a full store to address 0, a partial store to address 0 and a
full store to address 1. Loads are full doubleword loads, to either address in
the message model and to address 0 in the pipeline model. In the pipeline
model the two addresses fall in two rows of one index RAM.

2 Properties
============

Both models check the properties in the following table.

===========  ================================================================
Property     Check
===========  ================================================================
Data         a FORWARD carries the youngest live store to the address, which
             covers the load, and a MISS is given only when no live store
             writes the address (liveness as in the interface specification,
             section 3.2)
Order        every drained store is the oldest store of the program that has
             not drained, is committed, and is not discarded by a pending
             rewind
Ownership    a load never reads a log row that a younger store has taken
             over since the bucket named it (pipeline model), and a store
             dropped from the window still has its bucket covered
Protocol     takes, commits and rewinds are refused exactly when the reorder
             buffer expects a refusal (message model)
Deadlock     a quiet run ends with an empty log and no waiting load
===========  ================================================================

The deadlock check works as follows. At any state the model may start a
quiet run, in which no new store or load enters. The reorder buffer then
takes a checkpoint when ``ckpt_req`` is high, commits the oldest checkpoint
whenever no waiting load belongs to it, reissues a load that was answered
REPLAY, and takes every drain. A load answered REPLAY waits at the retire
point, so no younger store retires and the load belongs to the youngest
epoch until a new take. A quiet run that passes ``STALL_LIMIT`` cycles
without a drain or a FORWARD or MISS answer is an error.

3 Decisions of the model
========================

The plan and the specification leave the following points open, and the
models fix them as stated.

* A rewind takes effect at the start of cycle *r* + 2, before the commit,
  take and stores of that cycle.
* The reorder buffer frees the checkpoints younger than a restored one at the
  rewind's pin cycle, and a take it sends during a pending rewind belongs to
  the restarted path.
* A load reads its bucket on the edge that ends its cycle 1 and searches the
  window in its cycle 2. The drop record is sampled at request and again in
  cycle 2. The log row is read on the edge that ends cycle 3, and a forced
  log write to that bank in that cycle replays the load (CONFLICT).
* A drained position, for rules 4 and 5, is one that drained before the
  load's request cycle, because the interface specification, section 2.3,
  keeps a store live for loads requested up to its drain cycle.
* The index RAM writes the row of the oldest waiting store. The write covers
  every waiting store of that bucket and names the youngest of them.
* The drain presents the head store once it is committed and either in the
  window or written to the log, and takes the data from the window while the
  store is still there. ``drn_valid`` is registered, so a store committed in
  a cycle is presented at the earliest in the next one.
* ``ckpt_req`` also rises for the replay causes of the interface
  specification, section 3.5, when an uncommitted store exists.

4 What the models leave out
===========================

The following are not modelled, because they do not change the order of
stores or the choice between FORWARD, MISS and REPLAY at these sizes, or
because the state space would not finish within five minutes:

* the second load lane, so index and bank conflicts between the two lanes
  (rule 8) are not exercised, and loads are never more than one in flight,
* parity errors (rule 3) and ``perr`` reporting order,
* the index clear after reset, resets and the AXI4-Lite port,
* ``drn_ready`` low for more than one cycle, and the drain queue depth,
* in the pipeline model, stage 4 to 6 of the load pipeline, which only delay
  the answer. The model answers in cycle 4. Loads therefore see a rewind
  window of 4 cycles where the design has 7, and every other rule is sampled
  in the cycle the plan gives.
* in the pipeline model, refused requests, and takes and commits during a
  pending rewind, which the message model covers,
* in the pipeline model, runs of more than four stores. Positions wrap only
  at eight, so a log row that is reused a lap later while a load still needs
  it is not reached in the complete run.

5 Results
=========

The table gives the runs that decided the rules. ``make model-plan`` checks the
plan's rules as first written, and ``make model`` the same models with the
amendments of section 6, which the interface specification has taken. Each
run used four threads and a time-out of 300 seconds. The results are listed in the following table.

=================================  ======  ==========  =====  =====
Run                                Result  States      Time   Error
=================================  ======  ==========  =====  =====
``srl_messages``, as written       fail    695         0 s    6.1
``srl_messages``, with 6.1         fail    51,805      2 s    6.2
``srl_messages``, amended          pass    2,072,447   186 s
``srl_messages``, delay 3          pass    3,201,312   312 s
``srl_pipeline``, as written       fail    549,866     10 s   6.3
``srl_pipeline``, 5 stores, 6.3    fail    8,326,064   212 s  6.4
``srl_pipeline``, 5 stores, 6.3-4  fail    10,318,669  257 s  6.5
``srl_pipeline``, amended          pass    7,809,733   282 s
=================================  ======  ==========  =====  =====

The state count at which a failing run stops varies slightly from run to run
with the order in which the four threads explore. The run marked delay 3 was
made after the interface specification moved ``REWIND_DELAY`` from 2 to 3,
on a machine shared with other jobs, and the message model now uses 3. The
pipeline model keeps 2, because its amended run already takes 282 seconds.
The third cycle only registers the rewind decision in the block, and the
message model checks the refusals and discards of all three cycles. The runs marked 5 stores use the pipeline model with ``STORE_BUDGET`` at 5
and the amendments named, and were made by hand with the same build and run
commands. The pipeline run with five stores and all three amendments did not
finish within 300 seconds (about 10.5 million states and no error, at an
earlier revision of the model with a stall limit of 24 cycles), so the
complete amended run uses four stores. Slot reuse follows the forced log
write of the plan, section 4.1, and is not checked on its own.

6 Counterexamples
=================

Each counterexample below is given as port events by cycle, starting from
reset with an empty log, followed by the rule that it breaks and the
proposed wording. Each is to become a bench case. The cycle numbers of the
pipeline cases use the model's load latency of 4, and a load answered in
cycle *t* + 4 there is answered in cycle *t* + 7 in the design.

6.1 A take during a pending rewind revives its tag
--------------------------------------------------

======  ======================================================================
Cycle   Events at the pins
======  ======================================================================
0       ``rwd_valid``, tag 0, with no live checkpoint
1       ``rwd_valid``, tag 0; stores to addresses 0 and 1
2       first rewind takes effect, ignored and reported (REWIND);
        ``ckpt_req`` high, ``ckpt_take_valid`` with tag 0, accepted
3       second rewind takes effect, finds tag 0 live and restores it
======  ======================================================================

The rewind of cycle 1 named a tag that was not live at the pins, and the
reorder buffer expects it to be ignored and reported. It restores instead the
checkpoint taken in cycle 2, which is younger than the rewind, and sets the
tail back past the stores of cycle 2 onwards. The interface specification,
section 3.5, refuses a take only in the rewind's own cycle.

Proposed wording for section 3.5: "A take is refused and reported (source
TAKE) when its tag is live, when 16 checkpoints are live, or when a rewind
was at the pins in the same cycle or in the ``REWIND_DELAY`` − 1 cycles
before it."

6.2 A commit during a pending rewind frees the restored checkpoint
------------------------------------------------------------------

======  ======================================================================
Cycle   Events at the pins
======  ======================================================================
0       ``rwd_valid``, tag 0, with no live checkpoint (ignored and reported
        in cycle 2)
1       store to address 0
2       stores to addresses 0 and 1; the first store drains
3       partial store to address 0; load to address 1
4       ``ckpt_take_valid``, tag 0, the only live checkpoint
5       ``rwd_valid``, tag 0
6       ``ckpt_commit_valid``, which frees tag 0
7       the rewind finds no live tag 0, is ignored and reported (REWIND)
======  ======================================================================

This case was found with the amendment of 6.1 in place. The commit in cycle
6 frees tag 0, which the reorder buffer restored in cycle 5, so the rewind is
ignored and every store after the take counts as committed and drains,
together with any wrong-path store of cycles 5 and 6. The model stops at the
refusal that the reorder buffer did not expect.
A commit of an older checkpoint in *r* + 1 is harmless, but the block cannot
tell it from this one before the rewind takes effect.

Proposed wording for section 3.5: "A commit in a cycle in which a rewind is
at the pins, or in the ``REWIND_DELAY`` − 1 cycles after it, is refused and
reported (source COMMIT)."

6.3 A bucket write made on the edge that reuses the slot
--------------------------------------------------------

======  ======================================================================
Cycle   Events at the pins
======  ======================================================================
0       store S0, full, to address A
1       stores S1 and S2 to address B; load L to address A
5       L answered MISS (cycle 8 in the design)
======  ======================================================================

S0 enters window slot 0 at the end of cycle 1. S2 needs slot 0 at the end of
cycle 2, and on that same edge the index RAM makes S0's bucket write, so by
the interface specification, section 3.4, S0 is not dropped and leaves the
window. L reads its bucket on that edge and gets the old, invalid value,
because the index RAM has no write-through, and finds no S0 in the window in
cycle 3. No drop record is set, so L is answered MISS while S0 is live. The
rule of the plan, section 3, that a store leaves one cycle after its bucket
write is visible, is broken by slot reuse. The same happens with 16 slots
whenever the index RAM is busy with other rows until the edge on which a
slot is needed.

Proposed wording for section 3.4: "When the window slot that the next store
needs is still held by a store whose bucket write has not been visible to
index reads for one cycle, the write counts as dropped and the store leaves
the window."

6.4 The drop record cleared by a drain while a load is in flight
----------------------------------------------------------------

This case was found with the amendment of 6.3 in place, with five stores in
the run.

======  ======================================================================
Cycle   Events at the pins
======  ======================================================================
0       store S0 to A; load to A
2       stores S1 to B and S2 to A; S0 drains
3       stores S3 and S4 to B
4       load L to A; S1 drains
5       S2 drains
8       L answered MISS (cycle 11 in the design)
======  ======================================================================

S2's bucket write is dropped at the end of cycle 4, when S4 needs its slot,
and the drop record names S2. S2 drains in cycle 5, which clears the record
before L searches the window in cycle 6. L's bucket names S0, which drained
before L's request, so L is answered MISS, although S2 is live for L, which
was requested in cycle 4 (section 2.3).

Proposed wording for section 3.4: "until that position has drained before
the load's request cycle or been discarded, a load that finds ..."
The record is then held for ``LOAD_LATENCY`` cycles after its drain, or the
load compares the recorded position with the head of its request cycle.

6.5 The high mark reset while a load is in flight
-------------------------------------------------

This case was found with the amendments of 6.3 and 6.4 in place, with five
stores and one rewind in the run.

======  ======================================================================
Cycle   Events at the pins
======  ======================================================================
0       stores S0 and S1 to A; load to A
1       take, tag 0; store S2 to A
2       rewind, tag 0
4       rewind takes effect, S2 discarded; load L to A; S0 drains
5       S1 drains, the log is empty and the high mark falls to the tail
8       L answered MISS (cycle 11 in the design)
======  ======================================================================

S2 wrote the bucket of A before it was discarded. In cycle 4 the bucket names
a discarded position, which rule 5 answers REPLAY (DISCARDED), and S1 is
live for L. When S1 drains in cycle 5 the log is empty and the high mark is
reset, so when L checks the bucket in cycle 6 the position counts as drained
(rule 4) and L is answered MISS, although S1 drained after L's request.

Proposed wording for the plan, section 4.2, rules 4 and 5: "the head and the
high mark are those of the load's request cycle", carried with the load.

7 Use
=====

``make model`` builds each model with ``rumur --threads 8 --deadlock-detection
off --pack-state off``, compiles it with ``cc -O2 -mcx16`` and runs it with a
time-out of 300 seconds. The target fails on any error trace, a crash or a
time-out, and the trace is left in ``build/model/NAME.log``. Rumur's own
deadlock check is off because the quiet run of section 2 checks progress, and
a quiet run that has finished has no rule left to fire.
``make model`` switches on the constants of the amendments
(``REFUSE_TAKE_IN_REWIND``, ``REFUSE_COMMIT_IN_REWIND``, ``DROP_UNTIL_VISIBLE``,
``RECORD_PAST_DRAIN``, ``HIGH_AT_REQUEST``) in copies under ``build/model``,
and ``make model-plan`` runs the files as written, with the plan's rules. The remaining constants
of the pipeline model (``SKIP_SAME_EPOCH``, ``RECORD_AFTER_REWIND``,
``WINDOW_LIVE_ONLY``, ``ENTRY_HOLDS_LAP``, ``COMMON_BUCKET``) select other
rules for cases that no run has shown to fail, and stay false.
