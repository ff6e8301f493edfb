Lovat-RWL protocol models
=========================

The ordering rules of the Lovat-RWL specification are checked in two Murphi models in ``model/``.
The message model follows the engine one message at a time, with each offset assignment taken as
one step. The pipeline model follows the lookup cluster cycle by cycle, from the key edge of a
lookup to its write or answer. Both are built and run by ``make model`` with the Debian package
``rumur``. Every verifier is compiled with ``-O2 -mcx16 -pthread``, runs on 4 threads and fails
after 300 s. The target is not part of CI.

Each model holds known-bad variants as boolean constants named ``BUGGY_...``, all false in the
checked design. Setting one to true must make its model fail, and the counterexample of each is
listed below as a testbench case.


Message model
-------------

``model/messages.m`` covers host appends, both completions in send order on each output, summary
delivery, eviction with the eviction horizon, overflow inserts and their retries after each
delivery, early close of the head segment while the overflow list is full, moves with their
per-list stamp, the compaction request and return, the horizon drop report, read checks and one
core reset. The reset leaves stale completions on both outputs and a stale compaction return,
which may be corrupt, and the host may then ask again for an offset that it asked for before the
reset.

The host is modelled by the interface's rules. It names in a move list only a record that its
delivered summaries show as its page's latest. The stamp is taken when the list is presented, and
the entry is accepted in a later step, so that deliveries and evictions can fall between the two. After the reset the next offset starts in a segment that no
record has used.

.. list-table:: Message model sizes
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size
     - note
   * - pages
     - 3
     - a scalar set, all in one index set
   * - index ways
     - 2
     -
   * - overflow entries
     - 2, and 1
     - see below
   * - tracker entries
     - 2
     -
   * - segments
     - 3 of 2 slots
     - 6 offsets in a run, reset included
   * - move lists
     - 2
     - one entry each, one move in each mover stage
   * - core resets
     - 1, and 0
     -

The checks are these:

* every offset is assigned once, and a moved record is re-appended only while it is its page's
  latest record,
* the index and overflow list hold at most one entry a page, and only its latest offset,
* while a page's latest record lies in an undelivered segment, the index or the overflow list holds
  it,
* the tracker holds exactly the records that lack a completion, in offset order, and each
  completion is its output's oldest unacknowledged offset,
* a summary is delivered only after both completions of each of its records,
* a stale completion is classified as stale, and a move dropped as overtaken is truly overtaken,
* a read check of every page, in every state, answers pending with the latest offset while that
  record lacks a completion, else logged with the latest offset while its segment is undelivered,
  else logged with the latest offset or not indexed,
* from every state the engine can drain, with no record in flight, no segment closed and
  undelivered, no stale message and no move left, unless the offsets of the run are used up.

The model leaves out disable and enable, malformed pages, CRC errors of current returns, the
record arbiter's limit of four host records and offset wrap. It keeps one compaction request
outstanding instead of two, and one drop report instead of a FIFO of 8. Its runs end after 6 offsets, so
it does not see a second eviction after a horizon drop, or a move that waits across three
deliveries.


Pipeline model
--------------

``model/pipeline.m`` has one rule, one clock cycle, whose parameters are the inputs of that cycle:
a new offset-assignment request, a read check, a completion on each output and a summary delivery.
Its timing is that of the specification's lookup cluster.

.. list-table:: Pipeline model timing
   :header-rows: 1
   :widths: 35 65

   * - step
     - edge
   * - key edge of a lookup
     - K, tracker and overflow sampled, index word read
   * - offset assignment
     - write at K+4, on the edge that allocates the tracker entry
   * - overflow retry
     - write at K+3, entry removed on the edge after the write
   * - read check
     - match at K+1, newest match at K+2, tracker offset at K+3, answer at K+4
   * - slot priority
     - an insert's write, offset assignment, a retry that has waited 8 cycles, read checks,
       other retries
   * - exclusion
     - once an insert has read, no other insert reads or writes until it has written

The index is one word of two ways that holds an even set and an odd set. One page of each set is
written, and other pages of an undelivered segment may fill 0, 1 or 2 ways of each half at the
start. The tracker has 2 entries in a FIFO, the overflow list 2 entries, and a run has 3 records
in segments of one slot. One read check at a time is followed through its stages. Other read
checks only take the slot, in any cycle.

The checks are these:

* each read check's answer equals the state at its key edge,
* a write back leaves the other half of the word as it is in the macro at that time,
* the index and overflow list hold only each page's latest offset, at most once in a set, and hold
  it while its segment is undelivered,
* each completion is its output's oldest unacknowledged offset, and a summary follows both
  completions of its record,
* a read check waits at most 4 cycles for the slot,
* from every state every lookup, insert and retry can finish with the overflow list empty.

The model leaves out moved records, the horizon and resets, which the message model covers, and the
read check's request slice and response queue. Its completions and deliveries come in any cycle,
so the two-edge completion path of the tracker is taken as any delay.


Decisions
---------

The models had to settle the following points, and the specification states each of them.

.. list-table:: Decisions made in the models
   :header-rows: 1
   :widths: 45 55

   * - decision
     - reason
   * - An insert takes, in order, a way whose tag hits, the page's overflow entry, a free way, an
       evictable way and a free overflow entry.
     - With the overflow entry first, a lookup on the edge after a retry's index write sees the
       page in both places, updates the overflow entry and leaves the index with the older offset
       (case P4). With the index never searched for a page in the overflow list, a newer record
       takes a freed way and the stale overflow entry shadows it (case M3).
   * - A tracker slot is masked in the read check's later stages only if it is allocated after
       the key edge. A freed slot keeps its offset and still answers.
     - Masking freed slots answers logged with a record's offset while the key-edge state is
       pending, and if the page's next record is allocated on the same edge, the answer matches
       no state at all (case P1).
   * - The newest match is found by rotating priority from the FIFO's tail.
     - The head moves with each free between the stages, and priority from the head picks an older
       record of the page.
   * - The read check's answer is the state at its key edge.
     - It is the only point that both models check, and the testbench can hold a reference model
       to it.
   * - Two overflow entries in both models.
     - While one entry is used the overflow list is full and offset assignment waits, so with one
       entry an offset assignment never meets an overflow entry or a retry. Both configurations
       run in the message model.
   * - After a core reset the next offset starts in a segment after every segment that held a
       record.
     - Restarted in a used segment, a new record takes the offset of one in flight before the
       reset, and that record's stale completion is taken as the new record's (case M4).
   * - A stale return for an offset that the host asks for again after the reset is taken as the
       return of the new request.
     - It carries the same record. If it is cut short, its CRC check fails, the request is
       retired with a CRC error and interrupt, and the host must send the move again.
   * - Each delivery marks for a retry every overflow entry that is not being written into the
       index at that time, and an entry's mark is cleared at its next attempt or removal.
     - A mark left on a removed entry, or a delivery lost during a retry, leaves the retry logic
       busy or the overflow list full with no delivery to come.

Two results bear on checks that the specification keeps. The mask of allocated slots is never
needed under the stated stalls: offset assignment waits while the tracker is full and writes 4
cycles after its key edge, so a slot matched at K cannot be freed and allocated again before the
offset stage. The model passes with ``MASK_ALLOCATED_SLOTS`` false. Masking the overflow match on
removal fails only if an entry is removed on the edge of its index write, since a read check
cannot take the slot of that write. The capture at the key edge holds for either removal edge, and
the model passes with ``OVERFLOW_REMOVAL_LAG`` at 0 or 1.


Results
-------

All runs come from one ``make model`` on 4 threads, 2 minutes 46 s in all. The time is the
verifier's run, without the generation and compilation of about 3 s each.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 40 30 15 15

   * - run
     - configuration
     - states
     - seconds
   * - ``messages``
     - 2 overflow entries, 1 reset
     - 1,099,590
     - 46
   * - ``messages_one_overflow``
     - 1 overflow entry, 1 reset
     - 827,581
     - 32
   * - ``messages_no_reset``
     - 2 overflow entries, no reset
     - 312,912
     - 12
   * - ``messages_one_overflow_no_reset``
     - 1 overflow entry, no reset
     - 187,092
     - 6
   * - ``pipeline``
     -
     - 486,352
     - 56

The runs without a reset exist for the drain property. With a reset left, every state can drain
through the reset, which would hide a deadlock before it. The variants are made from
``model/messages.m`` by the makefile, which fails if the constant it changes is not found. A run
fails when the verifier reports an error, stops without "No error found", explores no state or
runs past 300 s.

Each known-bad variant was run on its own with the constant set to true. Each fails, and each
check family was seen to fail at least once. The cases below come from runs on one thread, which
search breadth first and so give the shortest trace. On four threads the first error found can
differ, as noted.

.. list-table:: Known-bad variants
   :header-rows: 1
   :widths: 40 40 20

   * - variant
     - failed check
     - case
   * - ``messages``, ``BUGGY_ENTRY_STAMP``
     - moved record re-appended over a newer one
     - M1
   * - ``messages``, ``BUGGY_NO_HORIZON``
     - moved record re-appended over a newer one
     - M2
   * - ``messages``, ``BUGGY_OVERFLOW_SHADOW``
     - one latest offset per page
     - M3
   * - ``messages``, ``BUGGY_RESTART_IN_USED_SEGMENT``
     - stale completion taken
     - M4
   * - ``messages_one_overflow_no_reset``, ``BUGGY_NO_RETRY``
     - engine drains
     -
   * - ``pipeline``, ``BUGGY_MASK_FREED_SLOTS``
     - answer logged differs from the key edge
     - P1
   * - ``pipeline``, ``BUGGY_INTERLEAVED_RMW``
     - write back changes the other half, or on four threads held offsets are the latest
     - P2
   * - ``pipeline``, ``BUGGY_MASK_OVERFLOW_REMOVAL`` with ``OVERFLOW_REMOVAL_LAG`` 0
     - answer not indexed differs from the key edge
     - P3
   * - ``pipeline``, ``BUGGY_OVERFLOW_FIRST``
     - held offsets are the latest
     - P4
   * - ``pipeline``, ``BUGGY_NO_RETRY``
     - lookups drain
     -
   * - ``pipeline``, ``READ_WAIT_LIMIT`` 1
     - read check waits at most the stated cycles
     -

With ``READ_WAIT_LIMIT`` at 2 the pipeline model passes, so a read check waits at most two
cycles for the slot in these runs. With ``BUGGY_MASK_FREED_SLOTS`` set, a check that accepts any
state from the key edge to the answer, added to a copy of the model for one run and not kept,
also fails, on the answer of case P1. The checked design passes that check too.


Testbench cases
---------------

Each counterexample is a directed case of the testbench run ``test=model_cases``, which passes at
this revision in the simulator and in Verilator. The models' short segments are closed early in the
testbench, by a disable, so that deliveries and evictions come in the models' order without
256 records a segment. "Set X" means pages with equal ``page[8:0]``, and in the pipeline cases the
even set 2k and the odd set 2k+1 share word k. Where a case depends on the cycle at which two events
meet, the case sweeps one event over 21 consecutive cycles and checks every position. M3 and P2
place the page's first beat from 10 cycles before to 10 after the last summary beat, and P4 from 6
before to 14 after it. P1 places the older record's last completion from 6 cycles before to 14 after
the newer record's first beat.

.. list-table:: Cases from the counterexamples
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - stimulus at the ports
     - expected
   * - M1
     - In segment S0, page A of set X twice (offsets a0, a1) and page B of another set. S0
       delivered. In S1, page A again (a2) and pages C1 to C3 of set X, so that A's entry stays
       in way 0. Close S1 and hold its summary. Send beat 0 of a move list naming page B's record
       of S0, then hold ``mv_tvalid`` low. Let S1's completions in and accept its summary. Append
       page C4 of set X, which evicts A's entry. Then send beat 1 with offset a1 and TLAST, and
       return record a1 on ``crt_``.
     - Entry a1 is dropped by the horizon, with a drop report of offset a1 and DROPS_HORIZON up by
       one. No moved record of page A is sent, and a read check of A answers not indexed.
   * - M2
     - As M1, but a one-beat list naming a1 is accepted before S1 is delivered, and its return is
       held on ``crt_`` until after C4's append.
     - As M1.
   * - M3
     - Pages A1 to A4 of set X fill its ways in S0. Close S0. In S1 page C of set X goes to the
       overflow list. Let S0's completions in and accept its summary, and present page C again so
       that its offset assignment runs before the retry (sweep its first beat around the last
       summary beat).
     - C's overflow entry takes the new offset. Read checks of C answer pending and then logged
       with the new offset only.
   * - M4
     - Page A appended in segment S, with its completions held. Core reset. Enable at the segment
       after S and append page B. Then send A's completions on both outputs.
     - Both counted in SNAP_STALE_COMPLETIONS without ``irq``. B stays pending until its own
       completions.
   * - P1
     - Page A of set 2k appended (a1) with its completions held, then page A again (a2). Send a
       read check of A whose key edge falls between a2's insert read and write, and send a1's
       last completion so that its slot frees on a2's allocation edge (sweep both).
     - The answer is pending a1 or pending a2. Logged a1 never occurs.
   * - P2
     - Four pages of set 2k+1 fill its ways in the open segment S0, and page D of that set goes
       to the overflow list. Close S0, let its completions in and accept its summary while page
       E of set 2k is in its offset assignment (sweep E's first beat around the last summary
       beat).
     - After both inserts, read checks answer logged with D's offset and with E's offset.
   * - P3
     - As P2 without page E. Send a read check of D in every cycle from the delivery until the
       retry has moved D into the index.
     - Every answer for D is logged with D's offset.
   * - P4
     - As P3, then page D again, its first beat swept so that its key edge falls on the edge after
       the retry's index write.
     - Read checks of D answer the new offset, and the SNAPSHOT occupancy shows no overflow entry
       once the insert is done.
