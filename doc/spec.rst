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
It holds 20 SRAM macros and about 50,000 standard cells. Its ports, registers
and the rules seen at the ports are given in the Scorpius-SRL interface
specification. This document covers the inside of the block and the figures
from which its size and timing are derived.

The main sizes are shown in the following table.

======================  =============  =========================================
Item                    Size           Built from
======================  =============  =========================================
Log                     1,024 entries  8 banks, each two ``fakeram7_128x64``
Hash index              2,048 buckets  4 ``fakeregfile_128x64`` (two-port)
Store window            16 entries     flops, 8, 16 or 24 by parameter
Checkpoints             16             flops
Drain queue             4 entries      flops
Log position            14 bits        4-bit lap, 10-bit entry
Load latency            7 cycles       every bank, every answer
======================  =============  =========================================

2 Units
=======

Each unit is one module in one file. The units are listed in the following
table, in the order of the data flow.

==========================  ====================================================
Module                      Function
==========================  ====================================================
``srl``                     top level, port registers, reset pipelines
``srl_hash``                bucket hash of section 3.3
``srl_store_window``        window slots, search for two loads, index write
                            selection, epoch bits
``srl_index``               index RAMs, read arbitration, bucket decode, drop
                            records, clear
``srl_load_pipe``           one load lane, cycles 1 to 6 of section 4.1
``srl_log_bank``            one bank: port arbitration, two log RAMs, compare,
                            result register
``srl_return_tree``         OR tree of the eight bank results for one lane
``srl_ckpt``                checkpoints, head, tail, high mark, commit point
``srl_drain``               drain sequencer and queue
``srl_csr``                 AXI4-Lite slave and control registers
``srl_counters``            occupancy and conflict counters
``srl_log_ram``             wrapper of ``fakeram7_128x64``
``srl_index_ram``           wrapper of ``fakeregfile_128x64``
``srl_clock_gate``          wrapper of ``ICGx1_ASAP7_75t_R``
==========================  ====================================================

The load path is built first and with the floorplan in mind, because its
budgets in section 4.4 are the tightest in the block. Clock gates enable the
window slots, the checkpoint entries and the load stage registers. The port
registers are never gated.

The ordering and replay rules of sections 4 to 6 are model-checked in Murphi
before ``srl_load_pipe``, ``srl_store_window``, ``srl_index`` and ``srl_ckpt``
are written. What the models found, and what their writer had to decide, is
recorded in Protocol models.

3 Storage
=========

3.1 Positions
-------------

Every store gets a 14-bit position, a 4-bit lap count above a 10-bit entry
number. Entry *p* of the log is held in bank *p*\ [2:0] at row *p*\ [9:3], so
consecutive stores go to consecutive banks. A stale bucket can alias a live
position only after 16,384 stores.

The checkpoint manager keeps the pointers listed in the following table.

==============  ================================================================
Pointer         Meaning
==============  ================================================================
tail            next position to allocate
head            oldest store not yet drained
high mark       largest tail since the log was last empty
commit point    position of the oldest live checkpoint, or the tail if none
free point      the head five cycles ago, the limit of allocation
==============  ================================================================

Positions are compared by their distance from the head, modulo 16,384. A
position is live when it lies in [head, tail), discarded when it lies in
[tail, high mark), and is treated as drained otherwise. A load classifies positions against
the head as it stood in its own request cycle, so a store drained in that
cycle is still live for it (interface section 2.3). Allocation stops at the
free point instead of the head, because a drained row must not be rewritten
while a load requested in the drain cycle can still read it. That load reads
its bank in cycle 4 of its pipeline, so the row is released five cycles after
the drain transfer. At one drain a cycle this holds back at most five entries.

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
[57]       1       even parity over the data word
[58]       1       even parity over meta bits [56:0]
[63:59]    5       0
=========  ======  ===========================================================

The data word holds the 64 store data bits. A mismatch in either parity bit
counts as a log parity error.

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
[0]        1       valid
[14:1]     14      position
[15]       1       even parity over bits [14:0]
=========  ======  ===========================================================

Each RAM has one read port, shared by the two load lanes, and one write port.
A write covers one row, with a bit mask that selects every waiting bucket of
that row, so up to four buckets are written in one cycle. The index never
holds data. Every bucket is a hint, and every hit is verified against the log
or the window before a load is forwarded.

After a core reset the index is cleared, one row of each RAM a cycle, in 128
cycles.

Each index RAM also has a drop record, a valid bit and a position. It holds
the youngest store in that RAM whose bucket write was dropped (section 5.3).

3.4 Store window
----------------

The window holds the newest stores in flops, ``WINDOW_ENTRIES`` of them, 16 by
default. Each slot holds the store's address, data, mask, tag, position and
bucket, its state and one epoch bit. A store is written into its slot in the
cycle after it is accepted, and leaves once it has been written to its bank
and is indexed. It is indexed when its own bucket write, or the write that
replaced it under section 5.2, has been visible to index reads for one cycle.
The index RAM does not pass a write through to a read on the same edge, so a
load that reads the bucket in the cycle of its write still finds the store in
the window.

Slots are taken in turn by a slot counter that advances with the tail modulo
``WINDOW_ENTRIES`` and is saved with each checkpoint. Both counters advance
by one for every store, so the slot number stays equal to the position modulo
8 and each bank is served by ``WINDOW_ENTRIES``/8 slots. The slot is not taken
as the position modulo ``WINDOW_ENTRIES``, because 16,384 is not a multiple of
24, and at the lap wrap that would reuse a slot early.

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
1      spine       hash, index RAM row, index read arbitration, head snapshot
2      spine       bucket read and decode, bucket parity, position class, drop
                   record, window search (address, mask, age)
3      row         request broadcast to the bank, bank arbitration, SRAM row
4      bank        SRAM read, address compare, mask cover, parity check
5      row         return to the spine, one OR tree per lane
6      spine       answer, replay cause, response register
7      north pins  response driven
=====  ==========  ============================================================

The index read must finish before the log position is known, so the index
and the log are read in series. The window search runs in cycle 2 beside the
bucket read and sees every store accepted in the load's request cycle or
earlier. Forwarded window data is captured at the end of cycle 2 and travels
with the load, so a later reuse of the slot cannot change it. A load whose
answer is decided by cycle 2 still runs to cycle 7 without using a bank.

4.2 Answer order
----------------

The answer is decided by the first rule that applies, in the order of the
following table. The causes are those of the interface specification, section
2.2.

====  ===========================================================  ============
Rule  Condition                                                    Answer
====  ===========================================================  ============
1     a rewind took effect after the load's request and before     REPLAY,
      its answer (interface section 3.2)                           REWIND
2     the youngest window store with the load's address covers     FORWARD
      the load's mask
3     that store does not cover the mask                           REPLAY,
                                                                   PARTIAL
4     the load lost the index read port                            REPLAY,
                                                                   CONFLICT
5     the bucket fails its parity check                            REPLAY,
                                                                   PARITY
6     the RAM's drop record names a live position, and the         REPLAY,
      bucket is invalid or names an older position                 PENDING
7     the bucket is invalid or names a drained position            MISS
8     the bucket names a discarded position                        REPLAY,
                                                                   DISCARDED
9     the bucket names a store that is still in the window         REPLAY,
                                                                   PENDING
10    the load lost its log bank                                   REPLAY,
                                                                   CONFLICT
11    the log entry fails its parity check                         REPLAY,
                                                                   PARITY
12    the entry holds another address                              REPLAY,
                                                                   MISMATCH
13    the entry's mask covers the load's mask                      FORWARD
14    otherwise                                                    REPLAY,
                                                                   PARTIAL
====  ===========================================================  ============

Rule 8 replays because an older live store with the same address can be
hidden behind the discarded one. Rule 9 never reads the log, because the row
can still hold an older or a discarded store of the same bank. A store in the
window with the load's address is found by rule 2, so rule 9 applies only to
a store with another address in the same bucket.

A bucket parity error (rule 5) is reported on ``perr_valid`` with source
INDEX, and the bucket is rewritten to name the position just below the tail,
or to invalid when the log is empty. This is safe because no indexed store is
younger than that position. The rewrite waits when a bucket write of the same
row is pending, since that write repairs the bucket itself. A log parity
error (rule 11) is reported with source LOG and changes nothing.

4.3 Arbitration
---------------

Each bank serves one row a cycle, and each index RAM one read row a cycle.
Two loads that need the same row share one read. Requests for a bank are
granted in the order of the following table.

=====  =========================================================================
Order  Request
=====  =========================================================================
1      write of a window store whose slot the next allocation needs
2      drain read at the head while the drain queue is empty
3      load reads, the two lanes alternating priority when their rows differ
4      other drain reads
5      other window writes
=====  =========================================================================

A load that loses its bank or the index read port is answered REPLAY with
cause CONFLICT and counted in ``BANK_CONFLICTS`` or ``INDEX_CONFLICTS``. The
first two requests take the bank from loads so that a load stream that keeps
one bank busy cannot stop retire or the drain. The lanes alternate so that
neither lane can be replayed indefinitely by the other. Store writes and
drain reads delay no load in any other case.

4.4 Stage budgets
-----------------

Each stage has 1,078 ps, the 1,111 ps period less the 33 ps setup
uncertainty. The register figures are read from the kit's RVT ``DFFHQNx1`` at the
slow corner (0.63 V, 100 C), about 100 ps from clock to output at 3 to 6 fF
and about 20 ps of setup. The SRAM figures are those of the abstract models,
218 ps from clock to output and 50 ps of setup and hold. These models give a
single table, characterized at 0.7 V and 25 C, for every corner, so every
budget that contains them is an estimate.

The farthest bank is about 150 um from the spine (section 11.2). With the
flow's wire figures before extraction (32.3 ohm and 0.173 fF per um) and the
kit's ``BUFx4_ASAP7_75t_R`` at the slow corner with a 30 ps input slew, a
75 um segment costs about 66 ps of buffer and 13 ps of wire. The 150 um flight
in two segments is therefore about 160 ps. A single buffer driving all 150 um
is about 134 ps, but with a slow edge at the far end. The budgets reserve
200 ps for the flight, to leave room for the route around the macros. All
these wire figures are estimates until the routed design is extracted.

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

Cycle 2 also carries the window search, which starts from the stage 1
registers and has 958 ps for the address compare of up to 24 slots, the
youngest-match select and the mask cover. It is the deepest logic of the
pipe. Cycle 4 holds a 45-bit compare and a 128-bit parity tree next to the
RAM, with no long wire.

The SRAM clock pins are tapped one buffer level ahead of the register leaves
(section 10.2). This moves one buffer delay of slack from the cycles that feed
a RAM (1 and 3) to the cycles that start from one (2 and 4), and pays most of
the RAMs' 50 ps hold.

5 Retire and indexing
=====================

5.1 Retire
----------

A store accepted at the pins in cycle *t* is allocated the tail position in
cycle *t* + 1 and written into its window slot at the end of that cycle. It is
searched by loads from cycle *t* + 2 on, which are the loads requested in
cycle *t* or later. Lane 1 is accepted only with lane 0, and the two get
consecutive positions, so they always go to different banks.

Each store carries the tag of the youngest live checkpoint. A take reaches the
spine from the west edge one cycle later than the stores of the same pin
cycle from the north edge. The take of pin cycle *t* is therefore applied in
cycle *t* + 2. In that cycle the slots from the take's position on get its
tag, and the stores of pin cycle *t* + 1, which enter the window at the end of
that cycle, take it as well. A store may be written to its bank and its
bucket from cycle *t* + 3 on, after the take of its own pin cycle has been
applied, so no store reaches a RAM with the old tag.

``ret_ready`` is registered. It is high in a cycle when, after the transfers
of the cycle before, the log and the window have room for two more stores.

5.2 Bank and bucket writes
--------------------------

A bank writes a window store in any cycle in which no load or drain read uses
it, and takes the bank from loads when the slot is needed by the next
allocation (section 4.3). Each index RAM writes one row a cycle, with the
mask covering every waiting bucket of that row.

A store's bucket write is skipped when a younger window store with the same
bucket belongs to the same checkpoint epoch, because no rewind can separate
the two. The epoch is an epoch serial that is bumped at every take. A tag is
not enough, because a tag is reused after its checkpoint is freed, and a
rewind to a checkpoint taken between the two stores would then remove the
store that was to index the older one. The comparison is made when the
younger store enters the window, and at that time the younger store always
carries the current serial. Each slot therefore needs only one bit, set when
its store is accepted and cleared by every later take, which is the same as
comparing serials and cannot wrap. The stores of pin cycle *t* are compared in
cycle *t* + 2, after the take of that pin cycle has cleared the bits of the
older slots.

5.3 Dropped bucket writes
-------------------------

When the slot that the next allocation needs still holds a store that is not
indexed, its bucket write is dropped, and the store leaves the window as
soon as its bank write is made, which takes the bank in that cycle. The
index RAM of that bucket records the store's position in its drop record,
unless the record already names a younger live position. Until the recorded
position has drained or has been discarded, a load that finds in that RAM an
invalid bucket, or one that names an older position, is answered REPLAY with
cause PENDING (rule 6 of section 4.2). A store whose write was skipped for a
younger one and whose slot is needed before that write is visible is handled
in the same way.

5.4 Window size and throughput
------------------------------

At two stores a cycle a slot is needed again ``WINDOW_ENTRIES``/2 cycles after
its store was accepted. The life of a store at that rate is shown in the
following table.

=========  ==================================================================
Cycle      Event
=========  ==================================================================
*t*        accepted at the pins
*t* + 1    position allocated, written into the slot
*t* + 2    searched by loads, take of cycle *t* applied, skip compare
*t* + 3    earliest bank write and bucket write
*t* + 4    bucket visible to index reads, last cycle in the window
*t* + 5    earliest cycle in which the slot is free
=========  ==================================================================

The new store of the slot is written at the end of cycle
*t* + ``WINDOW_ENTRIES``/2 + 1, which is *t* + 5 with 8 slots, *t* + 9 with 16
and *t* + 13 with 24. Neither write that empties a slot can make retire wait.
The bank write takes the bank from loads when its slot is needed, and each
bank receives at most one store every four cycles, so two forced writes never
meet in one bank. A bucket write that has not been made when its slot is
needed is dropped. Retire therefore runs at two stores a cycle until the log
is full, for any address pattern and any window size from 8 to 24.

The window size changes only the area of the window and its search, and how
often bucket writes are dropped, which shows as PENDING replays. Stores to one
index RAM at two a cycle, with different rows, are the case that drops writes.
Stores to one doubleword in one epoch skip all but the youngest write, so the
index keeps up with them.

6 Checkpoints, rewind and commit
================================

6.1 Checkpoints
---------------

The checkpoint manager keeps up to 16 live checkpoints, each with its tag,
the tail and the slot counter at the time it was taken, and a valid bit. The
events of one pin cycle are applied in the order of the interface
specification, section 3.1. A take in cycle *t* is older than the stores of
cycle *t*, and its position is the tail as it stood before them. The take is
applied in cycle *t* + 2, from a copy of the tail kept one cycle back. A take
is refused and reported (source TAKE) when its tag is live, when 16
checkpoints are live or when a rewind is in the same pin cycle. A take in the
pin cycle after a rewind belongs to the discarded path, like the stores of
that cycle. It is dropped without a report, as if it had been freed with the
other younger checkpoints, and its tag is free again from the next pin
cycle.

6.2 Commit
----------

A commit frees the oldest live checkpoint. Stores below the commit point are
committed, and they can never be discarded, because a rewind only restores a
live checkpoint. A commit with no live checkpoint is reported (source COMMIT)
and changes nothing.

6.3 Rewind
----------

A rewind in pin cycle *r* names a tag, which must be live after the commit of
that pin cycle. It is captured in the west port register, crosses to the spine
in cycle *r* + 1 and takes effect in cycle *r* + 2 (``REWIND_DELAY``). In that
cycle the tail and the slot counter are restored from the checkpoint, every
younger checkpoint is freed and the restored one stays live, because the
restarted path is still speculative against it. Every window slot at and above
the restored position is emptied, and a drop record whose position is now
discarded is cleared. The high mark is kept, so the stale buckets that name
the discarded positions are recognized by rule 8 of section 4.2.

Stores accepted in cycles *r* and *r* + 1 are allocated and then discarded,
so ``ret_ready`` can stay a registered output. Stores accepted from cycle
*r* + 2 on get positions from the restored tail and the restored tag. Loads
requested in cycle *r* + 1 or earlier and answered in *r* + 2 or later are
answered REPLAY with cause REWIND, which removes any path from ``rwd_*`` to a
load response or to ``ret_ready`` within one cycle. A rewind to a tag that is
not live is ignored and reported (source REWIND).

6.4 Checkpoint requests
-----------------------

``ckpt_req`` asks the ROB for a new checkpoint. It rises when the number of
stores accepted since the youngest take reaches ``CKPT_INTERVAL``, unless the
interval is 0. It also rises when a load is answered REPLAY with cause
PARTIAL, DISCARDED, PENDING or MISMATCH while an uncommitted store exists. The
second rule removes a deadlock. A one-byte store to X followed by a load of
the doubleword at X, with one live checkpoint, replays PARTIAL until the store
drains, and the store drains only when its epoch commits, which the ROB does
not do before the load completes. With the request the ROB takes a checkpoint
ahead of the load and commits the older epoch, and the store then drains.
``ckpt_req`` stays high until the next take.

7 Drain
=======

The drain sequencer reads committed stores in order from the head, at most
two a cycle from two different banks, into a queue of four entries, and
presents one store a cycle on ``drn_*``. A read of a store that is still in
the window takes it from the window without using the bank. A drained store
stays in the window until it is written and indexed like any other, so a load
requested in the drain cycle still finds it (interface section 2.3).

The head advances with each drain transfer. The free point follows it five
cycles later (section 3.1). A store whose log entry fails its parity check is
drained all the same and reported with source DRAIN, because holding it back
would stop every younger committed store.

8 Control registers
===================

The AXI4-Lite slave and its registers are in the ``aclk`` domain. The register
map, the access rules and the reset values are given in the interface
specification, section 4. ``SEED`` and ``CKPT_INTERVAL`` are held in the
``aclk`` domain and copied into the ``clk`` domain. A written seed stays
pending until a ``clk`` cycle in which the log and the window are empty, and
is then applied, because buckets written under the old seed would no longer
be found. ``OCCUPANCY``, ``PEAK``, ``INDEX_CONFLICTS`` and ``BANK_CONFLICTS`` are
counted in ``srl_counters`` in the ``clk`` domain and read directly by the
``aclk`` domain. The two clocks come from one source with aligned edges, so
these paths are timed as ordinary synchronous paths of one ``clk`` period and
need no synchronizer.

9 Resets
========

Both resets are synchronous and active low. Each is captured at the east edge
and distributed by a pipeline of fixed depth, so that every flop of a domain
leaves reset in the same cycle. The timing of each reset at the pins is shown
in the following table, for ``rst_n`` first low in cycle *f* and first high
again in cycle *R*, and for ``aresetn`` in ``aclk`` cycles *g* and *G*.

=============================  ===============================================
Event                          Cycle
=============================  ===============================================
``clk`` logic in reset         *f* + 4 to *R* + 3
load, take, commit and         from *R* + 4
rewind ports accept
index clear                    *R* + 4 to *R* + 131, loads answered MISS
``ret_ready`` high             from *R* + 132 at the earliest
``aclk`` logic in reset        ``aclk`` *g* + 2 to *G* + 1
AXI4-Lite accepts              from ``aclk`` cycle *G* + 2
=============================  ===============================================

A core reset alone empties the log, frees every checkpoint, clears the drop
records and the window, and zeroes the counters of the ``clk`` domain. It
applies the ``SEED`` register at once. The AXI4-Lite port keeps working and
reads the reset values of the counters. An AXI reset alone returns the
control registers to their reset values and drops a pending seed, but leaves
the seed in use and every function of the ``clk`` domain unchanged. No port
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

Both clocks enter on the east edge. A pre-placed trunk carries ``clk`` to the
centre of the spine, from which the tree fans out to the banks, the index
RAMs and the port registers. The SRAM clock pins hang on the tree one buffer
level ahead of the register leaves. The ``aclk`` tree is balanced to the mean
insertion delay of ``clk``. The port registers are ungated and balanced to
the mean arrival, because the port budgets count from it. Clock gates are
built only from ``srl_clock_gate``, and their test enable is ``scan_en``.

The RAM inputs (1,744 pins) need 50 ps of hold plus the 8 ps hold
uncertainty. The kit's ``DFFHQNx1`` gives about 30 to 50 ps from clock to
output at the fast corner (LVT and RVT, 3 to 6 fF), so without help most RAM
inputs would need a hold buffer. The early RAM clock tap pays most of this,
and the hold buffers that remain are counted in the cell and area budgets.

10.3 Port budgets
-----------------

Port budgets count from the mean clock arrival at the port registers. What is
left of the period after each port delay and the setup uncertainty is shown in
the following table, in ps. An input path spends it on the flight from the pin
and the register's setup. An output path spends it on the register's clock to
output (about 100 ps) and the flight to the pin.

======================  =====  ======  ==========  =======  ===========
Ports                   Clock  Input   Input left  Output   Output left
======================  =====  ======  ==========  =======  ===========
``ret*``, ``ld*``       clk    450     628         560      518
``drn*``                clk    400     678         390      688
``ckpt*``, ``rwd*``     clk    500     578         500      578
``perr*``               clk    none    none        500      578
``rst_n``               clk    500     578         none     none
``s_axi_*``             aclk   1,100   1,089       1,100    1,089
``aresetn``             aclk   1,100   1,089       none     none
``scan_*`` in shift     both   5,000   4,967       5,000    4,967
======================  =====  ======  ==========  =======  ===========

Every input is captured in a port register and every output is driven from
one, with no combinational path from an input to an output. The tightest
output is the load response, with about 418 ps of flight after its register.
The response registers therefore sit in the spine under the north pins. Every minimum port delay is 0 ps. Every input is driven by a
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
halos plus the standard-cell area at a starting utilization of 52% of the area
left by macros and halos:

::

   A_core  = A_macros + A_cells / 0.52
   A_macros = 16 x (16.72 + 4) x (21.6 + 4) + 4 x (8.36 + 4) x (33.6 + 4)
            = 8,486.9 + 1,858.9 = 10,345.9 um2
   width   = 2 x sqrt(A_core),  height = width / 4

The macro sizes are those of the abstract LEF views, so every figure below is
an estimate. Every halo is counted as a full 2 um ring, which overstates the
macros' share slightly where a macro sits on the edge. The plan estimates
8,000 um2 of standard cells, which gives the figures of the following table.

==============================  ================
Item                            Value
==============================  ================
Macro area without halos        6,902.0 um2
Macro area with halos           10,345.9 um2
Cell area, plan estimate        8,000 um2
Area for cells at 52%           15,384.6 um2
Core area                       25,730.5 um2
Core outline                    320.8 x 80.2 um
==============================  ================

The outline is fixed at RTL freeze from the synthesized cell area by the same
formula, and joins the sign-off limits then.

11.2 Placement
--------------

The data flow runs from the north pins down into a central spine and out
along the row to the banks. Banks 0 to 3 stand west of the spine and banks 4
to 7 east of it. Each bank is a column of its two RAMs, meta above data, flush
with the south edge. A column with halos is 20.72 um wide and about 49 to
51 um tall, so the eight columns take 165.8 um of the width and leave a band
of about 30 um above them. The banks are paired (0 and 1, 2 and 3, 4 and 5, 6
and 7) with their pin edges facing a shared channel, the west bank of a pair
mirrored (MY), and the bank logic sits in that channel. With 14 um channels
the four pairs take about 222 um, which leaves a spine about 99 um wide. The
band north of the banks carries the request broadcast, the window write paths and the return
trees.

The spine holds the port registers under the north pins, the hash, window and
load answer logic, the four index RAMs in two facing pairs at mid height and
the drain sequencer above the south pins. An index RAM pair is 24.72 um wide
and 37.6 um tall with halos, leaving about 21 um above and below it. The
checkpoint port registers sit at the west edge and the AXI logic at the east
edge, each one register stage from the spine. The farthest bank logic, in the
channel of banks 0 and 1, is about 130 um west of the spine centre. With the
vertical runs into the band and down to the spine, its flight is about
150 um, the figure used in section 4.4. Cycle 5 is given to that return.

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

12 Power grid and IR budget
===========================

The grid uses M1 and M2 rails, M5 and M6 straps over the whole core and over
the RAMs, and M8 and M9 straps that stand for the core's grid. The M9 straps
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
``scan_out[i]`` on the east edge, with at most 500 flops a chain. The chains
can hold 10,000 flops. The expected flop count, estimated from the register
widths of this specification, is shown in the following table.

=========================  =========  ==============================================
Unit                       Flops      Basis
=========================  =========  ==============================================
store window, 16 slots     2,420      151 bits a slot
load lanes                 1,430      two lanes, cycles 0 to 6
log banks                  2,000      request and result registers, 8 banks
checkpoints                570        16 entries, pointers, rewind pipeline
drain                      680        queue of 4, output register
retire port registers      240        two lanes and ``ret_ready``
control and counters       300        both clock domains
index, errors, resets      130        drop records, clear, ``perr_*``
total                      7,770      about 400 in each ``clk`` chain
=========================  =========  ==============================================

The ``aclk`` flops, about 200, form chain 19 on their own, so no chain
crosses between the clocks. The other 19 chains hold the ``clk`` flops,
balanced to within one flop and ordered by placement. With 8 slots the total
falls to about 6,560. With 24 it rises to about 8,980, or about 460 in each
``clk`` chain, which still meets the limit with 8% to spare. The synthesized
count replaces this estimate at RTL freeze. In
shift mode a full load of 500 bits takes 5 us.

14 Verification plan
====================

14.1 Testbench
--------------

The reference model follows the interface specification and is written
before the RTL. The self-checking top-level testbench is written from the
specifications by an engineer who is not the RTL's author. It checks every
response against the reference model. A MISS or a FORWARD must be exactly
right, and a REPLAY must have one of the causes of interface section 2.2. The
fixed answers of interface section 3.2 are checked exactly. The testbench runs
on the RTL and on the routed netlist.

The runs are listed in the following table.

======================  ======================================================
Run                     Purpose
======================  ======================================================
workload                sustained two loads and one store in and out a cycle,
                        load latency per bank, activity for power
burst                   two stores a cycle from empty until the log is full,
                        to one doubleword, to sequential doublewords, and two
                        a cycle to one index RAM
hammer                  both load lanes on one bank while stores retire and
                        drain at one a cycle
directed                cases 1 to 13, for rows 1 to 9, 12, 13, 14 and 16 of
                        the Scorpius-SRL design review
errors                  parity faults injected through the RAM models, each
                        followed by a load that must be answered correctly
resets                  each reset alone in mid-traffic, with an access in
                        the first allowed cycle after it
window                  the burst and workload runs with ``WINDOW_ENTRIES``
                        at 8 and at 24
======================  ======================================================

The testbench prints the figures that the sign-off goals read, which are
listed in section 15. The sign-off command runs the testbench on the RTL and
the netlists with coverage and mutants, and checks equivalence, clock-domain
crossings, timing in both modes, the power grid, DRC and LVS.

14.2 Other checks
-----------------

The protocol models (``make model``) check the ordering, replay and deadlock
rules of sections 4 to 6 at the smallest size at which requests collide, and
each counterexample becomes a directed case. A scan shift simulation passes a
pattern through every chain. A short four-state simulation in Icarus checks
that no control output is unknown after either reset. The placed design is
held to the floorplan and scan targets (utilization, keep-outs, pin sides,
macro orientation, chains and routing layers). A check that cannot run
counts as failed.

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
outline                         fixed at RTL freeze, section 11.1
==============================  ==============================================

The throughput and latency targets are read from the testbench as
``bench_load_searches_per_cycle``, ``bench_stores_in_per_cycle``,
``bench_stores_out_per_cycle``, ``bench_burst_stores_per_cycle`` and
``bench_load_latency_bank0`` to ``bench_load_latency_bank7``, on the RTL and
on the routed netlist. The worst path from each bank to the load response is
reported with its slack from extracted parasitics. Every figure that rests on
the abstract SRAM models (the SRAM timing, the RAM power and the macro sizes)
is reported as an estimate. No result has been measured at the time of
writing.
