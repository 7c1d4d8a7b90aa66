..
   ============================================================================
   spec.rst : specification of the Scorpius-SRL store redo log
   ============================================================================

================================
Scorpius-SRL specification
================================

1 Design
========

Scorpius-SRL is the speculative store redo log of one core of a 96-core
server processor. It sits between the core's load-store unit (LSU) and its L1
data cache. Stores retire into it speculatively, two a cycle and in program
order, and are held in a 1,024-entry log until their checkpoint epoch commits.
Committed stores are drained to the L1D in order, one a cycle. Each cycle two
loads search the log, and each is answered seven cycles after its request with
forwarded bytes, a miss or a replay.

A rewind from the reorder buffer (ROB) restores a checkpoint and discards
every store younger than it, which is the whole speculative epoch. This is the
checkpointed speculative epoch of "Leveraging Coupled Cores for
Single-Threaded Application Performance" (G. Patsilaras, NC State University,
2012), section 2.1.3, "Checkpointed L2 Miss Processing with Value
Prediction", in which a misprediction rolls execution back to the checkpoint
and the speculative state is thrown away. Here the speculative stores are held
in the log instead of the L1D, so a rewind never touches the cache.

The block is one flat level, ``srl``, in the ASAP7 kit at 900 MHz (1,111 ps).
It holds 20 SRAM macros. The plan estimated about 50,000 standard cells, and
synthesis of the RTL of run 4 gave 60,069. Its ports, registers and the rules
seen at the ports are given in the Scorpius-SRL interface specification. This
document covers the inside of the block and the figures from which its size
and timing are derived.

The main sizes are shown in the following table.

======================  =============  =========================================
Item                    Size           Built from
======================  =============  =========================================
Log                     1,024 entries  8 banks, each two ``fakeram7_128x64``
Hash index              2,048 buckets  4 ``fakeregfile_128x64`` (two-port)
Store window            16 entries     flops, 8, 16 or 24 by parameter
Checkpoints             16             flops
Drain queue             8 entries      flops
Log position            14 bits        4-bit lap, 10-bit entry
Load latency            7 cycles       every bank, every answer
Rewind delay            3 cycles       pin cycle to the cycle it takes effect
======================  =============  =========================================

2 Units
=======

Each unit is one module in one file. The units are listed in the following
table, in the order of the data flow.

==========================  ====================================================
Module                      Function
==========================  ====================================================
``srl``                     top level, port registers, reset pipeline, retire
                            room, bank arbitration priority, error report
``srl_hash``                bucket hash of the interface specification
``srl_store_window``        window allocation, settle, youngest match and
                            oldest waiting row of the two sides, dropped
                            writes
``srl_window_side``         the slots of four banks with their search, position
                            lookups, log and bucket write selection and epochs
``srl_index``               index RAMs, read arbitration, bucket decode, drop
                            records, clear, bucket repair
``srl_load_pipe``           one load lane, cycles 1 to 6 of section 4.1
``srl_log_bank``            one bank: port arbitration, two log RAMs, compare,
                            result register
``srl_return_tree``         OR chain of one side's four bank results for one
                            lane or for the drain
``srl_ckpt``                checkpoint table, rewind pipeline, tail, high mark,
                            commit limit, checkpoint requests
``srl_drain``               drain sequencer, queue and head
``srl_csr``                 AXI4-Lite slave and control registers
``srl_counters``            occupancy and conflict counters
``srl_log_ram``             wrapper of ``fakeram7_128x64``
``srl_index_ram``           wrapper of ``fakeregfile_128x64``
``srl_clock_gate``          wrapper of ``ICGx1_ASAP7_75t_R``
==========================  ====================================================

Clock gates enable the window slots (one a slot), the checkpoint entries (one
an entry) and the load stage registers of cycles 2 to 6 (one a stage and
lane), which is 42 gates with 16 window entries. The port registers are never
gated.

The ordering and replay rules of sections 4 to 6 were model-checked in Murphi
before ``srl_load_pipe``, ``srl_store_window``, ``srl_index`` and ``srl_ckpt``
were written. What the models found, and what their writer had to decide, is
summarized in section 14.3.

3 Storage
=========

3.1 Positions
-------------

Every store gets a 14-bit position, a 4-bit lap count above a 10-bit entry
number. Entry *p* of the log is held in bank *p*\ [2:0] at row *p*\ [9:3], so
consecutive stores go to consecutive banks. A stale bucket can alias a live
position only after 16,384 stores.

The pointers are listed in the following table.

==============  ==============  ================================================
Pointer         Unit            Meaning
==============  ==============  ================================================
tail            ``srl_ckpt``    next position to allocate
head            ``srl_drain``   oldest store not yet drained
high mark       ``srl_ckpt``    largest tail since every store below it drained
commit limit    ``srl_ckpt``    position of the oldest live checkpoint, or the
                                tail when none is live, one cycle late
free point      ``srl``         the head as it stood seven cycles earlier, the
                                limit of allocation
==============  ==============  ================================================

Positions are compared by their distance above a head, modulo 16,384. A load
classes a bucket's position against the head and the high mark as they stood
in its request cycle, and against the current tail. The position is live when
it lies in [head, tail), discarded when it lies in [tail, high mark), and is
treated as drained otherwise. A store drained in the load's request cycle is
therefore still live for it (interface section 2.3). The high mark follows
the tail upwards and falls to the tail in the cycle in which the tail meets
the head. Each load carries the distance from its head to its high mark, so
a later fall of the high mark cannot turn a discarded position into a drained
one for a load already in flight.

Allocation stops at the free point instead of the head, because a drained
row must not be rewritten while a load requested in the drain cycle can still
read it. ``ret_ready`` counts the room in the log from the free point, which
trails the head by ``LOAD_LATENCY`` cycles, so a drained row is written again
only after every load requested up to its drain has been answered. At one
drain a cycle this holds back at most seven entries.

3.2 Log
-------

Each of the eight banks is a column of two single-port 128x64 SRAMs, a meta
word above a data word, read and written together at one row. A bank does one
read or one write a cycle. The meta word is laid out as shown in the following
table.

=========  ======  ===========================================================
Bits       Width   Contents
=========  ======  ===========================================================
[44:0]     45      doubleword address, physical address bits [47:3]
[52:45]    8       byte mask
[56:53]    4       checkpoint tag
[57]       1       even parity over the data word and meta bits [56:0]
[63:58]    6       0
=========  ======  ===========================================================

The data word holds the 64 store data bits. A log parity error is an odd
number of ones over both words. The parity over the address, mask and data is
computed at allocation, and the tag's share is added when the entry is
written.

3.3 Hash index
--------------

The index holds 2,048 buckets in four two-port 128x64 RAMs, four 16-bit
buckets to a row. A bucket names the youngest indexed store whose address
hashes to it. The hash, the RAM, the row and the bucket within the row are
given in the interface specification, section 3.3. Consecutive doublewords
fall in different index RAMs, so a sequential store stream spreads its index
writes evenly. The bucket layout is shown in the following table.

=========  ======  ===========================================================
Bits       Width   Contents
=========  ======  ===========================================================
[13:0]     14      position
[14]       1       valid
[15]       1       even parity over bits [14:0]
=========  ======  ===========================================================

Each RAM has one read port, shared by the two load lanes, and one write port.
A write covers one row, with a bit mask that selects every waiting bucket of
that row, so up to four buckets are written in one cycle. The write port
serves the clear after reset first, then the repair of a bucket that failed
parity, then the buckets of window stores. The index never holds data. Every
bucket is a hint, and every hit is verified against the log or the window
before a load is forwarded.

After a core reset the index is cleared, one row of each RAM a cycle, in 128
cycles.

Each index RAM also has a drop record, a valid bit and a position. It names
the youngest store in that RAM whose bucket write was dropped (section 5.3).

3.4 Store window
----------------

The window holds the newest stores in flops, ``WINDOW_ENTRIES`` of them, 16 by
default. Each slot holds the store's position, address, data, mask, bucket,
data parity and position parity, written through the slot's clock gate at
allocation. Its status is listed in the following table.

=================  ============================================================
Field              Meaning
=================  ============================================================
valid              the slot holds a store
settled            the store's tag and bucket order are known (section 5.1)
tag                checkpoint tag, set when the store settles
log written        the store has been written to its bank
epoch              the store belongs to the youngest checkpoint epoch
superseded         a younger store of the same bucket and epoch will write
                   the bucket, named by a cover slot number
covered            the covering store has written the bucket or was dropped
blocked            an older store of the same bucket outside the epoch must
                   write first, named by a block slot number
bucket written     the bucket write was made on an earlier edge
drained            the store drained one, two or three cycles ago
=================  ============================================================

Slots are numbered from the tail. An allocation counter names the slot of
the next store and advances by one for every store, modulo
``WINDOW_ENTRIES``, so the window is a ring in age order. A rewind and the
drain marks find a store from its distance below the tail. The position
lookups of loads and of the drain compare the position of every valid slot
instead, since the positions in the window are distinct. A rewind moves the
counter back by the number of discarded stores. A rewind that discards as
many stores as the window holds, or more, sets the counter to the slot of the
restored position's bank in the first group of slots. The slot number
therefore always agrees with the position in its three low bits, and each
bank is served by ``WINDOW_ENTRIES``/8 slots. The slot is not the position
modulo ``WINDOW_ENTRIES``, because 16,384 is not a multiple of 24, and at the
lap wrap that would reuse a slot early and break the age order.

A store leaves the window when its log write is made and its bucket is done.
The bucket is done when the store's own bucket write was made on an earlier
edge, or when the store is superseded and its covering store's bucket is
done or was dropped. The index RAM does not pass a write through to a read on
the same edge, so a load that reads the bucket on the edge of its write still
finds the store in the window in the next cycle. Stores leave in any order,
because each waits only for its own bank and index RAM.

The slots of banks 0 to 3 form the west side (``u_window.gen_side[0]``) and
those of banks 4 to 7 the east side (``u_window.gen_side[1]``), each with the
logic of its own slots, so that each stands above its banks. Both sides get
every allocation. Each side returns its youngest match for each load lane,
its drain lookup, and its waiting bucket writes and oldest waiting row for
each index RAM. The centre of the window picks the younger match and the
older row of the two.

4 Load pipeline
===============

4.1 Stages
----------

Every load takes the same seven cycles, from any bank. Cycle 0 is the request
cycle at the north pins, and the response is driven from a register in cycle
7. The stages are shown in the following table.

=====  ==========  ============================================================
Cycle  Place       Work
=====  ==========  ============================================================
0      north pins  request captured in the port register
1      spine       hash, index read arbitration, index RAM row
2      spine       bucket decode and parity, position class, window search
                   (address, youngest match), bank request
3      row         bank request and arbitration, SRAM row, window position
                   lookup, window and drop record age compare
4      bank        SRAM read, address compare, mask cover, parity check
5      row         return to the spine, one OR chain per lane and side
6      spine       answer, replay cause, response register
7      north pins  response driven
=====  ==========  ============================================================

The index read must finish before the log position is known, so the index
and the log are read in series. The window search runs in cycle 2 beside the
bucket decode and sees every store accepted in the load's request cycle or
earlier, except stores drained before that cycle. Forwarded window data is
captured at the end of cycle 2 and travels with the load, so a later reuse of
the slot cannot change it. The bank is requested whenever the bucket is
valid, passes parity and names a live position, even when the window search
hits, because stores leave the window out of order and a younger store to
the address can already be in the log (section 4.2). A load whose answer
needs no bank still runs to cycle 7.

4.2 Answer order
----------------

The answer is decided by the first rule that applies, in the order of the
following table. The causes are those of the interface specification, section
2.2.

====  ===========================================================  ============
Rule  Condition                                                    Answer
====  ===========================================================  ============
1     a rewind was marked while the load was in flight (section    REPLAY,
      6.3)                                                         REWIND
2     the index clear was running in the load's cycle 1            MISS
3     the load lost the index read port                            REPLAY,
                                                                   CONFLICT
4     the bucket fails its parity check                            REPLAY,
                                                                   PARITY
5     the window search hit, the bucket names no younger live      REPLAY,
      position, and the RAM's drop record names a younger          PENDING
      position than the window store
6     as rule 5 without the drop record, and the window store      FORWARD
      covers the load's mask
7     as rule 6, and the window store does not cover the mask      REPLAY,
                                                                   PARTIAL
8     the RAM's drop record is valid, and the bucket is invalid,   REPLAY,
      names a drained position, or names a live position older     PENDING
      than the record
9     the bucket is invalid                                        MISS
10    the bucket names a discarded position                        REPLAY,
                                                                   DISCARDED
11    the bucket names a drained position                          MISS
12    the bucket names a store that is still in the window         REPLAY,
                                                                   PENDING
13    the load lost its log bank                                   REPLAY,
                                                                   CONFLICT
14    the log entry fails its parity check                         REPLAY,
                                                                   PARITY
15    the entry holds another address                              REPLAY,
                                                                   MISMATCH
16    the entry's mask covers the load's mask                      FORWARD
17    otherwise                                                    REPLAY,
                                                                   PARTIAL
====  ===========================================================  ============

Rules 5 to 7 take the youngest window store with the load's address that was
not drained before the load's request. That store is stale when the bucket
names a younger live position, because a younger store to the same bucket
has left the window ahead of it. The window hit is then ignored and rules 12
to 17 verify the bucket's position in the log. A younger store whose write
was dropped is caught by the drop record (rule 5).

Rule 10 replays because an older live store with the same address can be
hidden behind the discarded one. Rule 12 never reads the log, because the row
can still hold an older or a discarded store of the same bank. A store in the
window with the load's address is found by the window search, so rule 12
applies to a store with another address in the same bucket, or to the
younger store that made a window hit stale.

A bucket parity error (rule 4) is reported on ``perr_valid`` with source
INDEX, and the bucket is rewritten to name the position just below the tail,
or to invalid when the log is empty. This is safe because no indexed store is
younger than that position. A log parity error (rule 14) is reported with
source LOG and changes nothing.

4.3 Arbitration
---------------

Each bank serves one row a cycle. Two loads that need the same row share one
read, and a drain read of the same row shares it as well. Requests for a bank
are granted in the order of the following table.

=====  =========================================================================
Order  Request
=====  =========================================================================
1      write of a window store in one of the two slots that the next
       allocation takes
2      urgent drain read, at most five stores ahead of the head
3      load reads, where the lane that lost the last contest wins when
       the two rows differ
4      other window writes, in a cycle with no load read
5      other drain reads
=====  =========================================================================

Each index RAM serves one read row a cycle for the two lanes, with the same
rule between the lanes as the banks. Bucket writes use the RAM's own write
port and never delay a read.

A load that loses its bank or the index read port is answered REPLAY with
cause CONFLICT and counted in ``BANK_CONFLICTS`` or ``INDEX_CONFLICTS``. The
first two requests take the bank from loads, so that a load stream that keeps
one bank busy cannot stop retire or the drain. Store writes and drain reads
delay no load in any other case.

4.4 Stage budgets
-----------------

Each stage has 1,078 ps, the 1,111 ps period less the 33 ps setup
uncertainty. The register figures are read from the kit's RVT ``DFFHQNx1`` at
the slow corner (0.63 V, 100 C), about 100 ps from clock to output at 3 to
6 fF and about 20 ps of setup. The SRAM figures are those of the abstract
models, 218 ps from clock to output and 50 ps of setup and hold. These models
give a single table, characterized at 0.7 V and 25 C, for every corner, so
every budget that contains them is an estimate.

The farthest bank is about 150 um from the spine (section 11.2). With the
flow's wire figures before extraction (32.3 ohm and 0.173 fF per um) and the
kit's ``BUFx4_ASAP7_75t_R`` at the slow corner with a 30 ps input slew, a
75 um segment costs about 66 ps of buffer and 13 ps of wire. The 150 um flight
in two segments is therefore about 160 ps. A single buffer driving all 150 um
is about 134 ps, but with a slow edge at the far end. The budgets reserve
200 ps for the flight, to leave room for the route around the macros. The
frozen outline of section 11.1 puts the farthest bank about 170 um from the
spine, about 180 ps in two segments, still within the reserve. All these
wire figures are estimates until the routed design is extracted.

The budgets of the internal stages are shown in the following table, in ps.
The port stages 0 and 7 are given in section 10.3.

=====  ================================  ======  ====  =======  ===============
Cycle  Path                              Launch  Wire  Capture  Left for logic
=====  ================================  ======  ====  =======  ===============
1      port register to index RAM        100     0     50       928
2      index RAM to spine register       218     0     20       840 (estimate)
3      spine register to log RAM         100     200   50       728
4      log RAM to bank register          218     0     20       840 (estimate)
5      bank register to spine register   100     200   20       758
6      spine register to response        100     0     20       958
=====  ================================  ======  ====  =======  ===============

Cycle 2 also carries the window search, which starts from the stage 2
registers and has 958 ps for the address compare of up to 24 slots and the
youngest-match select. The age compares that decide whether a window hit is
stale run in cycle 3, from registers, beside the bank request. Cycle 4 holds
a 45-bit compare and a 128-bit parity tree next to the RAM, with no long
wire.

The SRAM clock pins are tapped one buffer level ahead of the register leaves
(section 10.2). This moves one buffer delay of slack from the cycles that feed
a RAM (1 and 3) to the cycles that start from one (2 and 4), and pays most of
the RAMs' 50 ps hold.

5 Retire and indexing
=====================

5.1 Retire
----------

A store accepted at the pins in cycle *t* is captured in the port register,
allocated the tail position in cycle *t* + 1 and written into its window slot
at the end of that cycle. It is searched by loads from cycle *t* + 2 on,
which are the loads requested in cycle *t* or later. Lane 1 is accepted only
with lane 0, and the two get consecutive positions, so they always go to
different banks.

The store settles in cycle *t* + 2. It takes the tag of the youngest live
checkpoint, including a take of its own pin cycle, which the checkpoint table
records in cycle *t* + 1 and passes to the window in *t* + 2. In the same
cycle the store's bucket is compared with the older window stores for the
skip and block rules of section 5.2. A store may be written to its bank from
cycle *t* + 3 on, so no store reaches a RAM with an old tag.

``ret_ready`` is registered. It is high in a cycle when the log, counted from
the free point (section 3.1), has room for every store already accepted and
two more. It is low during reset and until the index
clear is done. The window never refuses a store, because a slot that the next
allocation needs is always emptied in time (section 5.4).

5.2 Bank and bucket writes
--------------------------

Each bank writes its oldest settled, unwritten window store in a cycle in
which no load reads it, and takes the bank from loads when its slot is one of
the two that the next allocation takes (section 4.3). Each index RAM writes
one row a cycle. The row is picked one cycle ahead, as the row of the oldest
store waiting for that RAM, and the write covers every waiting bucket of the
row with a bit mask.

A store's bucket write is skipped when a younger window store with the same
bucket belongs to the same checkpoint epoch, because no rewind can separate
the two. The older store is marked superseded and names the younger one as
its cover. A tag is not enough to define the epoch, because a tag is reused
after its checkpoint is freed, and a rewind to a checkpoint taken between the
two stores would then remove the store that was to index the older one. Each
slot therefore has one epoch bit, set when its store settles and cleared by
every later take and by every rewind. The comparison is made when the younger
store settles, and at that time the younger store always belongs to the
current epoch.

A settling store whose bucket is still waiting to be written by an older
store outside its epoch is blocked until that store's write has been made,
so the writes to one bucket are made in age order and the bucket ends up
naming the youngest store. A blocked store is released when its blocker's
write has been made, when the blocker leaves the window, or when its slot is
reused.

5.3 Dropped bucket writes
-------------------------

When a slot is allocated while the store in it has not had its bucket done,
the store's bucket write is dropped. A write made on the allocation edge
itself is counted as dropped as well, because it was not yet visible to a
read. The log write is never dropped, since it took the bank (section 4.3).
The index RAM of that bucket records the store's position in its drop record
one cycle after the drop, through a register on the way from the window. A
load that missed the store in the window searched it one cycle after it left
at the earliest, and reads the record one cycle later still. Drops come in
allocation order, so a new record always names a younger position than the
one it replaces.

While its record is valid, a load that finds in that RAM an invalid bucket, a
drained position or a live position older than the record is answered REPLAY
with cause PENDING (rule 8 of section 4.2), and a window hit older than the
record is answered the same (rule 5). The record is cleared when its position
has drained before the request cycle of every load still in flight, which is
judged against the head of three cycles earlier. A rewind that discards the
recorded position moves the record down to the youngest kept position, or
clears it when the rewind empties the log. A superseded store whose cover was
dropped is done, because the cover's drop record then stands for both.

5.4 Window size and throughput
------------------------------

At two stores a cycle a slot is needed again ``WINDOW_ENTRIES``/2 cycles after
its store was allocated. The life of a store at that rate, with its bank and
index RAM free, is shown in the following table.

=========  ==================================================================
Cycle      Event
=========  ==================================================================
*t*        accepted at the pins
*t* + 1    position allocated, written into the slot
*t* + 2    settled (tag, epoch, skip and block), searched by loads
*t* + 3    earliest bank write, bucket row picked
*t* + 4    earliest bucket write
*t* + 5    bucket visible to index reads, last cycle in the window
*t* + 6    first cycle with the slot empty
=========  ==================================================================

The slot is allocated again in cycle *t* + ``WINDOW_ENTRIES``/2 + 1, which is
*t* + 5 with 8 slots, *t* + 9 with 16 and *t* + 13 with 24. With 8 slots a
bucket written in *t* + 4 is just in time. Neither write that empties a slot
can make retire wait. The bank write takes the bank from loads when its slot
is needed, and each bank receives at most one store every four cycles, so two
forced writes never meet in one bank. A bucket write that has not been made
when its slot is needed is dropped. Retire therefore runs at two stores a
cycle until the log is full, for any address pattern and any window size from
8 to 24. An assertion in each side unit fails every bench run in which a slot
is allocated while its store's log write has not been made.

The window size changes only the area of the window and its search, and how
often bucket writes are dropped, which shows as PENDING replays. Stores to one
index RAM at two a cycle, with different rows, are the case that drops writes.
Stores to one doubleword in one epoch skip all but the youngest write, which
was meant to let the index keep up with them. The bench's burst to one bucket
(directed case 30) still sees dropped writes in that pattern, so older stores
there are answered PENDING until the dropped position drains. Retire keeps its
two stores a cycle, and the cause of the drops is not yet found.

6 Checkpoints, rewind and commit
================================

6.1 Checkpoints
---------------

The checkpoint manager keeps up to 16 live checkpoints in a ring, from the
oldest, in the order of their takes. Each entry holds a tag and a position,
written through its clock gate, and a live bit. The west port registers hold
the events of pin cycle *t* in cycle *t* + 1, where they are decided in the
pin order of the interface specification, section 3.1: the commit first, then
the rewind against the table as the commit leaves it, then the take.

A take in pin cycle *t* is older than the stores of cycle *t*. It is written
into the table in cycle *t* + 1 with the tail of that cycle, which does not
yet count the stores of pin cycle *t*. A take is refused and reported (source
TAKE) when its tag is live, when 16 checkpoints are live, when a rewind is in
the same pin cycle, or when it falls in the rewind's shadow (section 6.3).

6.2 Commit
----------

A commit frees the oldest live checkpoint. Stores below the commit limit are
committed, and they can never be discarded, because a rewind only restores a
live checkpoint. The commit limit is registered, so it follows the table one
cycle late, which only delays the drain. A commit with no live checkpoint,
and a commit in the rewind's shadow, is refused and reported (source COMMIT)
and changes nothing.

6.3 Rewind
----------

A rewind in pin cycle *r* names a tag, which must be live after the commit of
that pin cycle. Its stages are listed in the following table.

=========  ==================================================================
Cycle      Event
=========  ==================================================================
*r*        rewind at the west pins
*r* + 1    captured in the port register, tag looked up, shadow opened
*r* + 2    loads in flight marked, younger checkpoints freed, restored tag
           made current
*r* + 3    takes effect (``REWIND_DELAY``), with the tail, the window and
           the index set to the restored position
=========  ==================================================================

The restored checkpoint stays live, because the restarted path is still
speculative against it. In cycle *r* + 3 every window slot from the restored
position up to the tail is emptied, the allocation counter moves back
(section 3.4), and a drop record that names a discarded position moves down
(section 5.3). The high mark is kept, so the stale buckets that name the
discarded positions are recognized by rule 10 of section 4.2.

A rewind opens a shadow over the next two pin cycles, *r* + 1 and *r* + 2, in
which takes, commits and rewinds are refused and reported. A rewind to a tag
that is not live is ignored and reported (source REWIND), and opens the
shadow as well. A rewind inside a shadow is refused and opens a new shadow
of its own. With the shadow the table needs no bypass while a rewind is on
its way.

Stores accepted in cycles *r* and *r* + 1 are allocated and then discarded,
and the stores of cycle *r* + 2 are not allocated, so ``ret_ready`` can stay
a registered output. Stores accepted from cycle *r* + 3 on get positions from
the restored tail and carry the restored tag. Loads requested in cycle *r* + 2
or earlier and answered in *r* + 3 or later are answered REPLAY with cause
REWIND. No path runs from ``rwd_*`` to a load response or to ``ret_ready``
within one cycle.

6.4 Checkpoint requests
-----------------------

``ckpt_req`` asks the ROB for a new checkpoint. It rises when the number of
stores accepted since the youngest take reaches ``CKPT_INTERVAL``, unless the
interval is 0. It also rises when a load is answered REPLAY with cause
PARTIAL, PARITY, DISCARDED, PENDING or MISMATCH while an uncommitted store
exists. The second rule removes a deadlock. A one-byte store to X followed by
a load of the doubleword at X, with one live checkpoint, replays PARTIAL until
the store drains, and the store drains only when its epoch commits, which the
ROB does not do before the load completes. With the request the ROB takes a
checkpoint ahead of the load and commits the older epoch, and the store then
drains. The replay reaches the checkpoint manager through one register, so
``ckpt_req`` rises two cycles after the response. The interval rule compares
the registered count, which delays it by one cycle. ``ckpt_req`` stays high until the next accepted take.

7 Drain
=======

The drain sequencer fetches committed stores in order from the head, one a
cycle, into a queue of eight entries, and presents one store a cycle on
``drn_*``. A fetch of a store that is still in the window copies it from the
window without using the bank, through a register that fills the queue one
cycle later, since the queue sits above the south pins and the window in the
spine. Any other fetch is a bank read, one at a time, which is written into
the queue two cycles after its grant. A store fetched from the window reaches
the port register two cycles sooner than one read from a bank, so the port can
stay idle for two cycles where the drain passes from stores in the window to
stores in the log, and for three when that bank read loses its bank to a
forced window write (section 4.3). A bank read becomes urgent, and takes the bank from loads,
when at most five stores are ahead of it, because it then takes four cycles to
reach the port register. A drained store stays in the window until it is
written and indexed like any other, and the window search keeps it live for
loads requested up to its drain cycle.

The drain port register holds its store while ``drn_ready`` is low. The head
advances with each transfer. A store whose log entry fails its parity check
is drained all the same and reported with source DRAIN and its position,
because holding it back would stop every younger committed store.

8 Control registers
===================

The AXI4-Lite slave and its registers are in the ``aclk`` domain. The register
map, the access rules and the reset values are given in the interface
specification, section 4. ``SEED`` and ``CKPT_INTERVAL`` are held in the
``aclk`` domain and read directly by the ``clk`` domain. ``OCCUPANCY``,
``PEAK``, ``INDEX_CONFLICTS`` and ``BANK_CONFLICTS`` are counted in
``srl_counters`` in the ``clk`` domain and read directly by the ``aclk``
domain. The two clocks come from one source with aligned edges, so these
paths are timed as ordinary synchronous paths and need no synchronizer.

The seed is handed over by a 3-bit sequence number. Every write to ``SEED``
sets a new number in the ``aclk`` domain (``seed_seq``), chosen to differ from
the old one and from the number last applied. The ``clk`` domain keeps the
number of the seed in use and applies the register when the two differ, the
log, the window and the retire port register are empty, and the ``aclk``
domain is not in reset (``seed_hold``). A seed is applied only on an empty
log, because buckets written under the old seed would no longer be found.
The pending bit of ``STATUS`` is the difference of the two numbers. While the
``aclk`` domain is in reset both numbers are held at zero, which drops a
pending seed without applying it, and neither number is loaded from the other,
so both have a value after the two resets held together. A core reset applies
the ``SEED`` register at once.

9 Resets
========

Both resets are synchronous and active low. Each is captured at the east edge
and distributed by a pipeline of fixed depth, so that every flop of a domain
leaves reset in the same cycle. The timing of each reset at the pins is shown
in the following table, for ``rst_n`` first low in cycle *f* and first high
again in cycle *R*, and for ``aresetn`` in ``aclk`` cycles *g* and *G*.

===================================  =========================================
Event                                Cycle
===================================  =========================================
``clk`` registers at reset values    *f* + 4 to *R* + 3
index clear                          *R* + 3 to *R* + 130
load, take, commit and rewind        from *R* + 4
ports accept
loads answered MISS for the clear    requested up to *R* + 130
``ret_ready`` high                   from *R* + 133 at the earliest
``aclk`` registers at reset values   ``aclk`` *g* + 2 to *G* + 1
AXI4-Lite accepts                    from ``aclk`` cycle *G* + 2
===================================  =========================================

A core reset alone empties the log, frees every checkpoint, clears the drop
records and the window, and zeroes the counters of the ``clk`` domain. A
store accepted up to cycle *f* + 3 is lost with the log, since the retire port
register is cleared while the logic is in reset, as the load, checkpoint and
rewind port registers are by their accept term. It applies the ``SEED``
register at once. The AXI4-Lite port keeps working and
reads the reset values of the counters. An AXI reset alone returns the
control registers to their reset values and drops a pending seed. The ``clk``
domain then uses the reset value of ``CKPT_INTERVAL``, since it reads the
register directly (section 8), and the seed in use and every other function
of the ``clk`` domain are not changed. No port
accepts a transfer while the logic behind it is in reset, and every valid
output of that logic is low.

10 Clocking and modes
=====================

10.1 Clocks
-----------

``clk`` is the core clock, 1,111 ps, the chip's DDR5-7200 quarter-rate clock
to which the cores are ratio-locked. ``aclk`` is 2,222 ps, divided by two from
the same source outside the block, with rising edges aligned at the pins. The
two are timed together and no crossing needs a synchronizer. Uncertainty is
33 ps for setup and 8 ps for hold.

10.2 Clock tree
---------------

Both clocks enter on the east edge. A pre-placed trunk of buffers carries
``clk`` to a tap on the centre line of the spine, just north of the index
RAMs, from which the tree fans out to the banks, the index RAMs and the port
registers. The SRAM clock pins are kept off the tree builder. Each RAM gets a
buffer of its own beside the register leaf driver nearest its clock pins, fed
from that driver's input net, so the RAMs lead the registers by one buffer
level and the buffer alone drives the wire to the RAM. Gated
branches that come out ahead of the other registers are delayed to the mean,
and ``aclk`` is delayed at its pin to the mean insertion delay of ``clk``. The
delay is a chain of ``BUFx12`` stages, added while each brings the worse of
the two corners closer, since the tree's wire delay scales less between
corners than a small buffer's. The
port registers are ungated and balanced to the mean arrival, because the port
budgets count from it. Clock gates are built only from ``srl_clock_gate``, and
their test enable is ``scan_en``.

The RAM inputs (1,744 pins) need 50 ps of hold plus the 8 ps hold
uncertainty. The kit's ``DFFHQNx1`` gives about 30 to 50 ps from clock to
output at the fast corner (LVT and RVT, 3 to 6 fF), so without help most RAM
inputs would need a hold buffer. The early RAM clock tap pays most of this,
and the hold buffers that remain are counted in the cell and area budgets.
Hold repair may use the kit's hold cells (``HB1xp67`` to ``HB4xp67``), which
the platform bars with its other weak cells, and no other repair may. One
``HB4xp67`` takes the place of about two ``BUFx2``, so the repair adds fewer
cells near the clustered north pins (run att12, in the record Runs u52 to
att12, section 13).

10.3 Port budgets
-----------------

Port budgets count from the mean clock arrival at the port registers. What is
left of the period after each port delay and the setup uncertainty is shown in
the following table, in ps. An input path spends it on the flight from the pin
and the register's setup. An output path spends it on the register's clock to
output (about 100 ps) and the flight to the pin.

=============================  =====  ======  ==========  =======  ===========
Ports                          Clock  Input   Input left  Output   Output left
=============================  =====  ======  ==========  =======  ===========
``ret*``, ``ld*``              clk    450     628         560      518
``drn*``                       clk    400     678         390      688
``ckpt*``, ``rwd*``            clk    500     578         500      578
``perr*``                      clk    none    none        500      578
``rst_n``, ``scan_*`` in func  clk    500     578         500      578
``s_axi_*``                    aclk   1,100   1,089       1,100    1,089
``aresetn``                    aclk   1,100   1,089       none     none
``scan_*`` in shift            both   5,000   4,967       5,000    4,967
=============================  =====  ======  ==========  =======  ===========

Every input is captured in a port register and every output is driven from
one, with no combinational path from an input to an output. The tightest
output is the load response, with about 418 ps of flight after its register.
The response registers therefore sit in the spine under the north pins.
Every minimum port delay is 0 ps. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

10.4 Modes
----------

The block has the two modes shown in the following table.

=======  ===========  ==========  =============================================
Mode     ``clk``      ``aclk``    Conditions
=======  ===========  ==========  =============================================
func     1,111 ps     2,222 ps    ``scan_en`` 0
shift    10 ns        10 ns       ``scan_en`` 1, every clock gate open
=======  ===========  ==========  =============================================

11 Floorplan
============

11.1 Outline
------------

The outline is 4:1 with its long edges north and south, between the LSU to
the north and the L1D to the south. Its area is the macros with their 2 um
halos plus the standard-cell area at a starting utilization ``U`` of the area
left by macros and halos:

::

   A_core  = A_macros + A_cells / U
   A_macros = 16 x (16.72 + 4) x (21.6 + 4) + 4 x (8.36 + 4) x (33.6 + 4)
            = 8,486.9 + 1,858.9 = 10,345.9 um2
   width   = 2 x sqrt(A_core),  height = width / 4

The macro sizes are those of the abstract LEF views, so every figure below is
an estimate. Every halo is counted as a full 2 um ring, which overstates the
macros' share slightly where a macro sits on the edge.

The target is ``U`` = 52%, and the die area is held by the sign-off goal
``die_area_um2`` of at most 26,500 um2, the 52% outline of the frozen cell
area with 1.5% for rounding to rows and sites. The layouts up to run clean3
were built at ``U`` = 35%, since the first attempts at 52% kept a floorplan
and bus arrangement whose crossing overflowed global routing (section 11.3).
The flow now builds at 52% (section 11.4): runs att4 and att7 of the window
split RTL gave a die of 316.440 x 82.350 um, 26,058.8 um2, at 51.5%, with
7,210.4 um2 of synthesized cells. The frozen RTL's outlines are compared
with the plan in the following table.

==============================  ================  ==================  ===================
Item                            Plan estimate     Layouts to clean3   52% (placement u52)
==============================  ================  ==================  ===================
Macro area with halos           10,345.9 um2      10,345.9 um2        10,345.9 um2
Standard cells                  about 50,000      54,695              54,695
Cell area (synthesized)         8,000 um2         7,315.6 um2         7,315.6 um2
Starting utilization            52%               34.8%               51.6%
Core outline                    320.8 x 80.2 um   354.240 x 88.560    313.254 x 78.300
Core area                       25,730 um2        31,371.5 um2        24,527.8 um2
Die outline                     --                358.560 x 92.880    317.574 x 82.620
Die area                        --                33,303.1 um2        26,238.0 um2
==============================  ================  ==================  ===================

The flow computes the outline from the synthesized cell area by the same
formula, rounded up to whole rows and sites, with a 2.16 um margin between
die and core, and stops when the result cannot hold the RAM arrangement of
section 11.2. The floorplan check reports the starting utilization against
52% and the die area against the goal.

11.2 Placement
--------------

The data flow runs from the north pins down into a central spine and out
along the row to the banks. Banks 0 to 3 stand west of the spine and banks 4
to 7 east of it. Each bank is a column of its two RAMs, meta above data, flush
with the south edge. A column with halos is 20.72 um wide and about 49 to
51 um tall, so the eight columns take 165.8 um of the width and leave a band
of about 38 um above them. The banks are paired (0 and 1, 2 and 3, 4 and 5, 6
and 7) with their pin edges facing a shared channel, the west bank of a pair
mirrored (MY), and the bank logic sits in that channel. The flow holds the
registers of each pair in its channel through global placement, since a
register between a RAM and the spine costs the same wire wherever it
stands, and the placer otherwise moved the bank registers into the spine
(run route1). With 14 um channels
the four pairs take about 222 um, which leaves a spine about 133 um wide. The
band north of the banks carries the request broadcast, the window write
paths and the return trees.

The spine holds the port registers under the north pins, the hash, window and
load answer logic, the four index RAMs in two facing pairs on the south edge
and the drain sequencer above them. An index RAM pair is 24.72 um wide and
37.6 um tall with halos. The plan placed the pairs at mid height, where they
cut M2 and M4 at the point where the buses of all eight banks meet, and
global routing overflowed there (Scorpius-SRL design review, row 25). The
checkpoint port registers sit at the west edge and the AXI logic at the east
edge, each one register stage from the spine. The farthest bank logic, in the
channel of banks 0 and 1, is about 150 um west of the spine centre. With the
vertical runs into the band and down to the spine, its flight is about
170 um, 20 um more than the 150 um of section 4.4. Cycle 5 is given to that
return.

Signals route on M1 to M7. M8 and M9 carry the core's grid. The pin sides are
given in the following table, and the pin order in the Scorpius-SRL
integration notes.

=======  ==================================================  =====
Edge     Ports                                               Pins
=======  ==================================================  =====
North    retire and load                                     517
South    drain                                               119
West     checkpoint, rewind and parity error                 30
East     AXI4-Lite, clocks, resets and scan                  139
=======  ==================================================  =====

11.3 Area and crossing budgets
------------------------------

At 52% the floorplan is planned against two budgets, measured on a placed
database by the crossing report (``make crossing-report``). The cuts are
vertical lines over the core height: the boundary between the bank pairs on
each side, both spine edges, the centre line between index RAMs 1 and 2, and
the middle of the channel between each facing pair of index RAMs. A signal
net crosses a cut when it has pins on both sides. The tracks at a cut are the
horizontal tracks of M2, M4 and M6 that no RAM obstruction or supply wire
blocks, times one less the global router's layer adjustment (0.25 on M2,
0.15 above). The crossing budget of every cut is 60% of those tracks, which
leaves the rest for detours, the clock and the repair buffers. The area
budget of every region is 65% of its free area at placement, before the
clock tree and hold buffers.

The placement of the frozen RTL at 52% (u52) is measured against the
budgets in the following table. At the bank-pair cuts the RAMs block M2 and
M4 below 51.4 um, so 2,108 tracks remain, and the 4 um gap between a bank's
two RAMs is not counted.

============  ========  ======  =====  =====  ======  ========
Cut           x (um)    Tracks  Nets   Ratio  Budget  u52
============  ========  ======  =====  =====  ======  ========
pair_west     55.610    2,108   1,206  57%    1,265   met
spine_west    111.060   2,108   2,129  101%   1,265   over
index_west    141.394   3,579   2,062  58%    2,147   met
centre        158.728   2,428   2,140  88%    1,457   over
index_east    176.062   3,579   2,192  61%    2,147   over
spine_east    206.494   2,108   2,229  106%   1,265   over
pair_east     261.944   2,108   1,141  54%    1,265   met
============  ========  ======  =====  =====  ======  ========

The store window's own logic is the largest group at every cut over its
budget (534 nets at the west spine edge, 510 at the east, 423 at the centre
line). It is also the largest unit: 3,675 of the 8,221 um2 of placed cells,
of which 2,182 um2 stood in the spine. The regions are given with their
free area and the cell area placed there in the following table. The bank
channels hold only the bank registers, and global placement keeps every
other cell out of a region, so 2,764 um2 of channel stood 15 to 17% full
while the spine and the bands above the banks ran at 61 to 70%.

==============================  =========  =========  =======
Region                          Free um2   Cells um2  Density
==============================  =========  =========  =======
Channels, banks 0-1 and 2-3     1,382      229        17%
Bands above banks 0-3           3,166      1,954      62%
Spine beside index RAMs         1,639      928        57%
Spine above index RAMs          4,075      2,769      68%
Bands above banks 4-7           3,166      2,133      67%
Channels, banks 4-5 and 6-7     1,382      208        15%
==============================  =========  =========  =======

The change that the budgets call for takes the store window out of the
spine. Slot ``s`` always writes bank ``s mod 8``, so the window is built as
two sides, one for the slots of banks 0 to 3 and one for banks 4 to 7. Each
side holds its slots, the load search of its slots, its youngest match and
data selection per lane, its drain lookup and the write selection of its
four banks. The slot registers of each bank pair stand in that pair's
channel with the bank registers, so the write buses stay inside the
channel and the channels fill. The retire allocation and the search
address are broadcast to both sides, and each side returns one result per
lane, of which the youngest is chosen on the centre line. Load results and
drain reads are merged bank to bank within a side, so one result per lane
and one drain read cross each spine edge. The budget for a spine edge after
the change, counted from the RTL's widths, is given in the following table.

==========================================  ======
Group crossing one spine edge               Nets
==========================================  ======
Load request broadcast to the banks         129
Drain read request and grants               24
Load results, merged per lane               136
Drain read, merged                          118
Retire allocation broadcast and tail        250
Window search address and mask              108
Window results per lane                     160
Window position and drain lookups           177
Checkpoint effects and bucket writes        83
Total, against a budget of 1,265            1,185
==========================================  ======

The first attempt (runs a1 and a2) measured that estimate as too low. The
split RTL's side unit has 628 input and 672 output bits besides its bank
write buses, since the bucket writes carry 224 position bits a side and the
centre needs the slots' allocation, valid, written, blocking and age
vectors, so a side's own interface is about 1,300 nets against a spine
edge's budget of 1,242. Synthesis also leaves the merge gates of the bank
results unnamed, and the placer put those of banks 2 and 3 in the spine,
so 589 result nets of banks 0 to 3 crossed the west spine edge. Both
spine edges stood at 145 to 150% of their tracks at placement.

No register is added at a channel end. It would change no crossing, the
bank-to-response paths met with 143.4 ps or more at 35%, and the 768 flops
would cost area, scan length and RAM input hold. The load, write and drain
grants stay answered in their cycle, since a registered drain grant halves
the drain rate. The index RAMs stay on the south edge of the spine, and
the points where the west and east buses meet (lane answers, drain queue,
write selection) stand on the centre line.

11.4 Attempts at 52%
--------------------

Each attempt at the 52% outline aims at a measured cause, and is judged
by the crossing report at placement and by global routing before any
detailed route. They are listed in the following table, with their
records in ``runs/outline52.rst``. Runs 8 to 11 kept the floorplan and
bus arrangement of the first layout and are not counted.

=========  ==========================================  ============================
Run        Change and measured cause                   Result
=========  ==========================================  ============================
u52        frozen RTL and flow at 52% (baseline)       spine edges 101% and 106%
                                                       of their tracks, top level
                                                       of global placement at 92%
u52p       frozen RTL, one site of padding in global   spine edges 105% and 101%,
           placement and none in legalization          global routing overflow
           (baseline)                                  24,760 and rising, stopped
u52w       window slots in the bank channels, frozen   channels 45 to 48% full,
           RTL (study)                                 spine edges 142% and 146%
a1, a2     attempt 1: window split by side, slots      spine edges 145 to 150% at
           in the channels, each side's logic over     placement, not routed
           its banks (a2)
att2       attempt 2: return chains kept as modules    merged results cross, spine
           and held with their banks, window as a2     edges 157% and 150%
att3       attempt 3: return chains as att2, window    spine edges 93% and 87%,
           sides left in the spine                     global routing overflow
                                                       619 after 25 iterations,
                                                       stopped
att4       as att3, bank channels of 8 um in place     spine edges 83% and 80%,
           of 14, so the spine is 24 um wider          first global route without
                                                       overflow, repair on it not
                                                       finished
att6       as att4, clock gates copied for groups of   mean clk arrival at SS 396.5
           registers within 60 um, since the tree      ps placed (att4 489.9), first
           builder delayed the ungated tree to meet    route stalled at 2
           the gates' wide subtrees                    overflows over index RAM 0
att7       as att6, one site of padding in             first route without overflow
           legalization, since att4d's detailed        after 44 iterations; new
           route failed at the pins on M2 to M4        route after the repair
                                                       overflowed by 9,488; without
                                                       repair 18,051 violations
                                                       after five iterations of
                                                       detailed routing (att7d)
att8       as att7, north pins ordered by interface,   north-east corner cleared,
           since 480 of the 516 north pins stood in    but more nets crossed index
           the east 70 um of the edge                  RAM 0 and the first route
                                                       ended with 66 overflows
att8b      as att8, drain unit east of index RAM 3     12,293 overflows over index
           over its pins, since its port nets ran      RAM 3 after five
           back over bank 4                            iterations, stopped
att10      as att7, index channels of 18 um, to hold   first route no better than
           the index RAMs' input logic west of RAM 0   att7's
att9       as att7, RAM clock buffers beside the       first route ended with 14
           leaf drivers, since index RAM 3's clock     overflows at the two spots
           came 91 ps late on the global routes        (GRT-0116)
att11      the RTL with the core reset fixes, from     first route 69 overflows,
           synthesis, on the flow of att9              new route 63 (setup -445.1
                                                       ps, hold -153.5 ps
                                                       estimated)
att12      as att11, the kit's hold cells for hold     first and new routes without
           repair, since 1,470 of the tree's 2,620     overflow in under 8 minutes
           hold buffers stood on input chains near     each; detailed route left
           the clustered north pins                    2,767 violations; sign-off
                                                       setup -202.1 ps, hold -34.5
                                                       ps, before any ECO
att12_eco  ECO of att12: length and slew buffers, a    repair to setup -0.5 ps and
           setup repair of every endpoint, two sites   hold +8.0 ps estimated;
           of padding in the violation spot, since     whole route without
           the repair had left a detoured net at 406   overflow; detailed route
           ps and -93.7 ps, and the spot held 2,300    left 4,728 violations, the
           of att12's 2,767 violations                 spot about 2,100 and the
                                                       north edge's 1,700; sign-off
                                                       setup -356.1 ps on the new
                                                       routes, hold -34.9 ps
att13      the same RTL from synthesis, two rounds     second new route without
           of repair and new route on the global       overflow, setup -182.9 ps
           routes with slew and capacitance margins,   and hold -63.8 ps
           since att12's new route after one round     estimated; detailed route
           read -297.3 ps                              left 2,894 violations,
                                                       2,669 of them at spot A;
                                                       sign-off setup -155.4 ps,
                                                       hold -37.5 ps, slew over
                                                       on 44 pins (att12: 520)
att14      as att13, keep-out cells on 45% of each     spot's pins from 16 to 9 per
           row at spot A, since its pins stood 20%     um2, but first route setup
           denser than the spine's                     -659.8 ps (att13: -352.0),
                                                       first repair -246.6 ps;
                                                       stopped
att12_vt   ECO of att12 by threshold voltage swaps     613 cells swapped, routes
           alone, since the full ECO's new route       unchanged; sign-off setup
           lost its repair                             -168.8 ps on 35 endpoints,
                                                       TNS -1.06 ns (att12: -202.1
                                                       ps, -14.09 ns)
att13_vt   ECO of att13 by threshold voltage swaps,    472 cells swapped, routes
           the ECO rule's default                      unchanged; sign-off setup
                                                       -46.2 ps on 3 endpoints,
                                                       hold -37.5 ps; routing,
                                                       DRC and LVS fail at spot A
att15      as att13, routability-driven global         spot's pins 14.5 to 12.5 per
           placement, since spot A's cells are not     um2, first route 669
           denser in area than the spine's, only in    overflows after 50 extra
           pins and wires                              iterations, setup -759.3
                                                       ps; stopped
att16      as att14 with keep-out cells on 25% of      spot's cells moved south of
           each row, since 45% had cost the timing     the boxes; first route
                                                       setup -795.3 ps, first
                                                       repair -123.5 ps; stopped
att17      as att13, the index RAMs' write logic       first route 240 overflows
           (four levels, 2,255 cells) in a region      after 50 extra iterations,
           over the RAMs, since att13 placed it up     in the RAMs' pin channels,
           to 70 um west of RAMs 2 and 3               setup -622.4 ps; stopped
att18      as att13, all index RAMs facing west,       write logic of levels 3 to 6
           each with a channel of its own, since       still at spot A; first route
           the channel of RAMs 0 and 1 served both     35 overflows, setup -465.9
           RAMs' pins                                  ps; new route 20 overflows,
                                                       -376.2 ps; stopped
att13_r    route fix on att13's layout with the        1,190 violations after 14
           wires kept and the scan enable nets         of 17 iterations (att13:
           routed again, 16 iterations, since att13's  2,894 after 11); stopped,
           count was still falling when the flow's     no layout written
           route ended
w0         as att13 from synthesis, AND-OR cells of    spot's channel 14.0 to 18.0
           six inputs or more barred, since OA33x2     pins per um2 (att13's
           and OA222x2 packed spot A's pins            settings: 15.2 to 20.1);
                                                       last global route setup
                                                       -554.5 ps; stopped in
                                                       detailed iteration 0
w1         as w0, keep-out cells on 30% of each row    spot A cleared, the write
           in x 100 to 121, y 2 to 40 um, the          logic packed over index RAM
           channel between log bank 3 and index RAM    0; 1,949 violations after
           0                                           detailed iteration 10
                                                       (att13: 2,894), 1,695 at
                                                       the new spot; stopped after
                                                       iteration 11 (1,582)
w2         as w0, keep-out cells on 25% of each row    last global route setup
           over x 98 to 165, y 2 to 62 um, since w1    -260.8 ps, hold -19.8 ps;
           had packed the logic at its box's edge      4,954 violations after
                                                       detailed iteration 5 (w1:
                                                       5,415), 3,234 of them at
                                                       the spine's north-east
                                                       corner; stopped
clean42    w2's settings as the flow's defaults,       global routes as w2's;
           make signoff from a fresh clone, since w2   1,817 violations after
           had the fewest violations after iteration   detailed iteration 10
           5                                           (att13: 2,894), 1,415 at
                                                       the north-east corner,
                                                       119 at spot A; stopped
                                                       in the ECO
=========  ==========================================  ============================

The first attempt split the window by side, but a side's own interface is
wider than the bank write buses that it kept inside the channels. Flat
synthesis also merged the results of both sides in single gates. With
``SRL_RETURN_REGIONS`` the return chains keep their own modules and stand
with their banks, and in att3 and att4 the window stays by the centre that
reads it. In att3 the spine stood 55 to 68% full and the bank channels
21%, so att4 narrowed the channels to widen the spine. A detailed route of
att4's first global route without repair still had 17,830 violations after
five iterations (att4d). Every cut of att4 is still above the 60% budget,
which section 11.3 set to leave room for detours, the tree and the repair
buffers. The flow's defaults are att7's settings at 52% with w2's keep-out
cells and cell bars (clean42), and the 35% outline of the last layout that
passed routing, DRC and LVS (clean3) stands as a miss. No 52% layout is
yet routed clean. The violations of att7d's
detailed route and the overflow of att7's new route stand in two spots,
the top edge of index RAM 0 and the spine's north-east corner by bank 4,
where att9's first route also kept its last 14 overflows. The north-east
corner empties when the north pins are ordered by interface (att8), but
the load answer logic then moves over index RAMs 0 and 1. Over index RAM 0
the crossing nets are mostly the index RAMs' write data and addresses and
the window's lookup results, from logic placed west of the RAM. With the kit's hold
cells for hold repair (att12) the tree needed 1,290 hold cells instead of
2,620, and both global routes ended without overflow, so the buffers at the
north pins had driven much of the congestion at these spots. The repair on the global routes now
runs in a process of its own for each round, in minutes instead of hours,
and its cells are legalized without padding, so that the new route after
it came down to 67 overflows after 45 iterations (att7s) where it had
stayed near 10,000 (att7r).

12 Power grid and IR budget
===========================

The grid uses M1 and M2 rails, M5 and M6 straps over the whole core and over
the RAMs, sparse M7 risers, and M8 and M9 straps that stand for the core's
grid, all at a pitch of 5.4 um on M5 and M6 and 21.6 um above. The M9 straps
are the block's supply pins. The RAMs' supply pins are on M4 and are reached
from the M5 straps above them.

Static IR drop is at most 2% of the supply on each rail at the slow corner,
which is 12.6 mV of the 0.63 V supply on VDD and on VSS. The drop is counted
from the block's M9 pins. The core's grid above them has its own share, since
the drops of the two levels add. Each log RAM is counted at 1.5 mW and each
index RAM at 1.2 mW, all of them active at once, because loads, drain reads
and window writes can use every bank in one cycle. The macros' share is shown
in the following table.

=================  =====  ==============  ===========  ============
Macro              Count  Power each      Power        Current
=================  =====  ==============  ===========  ============
log RAM            16     1.5 mW          24.0 mW      38.1 mA
index RAM          4      1.2 mW          4.8 mW       7.6 mA
all macros         20                     28.8 mW      45.7 mA
=================  =====  ==============  ===========  ============

One bank column draws 3.0 mW, or 4.8 mA, through a strip 20.72 um wide, which
is the densest load of the grid. The standard-cell power is not yet
estimated. It is taken from the activity of the sustained workload run, so
the macros' share of the total is known only once that run exists.

13 Scan
=======

The block has full scan in 20 chains, each from ``scan_in[i]`` to
``scan_out[i]`` on the east edge, with at most 500 flops a chain, so the
chains can hold 10,000 flops. The RTL leaves ``scan_in`` unread and
``scan_out`` at 0, and the flow swaps the flops for scan flops and stitches
the chains by placement. The ``aclk`` flops form chain 19 on their own, so no
chain crosses between the clocks. The other 19 chains hold the ``clk`` flops,
balanced to within one flop.

Synthesis of the RTL of run 4 gave 7,705 flops at 16 window entries. Run 4
stitched them into 19 ``clk`` chains of 398 or 399 flops and one ``aclk``
chain of 137. Each window slot holds about 167 flops (position 14, address 45,
data 64, mask 8, bucket 11, tag 4, two parity bits, eleven status bits and two
4-bit slot numbers). With 24 entries the count rises by about 1,340, to about
470 flops in each ``clk`` chain, which still meets the limit. In shift mode a
full load of 500 bits takes 5 us.

14 Verification plan
====================

14.1 Testbench
--------------

The reference model follows the interface specification and was written
before the RTL. The self-checking top-level testbench is written from the
specifications by an engineer who is not the RTL's author. It checks every
response against the reference model. A MISS or a FORWARD must be exactly
right, and a REPLAY must have one of the causes of interface section 2.2. The
fixed answers of interface section 3.2 are checked exactly. The testbench runs
on the RTL and on the routed netlist.

The runs of the bench configuration are listed in the following table. The
directed cases that each run holds are listed in the Scorpius-SRL design
review, section 2.

======================  ======================================================
Run                     Purpose
======================  ======================================================
workload                sustained two loads and one store in and out a cycle,
                        replays by cause, activity for power, then random
                        traffic with rewinds
burst                   two stores a cycle from empty until the log is full,
                        to random, sequential and single doublewords and to
                        one index RAM
latency                 load latency of each bank, store then load to one
                        doubleword, every window slot probed from the log,
                        the lanes taking turns at one RAM
hammer                  both load lanes on one bank while stores retire and
                        drain at one a cycle, then stores leaving the window
                        out of order, slot reuse, a dropped write in every
                        slot and a lone bucket write on both window sides
rewind                  rewinds, takes and commits, refused requests, the
                        cycles around a rewind
reset                   each reset alone in mid-traffic, with an access in
                        the first allowed cycle after it, and a one-cycle
                        core reset with a store accepted in cycle *f* + 3,
                        which must never drain or be forwarded
parity                  parity faults injected through the RAM models, each
                        followed by a load that must be answered correctly
review                  cases of the design review: reissue after PARTIAL,
                        drain beside a load, buckets one and two laps old
axi                     register access rules, counters, ``ckpt_req`` from
                        the interval
seed                    a new seed written with stores live, seed writes in
                        quick succession
random                  random traffic of every kind, seeds 2 and 3
======================  ======================================================

``make bench-window`` repeats the burst and workload runs, and the cases of
the one-cycle core reset (``+test=reset_store``), with ``WINDOW_ENTRIES`` at
8 and at 24. The testbench prints the figures that the
sign-off goals read, which are listed in section 15. The sign-off command runs
the testbench on the RTL and the netlists with coverage and mutants, and
checks equivalence, clock-domain crossings, timing in both modes, the power
grid, DRC and LVS.

The mutant draw of the frozen RTL was caught at 26 of 30 over all modules and
20 of 20 in control logic. After the window was divided into sides (section
16), the draw of the new RTL is caught at 28 of 30 over all modules and 19 of
20 in control logic (``signoff run`` with ``--only
lock,design,bench,coverage,mutants`` on the bench with directed cases 40 and
41), whose coverage is 99.6% of lines and 99.3% of branches. The RTL with
the reset fixes of section 9 (``f88a27a``) gives the same figures and the
same survivors with directed cases 42 and 43 in the bench. The three
survivors are listed in the following table, each with the reason read from
the RTL why no port shows it. These reasons were not proved, and the sign-off
command did not prove the mutants equal either.

=================================  =============================================
Mutant                             Why no port shows it (read, not proved)
=================================  =============================================
index RAM 3 read enable stuck      the extra reads change only bucket words that
at 1                               the load pipe drops, since it checks that the
                                   read was granted
west side, index RAM 1, oldest     it delays a bucket write only in one slot and
waiting row, one lowest-slot       one half of the ring, where the row is picked
compare inverted                   again in a later cycle or the write is
                                   dropped, and a drop is always answered safely
west side, checkpoint tag          the checkpoint tag reaches only the log's meta
register enable                    word, whose parity is built from the same
                                   stored tag, and nothing reads the tag back
=================================  =============================================

14.2 Other checks
-----------------

The protocol models (``make model``) check the ordering, replay and deadlock
rules at the smallest size at which requests collide. A scan shift simulation
passes a pattern through every chain of the routed netlist. A short
four-state simulation in Icarus checks that no control output is unknown
after both resets held together, through a read of ``STATUS``, a ``SEED``
write applied on the empty log, and stores and loads after it. The placed design is held to the floorplan and scan
targets (utilization, keep-outs, pin sides, macro orientation, chains and
routing layers), and the routed design to the SLVT share. A check that
cannot run counts as failed.

14.3 Protocol model results
---------------------------

Two Murphi models check the rules, one of the messages at the pins and one
of the pipeline cycle by cycle (Protocol models, section 1). With the rules as
the plan first wrote them, they found the five counterexamples listed in the
following table (Protocol models, section 6). Each became a rule of this
design and a row of the Scorpius-SRL design review.

=======  ================================================  ====================
Section  Counterexample                                    Rule in this design
=======  ================================================  ====================
6.1      a take during a pending rewind revives its tag    take refused in the
                                                           shadow, 6.1
6.2      a commit during a pending rewind frees the        commit refused in
         restored checkpoint                               the shadow, 6.2
6.3      a bucket write on the edge that reuses its slot   counted as dropped,
                                                           5.3
6.4      a drain clears the drop record while a load is    record kept for the
         in flight                                         head of three cycles
                                                           earlier, 5.3
6.5      the high mark falls while a load is in flight     head and high mark
                                                           of the request
                                                           cycle, 3.1
=======  ================================================  ====================

The models also fixed points that the plan left open (Protocol models, section
3). A drained position is one that drained before the load's request cycle.
The index RAM writes the row of its oldest waiting store, and the write
covers every waiting store of that bucket and names the youngest. The drain
presents the head store once it is committed and either in the window or in
the log. ``ckpt_req`` also rises for the replay causes of section 6.4.

With the amended rules both models passed, and with the plan's rules they
fail with these counterexamples (Protocol models, section 5). ``make model``
runs the amended rules and ``make model-plan`` the plan's. Each
counterexample is also a directed case of the testbench (Scorpius-SRL design
review, rows 19 to 23). The models leave out the second
load lane, so they do not reach the out-of-order leaving of section 4.2,
which the hammer run found. They leave out parity, resets, the index clear
and the 14-bit position wrap (Protocol models, section 4). The message model
runs with ``REWIND_DELAY`` at 3, as this design does, and the pipeline model
at 2.

15 Sign-off targets
===================

The design signs off flat, at SS, 0.63 V and 100 C with 5% OCV, and for hold
also at FF, against the specification's limits. They are listed in the
following table.

==============================  ==============================================
Target                          Limit
==============================  ==============================================
clock                           ``clk`` 1,111 ps, ``aclk`` 2,222 ps
uncertainty                     33 ps setup, 8 ps hold
port budgets                    section 10.3
load latency, every bank        at most 7 cycles
load searches                   at least 2 a cycle
stores in and out               at least 1 a cycle each, sustained
burst stores                    at least 2 a cycle, from empty until full
SLVT cells                      at most 25% of all cells
static IR drop                  at most 2% on each rail, section 12
scan chains                     at most 500 flops each
routing                         signals on M1 to M7
outline                         4:1 from a starting utilization of 52%,
                                die at most 26,500 um2, section 11.1
==============================  ==============================================

The throughput and latency targets are read from the testbench as
``bench_load_searches_per_cycle``, ``bench_stores_in_per_cycle``,
``bench_stores_out_per_cycle``, ``bench_burst_stores_per_cycle`` and
``bench_load_latency_bank0`` to ``bench_load_latency_bank7``, on the RTL and
on the routed netlist. The worst path from each bank to the load response is
reported with its slack from extracted parasitics. Every figure that rests on
the abstract SRAM models (the SRAM timing, the RAM power and the macro sizes)
is reported as an estimate. The measured figures are those of the run
records in the runs folder, each named by its run.

16 RTL freeze
=============

The RTL is frozen at commit ``3d704f6``, which run route2 synthesized. It
differs from the RTL of runs rtl2_3, 6 to 11 and route1 (commit ``77851f7``)
only in the declaration of two window arrays, which synthesis had merged into
memory words that the sign-off comparison with the RTL could not pair. The
outline of section 11.1 is fixed with it. After
freeze an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason. Changes to the testbench,
constraints and flow scripts are not held by the freeze.

The first change after freeze divides the store window into a west and an
east side unit and merges the bank results per side (section 3.4). Its reason
is the specification's starting utilization of 52% (requirement 6) and the
crossing measurement of the first routed layout, which counted about 2,590
signal nets across the west edge of the spine against about 2,200 horizontal
tracks. About 1,180 of them were the bank interface of one side, and most of
the rest was spine logic that does not fit the spine at 52%. Each side unit
holds the slots of its four banks with the logic of those slots, so it can
stand in the band above its banks with its write buses local. The retire
broadcast and one search result per load lane cross to the centre instead.
Load results are merged per lane and drain reads per side, from the outer
bank towards the spine. The same change lets each slot compare its own
position in the drain and load lookups, which removes the slot number decoded
from the tail that fanned out to 85 loads on the worst setup path of run
clean3 (``u_ckpt.tail[0]`` to ``u_drain.window_addr[21]``). Port behaviour
and the load latency are unchanged, and every run of ``make bench`` prints
the same figures as on the frozen RTL. Synthesis (``make flow-synth
FLOW_VARIANT=rtl52``) gives 7,050.6 um2 of cells against 7,315.6 um2 for the
frozen RTL, with the same 7,784 flops.

Placed at 52% (runs a1 and a2, ``runs/outline52.rst``), the change did not
lower the crossing: both spine edges stood at 145 to 150% of their tracks,
since a side's own interface to the centre is about 1,300 nets (section
11.3). No layout of this RTL has been routed, and the routed figures of the
project's records are those of the frozen RTL.
