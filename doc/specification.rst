Lovat-RWL specification
=======================

Lovat-RWL is the replicated-write log engine of a memory-disaggregation NIC. Host DMA hands it
evicted 4 KiB pages on a 256-bit stream. The engine gives each page the next log offset, appends a
header beat with a CRC-32C of the page and sends the record to the RDMA transport twice, on the
primary and on the mirror output. It tracks every record until both replicas are acknowledged,
keeps an index from page number to latest offset for the open segments, answers page-fault
queries, re-appends the live records named on the host's move lists and reports each finished
segment to the host.

The block is one flat module, ``lovat_rwl``, on ASAP7 at a 1.0 GHz core clock, for sign-off at the
aged grade. The routed design holds 69,176 standard cells and nine single-port SRAM macros
(`Size`_). The register file runs on the 250 MHz fabric clock, which is asynchronous to the core
clock.

This specification makes the architecture plan precise. Where it departs from the plan, the
section `Decisions beyond the plan`_ gives the reason. What is seen at the ports and registers is
specified in the Lovat-RWL interface, and the notes for the chip team are in the Lovat-RWL
integration notes. The specification describes release 1.0, and the section `Release 1.1`_ gives
the functional change of release 1.1.


Records and offsets
-------------------

A record is 129 beats of 256 bits. The 128 page beats come first, in stream order, and the header
beat comes last with TLAST. The header travels last because the CRC is known only after the last
page beat and the engine holds no page buffer. The transport writes all 129 beats at the record's
offset, so the layout in the memory pool is fixed by the header's position in the stream. Once the
first beat of a record has left an output, the record is never withdrawn.

.. table:: Header beat

   ========= ==================================================
   bits      field
   ========= ==================================================
   35:0      page number
   63:36     zero
   95:64     offset of the record itself
   127:96    CRC-32C of the 4,096 page bytes
   135:128   format version, 8'h01
   136       kind, 0 for a host page and 1 for a moved record
   137       malformed
   255:138   zero
   ========= ==================================================

The CRC is CRC-32C (Castagnoli) in its reflected form, with polynomial 0x82F63B78, initial value
0xFFFFFFFF and final XOR 0xFFFFFFFF. It runs over the page bytes in stream order. Beat 0 comes
first, byte k of a beat is ``tdata[8k+7:8k]``, and each byte enters least significant bit first.
With these conventions the CRC of the ASCII string "123456789" is 0xE3069283.

The page number is taken from ``host_tuser`` on the first beat of a page. A page whose TLAST comes
before beat 128 is padded with zero beats up to 128 beats, and ``host_tready`` is low while the
padding is generated. A page without TLAST on beat 128 is cut there, and the following beats up to
and including its TLAST are accepted and discarded. Both kinds are marked malformed, and both still
get an offset and a record. The CRC covers the 128 page beats as sent, padding included.

A log offset is a 32-bit record number that wraps. The transport maps it to pool addresses. A
segment is 256 consecutive offsets. Bits 31:8 of an offset are the segment number and bits 7:0 the
slot. Segment numbers are compared in 24-bit modular order. Segment a is newer than segment b when
(a - b) mod 2^24 lies between 1 and 2^23 - 1.

The index and the move checks order the segments that they compare by their distance behind the
head segment, the segment of the append unit's next offset. Segment a is older than segment b when
(head - a) mod 2^24 is larger than (head - b) mod 2^24. A rise of enable can move the head up to
2^23 - 1 segments ahead, and several rises further, so an order of the segment numbers alone would
let a segment left behind read as newer than the head. The distance order holds for every segment
less than 2^24 segments behind the head.

On each rise of the configuration's enable bit, the append unit loads its next offset with the
first slot of the segment in the start-offset register if that segment is newer than the segment of
its next offset, or if the engine has not been enabled since the core reset. Otherwise it continues
at its next offset. An index entry, an overflow entry, a tracker entry or a summary may name any
offset that the engine has given since the core reset, so a start segment at or behind the next
offset would give such an offset to a second record. While the engine is enabled, a change of the
start offset has no effect. A segment closes after slot 255, or early when the overflow list is
full or the engine is disabled. After an early close the next offset is slot 0 of the next segment,
so the slots left in the closed segment are never used.


Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 16 8 36

   * - unit
     - module
     - instance
     - clock
     - contents
   * - append unit
     - ``lovat_append``
     - ``u_append``
     - clk
     - port register, ingress FIFO, record arbiter, offset assignment, CRC-32C, header, primary
       and mirror slices
   * - pending tracker
     - ``lovat_tracker``
     - ``u_tracker``
     - clk
     - ``TRACKER_ENTRIES`` entries in flops, one search port
   * - index
     - ``lovat_index``
     - ``u_index``
     - clk
     - four ways in macros, read-modify-write, eviction horizon, overflow list of 8 entries in
       flops, sweep
   * - read check
     - ``lovat_read_check``
     - ``u_read_check``
     - clk
     - request slice, lookup pipeline, merge, response slice
   * - compaction mover
     - ``lovat_mover``
     - ``u_mover``
     - clk
     - move queue, request issue, return checks, staging, re-append source
   * - summary
     - ``lovat_summary``
     - ``u_summary``
     - clk
     - two summary buffers, drop-report FIFO, summary stream
   * - register file
     - ``lovat_regs``
     - ``u_regs``
     - hclk
     - AHB-Lite slave, configuration, counters, interrupt, and the crossings with a small
       core-side half on clk

Every macro, clock gate and synchronizer stands behind one of the wrappers ``lovat_sram_256x128``,
``lovat_sram_256x64``, ``lovat_clock_gate``, ``lovat_sync`` and ``lovat_reset_sync``. The SRAM
wrappers have a one-cycle read. Read data is valid in the cycle after the enable, and it holds its
value while the enable is low. A read of a word in the cycle of a write to it returns the old word.
A single port cannot read and write in one cycle, so every unit arbitrates its own macros.

.. table:: Memories

   ========================= =================== ===== ===========================================
   use                       kit macro           count organization
   ========================= =================== ===== ===========================================
   index ways                ``fakeram_256x128`` 4     one way each, two 64-bit entries a word
   compaction staging        ``fakeram_256x128`` 2     low and high halves of a beat, two pages
   move queue                ``fakeram_256x64``  1     FIFO of 256 move entries
   summary buffers           ``fakeram_256x64``  2     one segment each, used in turn
   ========================= =================== ===== ===========================================


Append unit
~~~~~~~~~~~

Host beats pass the port register and a page writer into an ingress FIFO of 8 beats. The page
writer pads a short page with zero beats and discards the beats of a long page after beat 128, and
it marks the page's last FIFO beat malformed in either case. The FIFO lets the host stream go on
while the current record's header beat is sent and while the next page's offset assignment runs.
At full rate it stays full, and ``host_tready`` falls for one cycle a record, for the header beat.

The record arbiter chooses the next record when the record ahead has loaded its page beat 121, or
at once when the outputs are idle. A host page whose first beat has been accepted by then goes
first, unless four host records have been chosen since the last moved record and a moved record is
staged. In that case the moved record goes, as soon as the record ahead has started. A saturated
host stream has its next page's first beat accepted when the page ahead has loaded beat 120,
because the ingress FIFO holds that page's last 8 beats, and a record chosen at beat 121 is ready
when the record ahead ends. With both streams saturated the records therefore go four host pages,
then one moved record, at 129 cycles a record. A moved record also waits while the drop-report
FIFO is full.

Host pages and moved records share one offset-assignment step, and only in that step does a record
get its offset, its tracker entry, its index or overflow insert and its summary entry. Before the
step starts, the append unit waits while the tracker is full and, before the first record of a new
segment, until a summary buffer is free. While the overflow list is full, it closes the head segment
early if that segment holds a record, and waits.

The step is one request to the lookup cluster, held with stable fields until the cluster answers.
For a host page the answer is always to append. The cluster has then, on one clock edge W, allocated
the tracker entry and written the index entry or overflow entry. The append unit writes the summary
entry in the next cycle, sends the record and increments its next offset. A moved record is either
appended in the same way, or dropped by the horizon or as overtaken, and a drop uses no offset. A
horizon drop also queues a drop report (`Summary`_) and, in release 1.1, sets an interrupt bit
(`Release 1.1`_).

.. table:: Offset assignment of a host page

   ======== ===================================================================
   edge     step
   ======== ===================================================================
   A        first beat of the page accepted at the port
   A+1      request to the lookup cluster
   K = A+2  key edge, index read
   W = K+4  tracker allocation, index or overflow write, answer
   A+7      record ready to start at the next record boundary
   ======== ===================================================================

At full rate the FIFO holds the current page's last 8 beats at edge A. They leave the FIFO at A+1 to
A+8 and the header follows, so the next record can start at A+9 and follows without a gap, with one
cycle to spare. An insert that is still running when the request arrives delays it by up to four
cycles, which opens a gap of up to three cycles. This happens only while overflow entries retry
after a delivery.

The CRC-32C unit takes 256 bits a cycle, and its result is written into the header beat as the beat
enters the output slices. The primary and mirror slices hold two beats each and advance together
when both have room, so the two outputs stay at most two beats apart. Every beat of a record
carries its offset on ``pri_tuser`` and ``mir_tuser``. A record's first beat is taken at the pins 3
cycles after its allocation edge W for a host page and for a moved record whose first two beats
were read after its offer, up to 7 for a moved record taken right after its offer, or later when it
waits for the record ahead (`Tracker entries`_).

When the enable bit falls, the append unit finishes the record whose offset assignment has started,
takes no further record, and closes the head segment early if it holds a record. Records already
sent stay tracked, and their segment's summary is delivered as usual. A page whose first beat was
accepted but whose offset assignment has not started stays in the ingress FIFO until the engine is
enabled again.


Lookup cluster
~~~~~~~~~~~~~~

The tracker, the index and the read check form the lookup cluster. It has one lookup slot a cycle,
in which the tracker's search port and the index port are granted together. The slot is granted in
this order:

#. the write of an insert in progress,
#. offset assignment,
#. an overflow retry that has waited 8 cycles,
#. read checks,
#. other overflow retries.

A lookup presents its page as the key at a clock edge K. On that edge the tracker registers the key
and the index macros register the set's word address, and the four ways' words are valid in the
next cycle. The index registers the tag compares of the page's half-word at K+1 and the answer at
K+2. The tracker's search runs in three stages, with one copy of the key register for each group of
16 entries to bound the key's fan-out.

.. table:: Tracker search stages

   ====== ============================================================================
   edge   registered result
   ====== ============================================================================
   K+1    per-entry match vector, from the registered key against every entry
   K+2    newest match, by rotating priority from the tail of the FIFO
   K+3    offset of the newest match
   ====== ============================================================================

The first stage is one cycle from the registered key to the registered match vector, with the key
fanning out to every entry. It is the block's tightest path (see `Sizes and margins`_). The match
vector holds the slots valid at edge K, so a slot allocated after K never matches. A slot freed
after K is not masked. It keeps its page and offset and still answers, so the answer is the
tracker's state at K. No slot is written again within the search, because offset assignment starts
only while the tracker is not full and allocates the slot that was free at its start at least five
edges later, so a slot valid at K is not written before K+7. The overflow list is searched at the
same edge K, and its match and offset are captured as they stood at K. A later removal or
replacement of an overflow entry is not masked (`Decisions beyond the plan`_, case 4 of the second
review).

Pending tracker
^^^^^^^^^^^^^^^

The tracker holds ``TRACKER_ENTRIES`` entries in flops, each with a valid bit, the page number and
the offset. Entries form a FIFO in offset order. An acknowledge pointer for each output marks that
output's oldest unacknowledged entry. An entry is allocated at offset assignment and freed when both
completions of its record are in. Both outputs complete in send order, so entries free oldest
first, and at most one entry frees in a cycle. A completion is registered at the port on the edge C
on which it is sampled, advances its output's pointer at C+1 and, if it is the record's second,
frees the entry at C+2.

A completion that is its output's oldest unacknowledged offset is taken. Any other completion is
classified against the offsets in flight, from the oldest to the newest tracker entry. Outside that
window, or with the tracker empty, it is stale and is counted without an interrupt. Inside it, it is
a protocol error, which is counted, raises the interrupt and is otherwise ignored. The counters and
interrupt bits are given in the Lovat-RWL interface, Completions.

The window is taken in modular order from the oldest to the newest offset in flight. Stale and
protocol-error events of both outputs queue and are counted one a cycle. A stale completion is one
left from before a core reset. Because the engine restarts in a new segment, ahead of every record
sent before the reset, such a completion lies outside the window of the new records.

Index
^^^^^

The index has four ways of 512 sets, 2,048 entries, and maps each page whose latest record lies in
an open segment to that record's offset. Way w is macro w. Each 128-bit word holds the entries of
two sets.

.. table:: Index entry and set mapping

   =================== ====================================================
   item                definition
   =================== ====================================================
   bit 63              valid
   bits 62:36          page tag, page[35:9]
   bits 35:32          zero
   bits 31:0           offset
   set                 page[8:0]
   word address        set[8:1]
   half                set[0], bits 63:0 for even and 127:64 for odd sets
   =================== ====================================================

An insert is a read-modify-write of the page's word in all four ways. It reads at its key edge K,
decides its way at K+2 and writes at K+3 for a retry or at K+4 for an offset assignment. Once an
insert has read, no other insert may read or write the index until it has written. Read checks may
still read in the free slots between. Without this exclusion, two inserts into the two halves of one
word would both read the old word, and the second write would erase the first one's entry.

The insert chooses its place in this order:

#. a valid way whose tag equals the page's, whose offset is updated in place,
#. else the page's overflow entry, which takes the new offset,
#. else the lowest invalid way,
#. else the lowest evictable way, whose entry lies in a segment older than the oldest undelivered
   segment (`Records and offsets`_). The evicted entry's segment becomes the eviction horizon if it
   is newer than the horizon held,
#. else a free overflow entry, since all four ways hold entries of undelivered segments.

The overflow entry comes before a free or evictable way, because a newer record placed in a way
would be shadowed by the older overflow entry, which read checks take first, and that entry's retry
would later write the older offset over it. The hit comes first, because a page is in both places
from a retry's index write to the removal of its overflow entry on the next edge. An offset
assignment that read in that cycle and updated the overflow entry would leave the older offset in
the index. A retry's insert lasts until the removal, so no offset assignment reads in that cycle,
and the order keeps the index correct without relying on it. The overflow list is full when all 8
entries are used.

After each summary delivery, every overflow entry retries its insert, oldest first, as a
read-modify-write under the same exclusion. On success the overflow entry is removed on the edge
after the index write, so that a lookup at any edge finds the page in the overflow list, in the
index or in both with the same offset. A retry that finds no way keeps its entry and waits for the
next delivery, unless a delivery came during the retry, in which case it tries again. A retry pass
ends within 124 cycles of the delivery that starts it, from the edge on which the summary's last
beat is taken to the edge on which the last entry is removed or left to wait
(`Index and overflow list`_).

The eviction horizon is the newest segment that has lost an index entry to eviction. It has a valid
bit, which a core reset clears. The horizon is kept at most 2^23 - 1 segments behind the head. When
a rise of enable leaves it 2^23 or more behind, the index moves it to 2^23 - 1 segments behind the
head on the third edge after the head moved, so that a stamp further behind is dropped as one
behind the horizon would be.

The index valid bits live in the macros, which hold no reset. After a core reset the index sweeps
its 256 words, writing zero into every word of the four ways, one word a cycle. The index raises
``index_ready`` when the sweep ends, and every clk-domain port is held off until then
(`Resets`_).

Read check
^^^^^^^^^^

A read check answers with one of three states.

.. table:: Read-check answers

   ============== ==================================================
   answer         offset
   ============== ==================================================
   pending        newest tracker offset of the page
   logged         overflow offset if the list holds the page, else
                  the index offset
   not indexed    zero
   ============== ==================================================

The status codes are given in the Lovat-RWL interface, Read checks.

Answers leave in request order. The read check's pipeline is as follows.

.. table:: Read-check stages

   ======== =========================================================================
   edge     step
   ======== =========================================================================
   R        request handshake, page into the two-entry request slice
   K = R+1  key edge, tracker key and index address registered
   K+1      tracker match vector, index tag compares and overflow match
   K+2      tracker newest match, index and overflow answer
   K+3      tracker offset, index answer held in the read check
   K+4      merge into the response register, ``rc_rsp_valid`` high
   ======== =========================================================================

An uncontended answer is therefore valid 5 cycles after R, two cycles inside the bound of 7. When
inserts compete for the slot, one blocks at most two slots in a row, its write and the read of the
next insert, and then leaves at least two free. With one read check ahead in the request slice as
well, a contended answer is valid at most 8 cycles after R. The specified contended bound is 11,
the bound of 7 and four more cycles. A response queue behind the response register keeps answers in
order while ``rc_rsp_ready`` is low, and the request slice stops accepting once 8 requests are
outstanding.

Moved records
^^^^^^^^^^^^^

At its offset assignment a moved record is judged in this order, with the tracker's newest offset
and the overflow and index offsets of its own lookup:

#. dropped by the horizon if a horizon exists and the record's stamp is not newer than it, because
   a newer write of its page may have been evicted,
#. else dropped as overtaken if the tracker, the overflow list or the index holds an offset for its
   page that differs from its old offset,
#. else appended with a new offset and header, the same CRC and kind moved.


Compaction mover
~~~~~~~~~~~~~~~~

The host sends move lists on ``mv_tdata``, one old offset a beat in bits 31:0. Each list is stamped
with the oldest undelivered segment at the cycle in which the list's first beat is first presented
on ``mv_tvalid``, even if ``mv_tready`` is low then. Every entry of the list, up to its TLAST,
carries that stamp. The queue holds 256 entries, each with the stamp in bits 55:32 and the old
offset in bits 31:0.

The mover pops one entry at a time and requests its record on ``crq_offset``, with at most two
requests outstanding, one for each free staging page. A queue write takes the macro before a pop.
Returns carry the requested offset on ``crt_tuser``, echoed by the transport, and come in request
order. The mover matches a return by ``crt_tuser`` on its first beat against the oldest outstanding
request, stages the first 128 beats of a matching return, computes their CRC and takes the 129th
beat as the header.

A return is stale when its ``crt_tuser`` differs from the oldest outstanding request, and it is then
discarded without retiring the request. A matching return that ends before its 129th beat is
counted as stale too. A matching return retires its request after its 129th beat, and it is dropped
as a header error when that beat lacks TLAST or holds another offset, and as a CRC error when the
CRC differs. The counters and interrupt bits of each case are given in the Lovat-RWL interface,
Compaction requests and returns.

A short return with a matching offset is the rest of a return cut off by a core reset, when the
same offset has been requested again. Treating it as stale lets the full return that follows retire
the request.

The two staging macros hold the low and high halves of each beat, beat b of page p at address p x
128 + b, so together they hold two pages. A staged record is offered to the append unit with its
page, old offset, CRC, malformed flag and stamp. From the offer the mover reads the record's first
two page beats into its output register and skid, so that a record chosen at beat 121 is ready when
the record ahead ends, as a host page is. When the append unit takes it, the mover streams the rest
of its 128 page beats from the staging macros, and the append unit builds a new header. When the
append unit drops it, the beats read so far are discarded and the staging page is freed. A record is
offered only once every beat of the record ahead has left the mover, so that a drop discards the
dropped record's beats alone, and so a moved record behind a moved record starts 136 cycles after
the start of that record.

The staging macros are single-port, so returns and re-appends take turns. ``crt_tready`` falls on
the edge after an offer until the first two beats have been read, and on the edge after the append
unit chooses the record until the last staging read of the re-append. A read waits while a return
beat accepted before ``crt_tready`` fell is written, so the choice, which comes at least 5 cycles
before the take, leaves no return write to delay the third read. Reads pause while the append unit
holds the stream back.


Summary
~~~~~~~

Each appended record writes one 64-bit summary entry at its offset assignment, into the head
segment's buffer at the address of its slot.

.. table:: Summary entry

   ========= ==============================
   bits      field
   ========= ==============================
   35:0      page number
   43:36     slot
   44        kind, 1 for a moved record
   63:45     zero
   ========= ==============================

A closed segment's summary is sent once every record of the segment has both completions, that is
when the tracker is empty or its oldest entry lies in a later segment. The summary is delivered when
its last beat is accepted. Its buffer is then free, and the index entries of its segment become
evictable. The two buffers are used in turn. When neither is free at the first record of a new
segment, the append unit waits.

The summary stream carries two kinds of packet, told apart by bit 63 of the first beat.

.. table:: Summary stream packets

   ===================== ======= =============================================================
   packet                beats   content
   ===================== ======= =============================================================
   segment summary       1 + n   first beat with bit 63 = 0, bits 56:48 the record count n
                                 (1 to 256) and bits 23:0 the segment number, then one
                                 summary entry a record in slot order, TLAST on the last
   horizon drop report   1       bit 63 = 1, bits 31:0 the dropped record's old offset, TLAST
   ===================== ======= =============================================================

Drop reports wait in a FIFO of 8 and are sent between packets, never inside a segment summary. At a
packet boundary a waiting drop report goes before a waiting segment summary. The append unit holds
moved records back while the FIFO is full, since only they can add a report. The stream's output
queue of three beats follows the FIFO, so with ``sum_tready`` low up to 11 reports are held before
moved records wait, and all of them leave in order once it rises. The oldest undelivered
segment is the oldest closed segment whose summary is undelivered, or, if there is none, the segment
of the append unit's next offset.


Register file and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file is an AHB-Lite slave on hclk with the configuration, the interrupt and the
counters of slow events, listed in the Lovat-RWL interface, Registers. Its core-side half runs on
clk and holds the counters of fast events and the handshake ends of every crossing.

Events that come at most once a record on average (records appended and moved, drops,
acknowledgements and deliveries) are counted in the fabric domain. Each crosses from a core-side
credit counter, one toggle per increment, acknowledged back. One increment takes at most 4 clk and 4
hclk cycles from toggle to toggle, 20 ns, so a crossing carries one event in 20 core cycles. The
8-bit credit counter absorbs bursts, such as acknowledgements, which can come one a cycle for as
many records as the tracker holds, and it holds its value rather than wrap when full. Events that
can come every cycle (read checks, stale completions, protocol errors, stale returns, CRC errors and
header errors) are counted by 32-bit counters in the core half and read through the snapshot. The
snapshot copies the fast counters, the next offset, the oldest unacknowledged offset and the
occupancy into the fabric domain on one request and acknowledge.

The fabric counters are 64 bits wide. Each arrival is registered before the increment, so the
64-bit increment has a whole hclk cycle from flop to flop, and reads take the counter flops without
the adder. A read of a counter's low word copies its high word into one shadow register shared by
the six counters, and a read of any high word returns the shadow. Reading the low and then the high
word therefore gives the value of one edge without stopping the counter.

The interrupt has three sources in release 1.0, the completion protocol errors and the returns'
CRC and header errors. Each crosses as a sticky flag of its own. Release 1.1 adds the horizon
drops as a fourth source, taken from the registered arrivals of the DROPS_HORIZON counter, so it
needs no crossing of its own (`Release 1.1`_).

.. table:: Crossings

   ================================= =========== ===============================================
   crossing                          direction   mechanism
   ================================= =========== ===============================================
   enable and start offset           hclk to clk toggle request with a data hold register,
                                                 acknowledged back
   snapshot                          both        request toggle to clk, acknowledge toggle back,
                                                 held copy captured on hclk
   slow events                       clk to hclk one toggle per credit, acknowledged back
   interrupt sources                 clk to hclk sticky flags, crossed as events, and in
                                                 release 1.1 the slow event of horizon drops
   core reset and readiness          clk to hclk level through ``lovat_sync``
   fabric reset                      hclk to clk level through ``lovat_sync``
   ================================= =========== ===============================================

Every crossing bit passes a two-flop ``lovat_sync``, except the snapshot copy. The core half loads
the copy when a request arrives and holds it until the next request, which the fabric half sends only
after it has taken the copy or after a reset. The fabric half takes the copy into its snapshot
registers on the hclk edge after the synchronizer passes the acknowledge, with no synchronizer of
its own. The copy is loaded one clk cycle before the acknowledge toggles, so it is steady at the two
hclk edges that pass the toggle and at the capture edge. It changes again no earlier than the third
clk edge after the next request, which leaves on an hclk edge after the capture. A metastable
synchronizer only widens both margins. A crossing is bounded by a maximum delay of 1.0 ns without
clock latency, which also keeps the copy within the cycle before its toggle, and its hold check is
false.


Ordering rules
--------------

The engine's main job is to keep five ordering rules. Each is kept as follows.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 40 60

   * - rule
     - how it is kept
   * - 1. A page is pending from its offset assignment until both completions of that record are
       in.
     - The tracker entry is allocated on the offset-assignment edge and freed only after both
       completions. The search answers from the slots valid at its key edge, whether or not they
       are freed later.
   * - 2. While a segment's summary is undelivered, the index and overflow list hold the latest
       offset of every page whose latest record lies in it.
     - The insert takes effect on the offset-assignment edge. A hit updates in place, else a page in
       the overflow list takes its new offset there, and inserts never interleave on one word. An
       overflow entry is removed only after its index write.
   * - 3. An entry is evicted only after its segment's summary has been delivered.
     - Only entries older than the oldest undelivered segment are evictable, and a summary is sent
       only after every record of its segment has both completions.
   * - 4. A moved record is re-appended only if no newer record of its page is known at its offset
       assignment.
     - The liveness lookup runs in the offset-assignment step. The per-list stamp and the eviction
       horizon cover newer writes that were evicted, and the host's move-list rule covers those it
       has not yet seen.
   * - 5. A read check sees every update of one offset assignment, or none of them.
     - One edge allocates the tracker entry and writes the index or overflow list. The read check
       samples the tracker, the overflow list and the index at one key edge, and the later stages
       ignore changes after it.

These rules are model-checked in Murphi. The message model covers appends, both completions,
summary delivery, eviction, moves with their stamps, read checks and one core reset with stale
completions and returns. It runs with three pages, one index set of two ways, a small overflow list,
a tracker of two entries and short segments, so that eviction and overflow both happen. It checks
ownership of offsets, every read-check answer, order and deadlock. The pipeline model follows the
offset-assignment step, the index read-modify-write and the read-check stages cycle by cycle, and
checks that every read-check answer is the state at its key edge. Both models pass. Each holds
known-bad variants that must fail, and the counterexamples M1 to M4 and P1 to P4 are directed cases
of the testbench run ``test=model_cases``, which passes. The Lovat-RWL protocol models give the
sizes, the runs, the decisions that the models settled and the cases. Two of those decisions are
stated above: the insert takes the page's overflow entry after a hit and before a free way (cases M3
and P4), and the tracker search masks no freed slot (case P1).


Clocks
------

.. table:: Clocks

   ====== ========= ========================= ================= ==========================
   clock  port      period                    uncertainty       sinks
   ====== ========= ========================= ================= ==========================
   clk    ``clk``   1.0 ns, 10 ns in shift    setup 30 ps,      every unit but the
                                              hold 10 ps        register file's fabric half
   hclk   ``hclk``  4.0 ns, 10 ns in shift    setup 120 ps,     register file, its
                                              hold 10 ps        synchronizers
   ====== ========= ========================= ================= ==========================

The two clocks are asynchronous. Each clk-domain unit runs on its own gated clock from a
root-level clock gate in the top (`Power and clock gating`_).


Resets
------

Both resets are asserted asynchronously at their pins and reach the flops through
``lovat_reset_sync`` as synchronous resets, because the kit's scan flops have no reset pin.
``rst_n`` gives ``core_reset`` on clk, and ``hresetn`` gives ``fabric_reset`` on hclk. Each
synchronizer has two flops, so assertion and release both reach the flops two to three edges after
the pin changes. Both clocks must run during either reset. With ``test_mode`` high the synchronizer
output follows the pin directly.

.. table:: Effect of each reset

   ================ =====================================================================
   reset            effect
   ================ =====================================================================
   core reset       empties the tracker, the index state, the mover and the summary,
                    abandons records in flight, clears the horizon and sets the append
                    unit's next offset to zero, which SNAP_NEXT_OFFSET reads until the
                    next rise of enable. The registers keep their values, except that the
                    register file clears CTRL.enable when it sees the core reset and sends
                    the whole configuration again when the reset ends. A 256-cycle sweep of
                    the index follows.
   fabric reset     returns every register to its default, so enable falls. The core sees
                    the fall through the configuration transfer and stops at the next
                    record boundary without dropping records in flight.
   ================ =====================================================================

While the logic behind it is in reset or the sweep runs, no port accepts a transfer. Every
clk-domain ready and accept is gated by ``index_ready``, completions are ignored and the valid
outputs are low. An AHB-Lite access to core state during the core reset or the sweep ends with an
ERROR response.

The AHB-Lite master may start a transfer as soon as ``hresetn`` is high, while ``fabric_reset`` is
still high for two or three hclk edges. A transfer sampled on those edges ends with the two-cycle
ERROR response and has no effect. The two response flops therefore have no reset, because a reset to
OKAY would answer such a transfer OKAY. They need none, since the master is idle while ``hresetn``
is low, and without a transfer they reach ``hreadyout`` high and OKAY on the second hclk edge from
any state.

A handshake between the domains is abandoned when either side is in reset. Each receiver's
last-seen register follows its synchronizer on every edge, and a receiver acts on a difference only
while neither side is in reset, so sender and receiver agree when the reset ends. The toggles
themselves are cleared only while both domains are in reset. After either reset ends, the fabric
side sends the whole configuration again, so the core's copy always equals the registers within one
configuration transfer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must last long enough for its own synchronizer, for the peer domain to see it through
its synchronizer, and for every handshake it clears to settle. A handshake has settled when the last
toggle that the peer launched before it saw the reset has crossed into the domain in reset and has
been taken into the receiver's last-seen register, while that domain is still in reset. Otherwise
the toggle would act as a new request after the reset.

A two-flop synchronizer passes a level within three edges of its clock, one for the asynchronous
alignment and possible metastability of the first flop and two for the flops. A synchronized reset
rises two or three edges after its pin falls and falls two or three edges after the pin rises, so
it can be one cycle shorter than the pin's low time. Each side also registers its reset before
sending it to the peer, and the receiver takes a toggle into its last-seen register one edge after
the synchronizer passes it.

.. table:: Minimum length of ``rst_n`` low

   ========================================================== ========= ==========
   term                                                       clk       hclk
   ========================================================== ========= ==========
   pin to ``core_reset``, the cycle it can lose                1
   ``core_reset`` registered for the fabric side               1
   fabric synchronizer, after which no fabric toggle starts              3
   last fabric toggle through the core synchronizer            3
   core takes it into its last-seen register                   1
   total                                                       6         3
   ========================================================== ========= ==========

.. table:: Minimum length of ``hresetn`` low

   ========================================================== ========= ==========
   term                                                       hclk      clk
   ========================================================== ========= ==========
   pin to ``fabric_reset``, the cycle it can lose              1
   ``fabric_reset`` registered for the core side               1
   core synchronizer, after which no core toggle starts                  3
   last core toggle through the fabric synchronizer            3
   fabric takes it into its last-seen register                 1
   total                                                       6         3
   ========================================================== ========= ==========

With the 1.0 ns clk and the 4.0 ns hclk, ``rst_n`` must be low for at least 6 x 1.0 + 3 x 4.0 =
18 ns and ``hresetn`` for at least 6 x 4.0 + 3 x 1.0 = 27 ns. The figures in cycles hold for slower
clocks. At power-on both resets must be low together for at least the longer figure, 27 ns, because
the toggles of the crossings are cleared only while both domains are in reset.

For the core reset, the last fabric toggle is a configuration or snapshot request. Had it arrived
after the reset, it would at worst load the configuration held before the reset during the sweep,
which the resent configuration then replaces before any port opens. For the fabric reset, the last
core toggle is an event or interrupt flag, which would otherwise be counted in the freshly cleared
registers. The sweep also keeps every clk-domain port closed for 256 cycles after a core reset,
which covers the fabric side's trailing view of the reset, at most 1 clk and 3 hclk cycles, before
any core event can start a new handshake. In scan shift the resets follow the pins, and no minimum
length applies beyond one shift clock edge.

Sequence after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. ``core_reset`` falls two to three clk edges after ``rst_n`` rises.
#. The index writes zero into its 256 words, one word a cycle in all four ways, on the 256 edges
   after ``core_reset`` falls.
#. ``index_ready`` rises on the 256th of those edges, and the ports open from the next edge on.
#. The register file resends the configuration with enable clear. The engine stays idle until
   software sets CTRL.enable again, with START_OFFSET naming a start segment newer, in 24-bit
   modular order, than every segment used before the reset.


Modes and the aged grade
------------------------

The grade is one Tcl file, sourced by every mode's constraints, so that the derates, the transition
limits and the macro derates are written once. It only tightens the kit's figures.

.. table:: Modes

   ================ =============================== ================================== =========
   mode             clocks                          derates                            corners
   ================ =============================== ================================== =========
   ``func``         clk 1.0 ns, hclk 4.0 ns         aged, see below                    SS, TT, FF
   ``func_fresh``   as ``func``                     fresh, see below                   SS, FF
   ``shift``        both 10 ns, ``scan_en`` and     aged                               SS, TT, FF
                    ``test_mode`` at 1
   ``shift_fresh``  as ``shift``                    fresh                              SS, FF
   ================ =============================== ================================== =========

.. table:: Derates

   ============================= ======= =============================== ========== ===========
   modes                         corner  late cell derate                early cell nets, late
                                                                         derate     and early
   ============================= ======= =============================== ========== ===========
   ``func``, ``shift``           SS      +12.35% on every cell           -5%        +5%, -5%
   ``func``, ``shift``           TT      +5%                             -5%        +5%, -5%
   ``func``, ``shift``           FF      +12.35% on clock-network        -5%        +5%, -5%
                                         cells, +5% on the others
   ``func_fresh``,               SS, FF  +5%                             -5%        +5%, -5%
   ``shift_fresh``
   ============================= ======= =============================== ========== ===========

Setup is checked at SS and hold at FF. The TT corner serves the power figures.

The aged late derate is the product of the 5% on-chip variation and the 7% aging allowance, 1.05
x 1.07 = 1.1235. At FF it is applied to clock-network cells alone, because gated branches age
unevenly and hold must be met with the clock path slowed on one side only. The flow loads both
corners in one session and takes the aged derates, which cover both aged cases. Macros have a
typical view only and get a further 10% on their late and early derates at every corner.

The maximum transition is 90 ps on signal nets and 50 ps on clock nets in every mode.


Scan
----

Scan uses 16 chains, within 10% of each other in length, on ``scan_in[15:0]`` and
``scan_out[15:0]``. The fabric-clock flops fill chain 15 and the core flops chains 0 to 14. The
layout flow swaps the flops for scan flops after the floorplan and stitches the chains by location
after the first global placement. Synthesis ties the test enable of each inferred clock gate low,
so the swap also joins each of them to ``test_mode``, as the root gates already are, and shift
reaches every flop. Synchronizers, reset synchronizers and macros are not scanned. The scan ports
stand in the RTL with ``scan_out`` tied low until the chains are stitched after placement.

With F fabric flops and C core flops, the core chains are C / 15 long. Keeping the fabric chain
within 10% of them needs C / 15 / 1.1 <= F <= 1.1 x C / 15, which puts the fabric domain's share
F / (C + F) between 5.7% and 6.8% of all scan flops, about one sixteenth. To that end the counters
of slow events live in the register file on hclk, and the fast events are counted on clk.

With 32-bit counters the fabric domain held 575 scan flops against about 860 a core chain, 33% short
of it. The slow-event counters are 64 bits wide, because a 32-bit count of records wraps in about
nine minutes at full rate, and the wider counters with their shared high-word shadow bring the
fabric domain to 809 flops.

.. table:: Scan split of the routed design, 50 tracker entries

   ========================================= ===================
   item                                      figure
   ========================================= ===================
   core chains 0 to 14                       860 or 861 flops
   core flops, C                             12,910
   fabric chain 15, F                        809 flops
   scan flops                                13,719
   synchronizer flops, not scanned           104
   fabric share, F / (C + F)                 5.9%
   chain lengths, (861 - 809) / 861          6.0% apart
   ========================================= ===================

The project's scan shift check shifts through every chain of the routed netlist, each clock alone,
and passes with these lengths.

Power and clock gating
----------------------

Each clk-domain unit runs on its own gated clock from a root-level ``lovat_clock_gate`` in the top,
and synthesis infers the fine gates below it. A unit drives ``clock_request`` as the OR of every
input valid or pulse that can change its state and a registered busy flag. Busy is high whenever a
flop of the unit would take a new value at the next edge without new input, for example while a
pipeline stage or an output register is valid or a counter runs. The unit must behave identically
with ``clock_request`` tied high, and the testbench checks this by comparison.

A unit's ``clock_request`` falls as soon as the unit has nothing pending. After ``core_reset``
falls, the enables of the root-level gates of the tracker, the read check, the mover and the
summary are low from the first clk edge on, the append unit's from the second, while its copy of
the enable settles, and the index's once its 256-cycle sweep ends. With every input valid low, each
enable is low from 16 cycles after the last transfer or configuration change until the next one.
The registers on the ungated clock load only with a transfer at their port, so while every input
valid is low they hold their values whatever the data lines carry, which the stream and valid/ready
protocols leave free. None of this shows at the ports, so the idle-window check (``make
check-idle-window``) holds the workload run's idle window to it, with the data lines of every
input changing in each cycle.

Each SRAM's write enable is asserted only in cycles that store a word, so that no macro write is
spent on a word that is not stored. In the staging pair these are the cycles in which the mover
stages one of the 128 page beats of a matching return, and the same check counts them against each
macro's write enable over the whole workload run.

In release 1.2.1 no input port reaches a root-level gate's enable. The registers that take a
port's first presentation (the ingress slice of the append unit, the move list and return port
registers of the mover, the completion port registers of the tracker and the request slice of the
read check) run on the ungated core clock, and their registered valids are the terms of
``clock_request`` in place of the port valids (`Release 1.2.1`_).

With clocks running and no traffic, standard-cell power must stay at or below 15% of the sustained
workload's. Both figures come from the testbench's idle and sustained runs, on the routed netlist,
at the typical corner. SLVT cells are at most 25% of standard-cell instances, fill, tap and decap
cells excluded.


Floorplan and clocking
----------------------

The outline is a rectangle 1.5 times as tall as it is wide, at 52% utilization. Utilization is the
standard-cell area, without fill, tap and decap cells, plus the macro area, over the core area.

.. table:: Macro sizes

   =================== ===================== ====== ==================
   macro               size, um              count  area, um2
   =================== ===================== ====== ==================
   ``fakeram_256x128`` 16.72 x 84.00         6      8,426.9
   ``fakeram_256x64``  16.72 x 42.00         3      2,106.7
   total                                     9      10,533.6
   =================== ===================== ====== ==================

The outline was sized at RTL freeze from the synthesized netlist and is fixed in the flow's
settings, so that a later netlist never moves it. The netlist counts 8,163 um2 of cells, with each
flop at the size of its scan twin, and 20% is allowed for the buffers that placement adds, which
gives 9,796 um2. With 10,534 um2 of macros, 52% needs 39,095 um2 of core, 161.4 um wide and 242.4 um
tall at 1.5:1. The width is rounded to the 0.432 um step of sites and M5 tracks and the height to the
2.16 um step of rows and M4 tracks, which gives a core of 161.568 x 241.920 um, an aspect of 1.497,
at 52.01% utilization by that allowance. A margin of one row height, 2.16 um, on each side gives a
die of 165.888 x 246.240 um, 40,848 um2.

.. table:: Outline

   ====== ============================== ==========================
   item   corners, um                    size
   ====== ============================== ==========================
   die    (0, 0) to (165.888, 246.240)   40,848.3 um2
   core   (2.160, 2.160) to              161.568 x 241.920 um,
          (163.728, 244.080)             aspect 1.497
   ====== ============================== ==========================

The floorplan check reports the utilization that this core gives the placed design.
The two macro bands, 84 um in the north and
84.1 um in the south, leave a central band of about 74 um.

.. table:: Bands, south to north

   ============= ======= ==========================================================================
   band          height  contents
   ============= ======= ==========================================================================
   south         84.1 um summary buffers and move queue at the south-west, register file and clock
                         root at the south centre, staging pair at the south-east
   central       74 um   the macro-free datapath from west to east, with the ingress slice at
                         the west, CRC and offset assignment, the tracker at the centre below the
                         index and the output slices at the east
   north         84 um   the four index ways in a row, flush with the north core edge
   ============= ======= ==========================================================================

The macros' signal pins and supply straps are on horizontal M4 along one long edge, the west edge
in orientation N. Macros are therefore placed in N or FN only, and no pin edge faces the die edge
or another macro.

.. table:: Macro placement

   ============================ ============= ============ ======================================
   macros                       band          orientation  pin edge faces
   ============================ ============= ============ ======================================
   index ways 0 and 2           north         FN           east, into a channel of index logic
   index ways 1 and 3           north         N            west, into the same channels
   summary buffers 0 and 1,     south-west    FN           east, into the summary and move-queue
   stacked at the west edge                                channel
   move queue                   south-west    N            west, into the same channel
   staging, high half           south-east    FN           east, into the staging channel
   staging, low half, at the    south-east    N            west, into the same channel
   east edge
   ============================ ============= ============ ======================================

From the west, the north band holds way 0, a channel, ways 1 and 2 back to back, a channel and way
3. The south-west summary channel is 20 um wide and the south-east staging channel 24 um. The staging
pair faces across the staging channel, which the return bus enters from the north.

Each macro's signal pins lie along its pin edge on M4, with the read data in the lowest 12 um of the
edge in orientation N and FN, the write data above them up to 76 um, and the address, enables and
clock at the top. The placer puts the standard cells where their nets are shortest, at a target
density of 62%. The index ways' read data therefore leave at the mouths of the two north channels,
and the index logic lies in the central band below ways 1 and 2, between the two mouths, because
its compare, insert and overflow logic serves all four ways, the read check and the offset
assignment. The write data, address and controls of the ways run up the channels, which hold wires
and few cells. In the south band the read data leave at the bottom of the pin edges. The mover's
logic lies in the upper staging channel and at its mouth, beside the append unit that takes the
re-appended beats, and the summary logic at the mouth of the summary channel. Holding each way's
read registers inside its channel, or the mover's data registers inside the staging channel,
lengthened the macro nets or overflowed global routing, and mirroring the south macros to raise
their read pins shortened the staging nets by 46% but cost 61 ps of setup (layout run record
Placement by unit), so the placement stays as described.

.. figure:: images/lovat_rwl_units.png
   :width: 360
   :alt: placed standard cells coloured by unit

   Placed cells by unit (``make flow-picture-units``): index blue, tracker red, read check pink,
   append unit green, mover orange, summary purple, register file cyan. Each macro has its unit's
   colour. Registers take their unit from their path, and other cells from the registers that
   they share nets with.

.. table:: Nets on the macros' pins, placed design, half perimeter

   ==================== ====== ========= ========
   macros               nets   total um  mean um
   ==================== ====== ========= ========
   index ways 0 to 3    1,068  28,955    27.1
   move queue           139    6,681     48.1
   staging pair         534    26,874    50.3
   summary buffers      278    4,348     15.6
   all, each net once   2,013  65,394    32.5
   ==================== ====== ========= ========

Every macro has a placement keep-out of 2 um around it. The two summary buffers stand two M4
pitches, 0.096 um, apart. Abutted, the lowest pin of the upper buffer would lie
0.048 um from the lower buffer's M4 obstruction, closer than the wide-metal spacing of 0.072 um.

.. table:: Pins by edge

   ====== ================================================== ====================================
   edge   interfaces in order                                signal pins
   ====== ================================================== ====================================
   west   ``rc_``, ``host_``, ``mv_``, ``sum_``, north to    74 + 295 + 67 + 67 = 503
          south
   east   ``pri_``, ``cpl_``, ``mir_``, ``crq_``, ``crt_``,  291 + 66 + 291 + 34 + 291 = 973
          north to south
   south  scan and test, clocks and resets, AHB-Lite and     34 + 4 + 95 = 133
          ``irq``, west to east
   ====== ================================================== ====================================

The west and east pins lie in the central band only, so that no port bus enters behind a macro's
back or crosses a macro, and the south pins lie in the gap between the south-west and south-east
macros. Pins use M4 and M6 on the west and east edges. The central band leaves about 70 um of edge
between the keep-outs, which gives 1,454 M4 and 1,091 M6 positions at 0.048 um and 0.064 um pitch,
so the 973 east pins take 38% of them. The return bus is 291 wires with ``crt_tuser`` and enters the
staging channel from the north, through the lowest part of the central band.

Signals route on M1 to M7. The supply grid has rails on M1 and M2, a mesh on M5 and M6, straps on M7
and its top straps on M8 and M9. The M9 straps are the block's supply pins. The macros' M4 supply
bars connect to the M5 straps that pass over them. Static IR drop is at most 2.5% on each rail, with
5 mW in each 256x128 and 3 mW in each 256x64 macro, 39 mW of macros in all. The macro figures are
the specification's, since the typical-only views give no reliable current.

Decap cells of the kit (``DECAPx1`` to ``DECAPx10``, RVT) fill the free rows of the central band and
of the clock root's area between the south-west and south-east macros, where the datapath and the
clock tree switch. They are placed after global routing and before detailed routing, so that the
router sees their first-metal shapes, and every gap keeps four free sites at each end for the
ECO's buffers. The rows elsewhere, and what the decaps leave, hold filler cells only. The kit's
Liberty gives decap cells no capacitance, so each cell's capacitance between VDD and VSS comes from
a small-signal ngspice run of the kit's transistor netlist at 1 GHz (``make flow-decap-capacitance``).

.. table:: Decap cells of the routed design

   ============ ====== ================= ================= =========
   cell         count  TT, 0.70 V, fF    SS, 0.63 V, fF    area, um2
   ============ ====== ================= ================= =========
   DECAPx10     11,367 5.359             4.647             0.321
   DECAPx6      2,608  3.248             2.820             0.204
   DECAPx4      1,812  2.191             1.906             0.146
   DECAPx2      2,981  1.134             0.991             0.087
   DECAPx1      2,152  0.560             0.489             0.058
   total        20,920 77.9 pF           67.6 pF           4,829
   ============ ====== ================= ================= =========

The figures cover the transistors and the cells' internal nets. The rail wiring and the well
junctions are not in the kit's netlists, and the decaps' leakage, 0.36 uA at TT, is not in the
power figures, which come from Liberty.

The clock enters at the south centre. Its trunk, from the root to the six root-level gates, is built
by the project's clock script on M5 to M7, and the tree builder makes the leaf trees below the
gates. On release 1.2.3's 1.0 GHz part a repeater halves the spine from the root to the hub
(`Release 1.2.3`_). Skew is at most 80 ps and insertion delay at most 350 ps over every register and macro clock
pin of clk, at the slow corner. Every register on a port path must also lie within 50 ps of the mean
arrival of its clock at every corner, so the clock script feeds the edge registers at equal depth
and aims at 40 ps. The hclk tree serves the register file from the south centre. In the routed
design the flow's clock report gives clk an insertion delay of 281 ps at the slow corner and puts
every port register within 22 ps of its clock's mean arrival at SS and 13 ps at FF.


Sizes and margins
-----------------

Round trip
~~~~~~~~~~

The replica round trip of one output runs from the clock edge on which that output's header beat
is accepted at the pins (``tvalid``, ``tready`` and ``tlast`` high) to the clock edge on which its
completion is sampled at the completion pins. It must be at most 48 x 129 - 1 = 6,191 cycles.

Tracker entries
~~~~~~~~~~~~~~~

A tracker entry is held from its allocation until offset assignment can allocate it again. The
steps are read from the RTL of release 1.1, edge by edge, for a record that waits for an entry
while the tracker is full.

.. table:: Tracker entry lifetime

   ==================================================================== ==========
   step                                                                 cycles
   ==================================================================== ==========
   allocation edge W to the first beat's handshake at the pins, at most 7
   first beat to header beat at the pins                                128
   round trip, at most                                                  6,191
   completion at the pins to the free of the entry                      2
   free of the entry to its next allocation                             6
   total                                                                6,334
   ==================================================================== ==========

The first step is 3 cycles for a host page, whose beats wait in the ingress FIFO, and for a moved
record whose first two beats were read after its offer (`Compaction mover`_). It is up to 7 cycles
for a moved record taken in the cycles right after its offer, before those reads. Each is the least
that the RTL allows, with the outputs free. A record whose offset assignment runs
while the record ahead drains waits longer for its first beat, but then the outputs set the rate
and not the tracker. The last step comes from the not-full flag, which is registered on the edge
that frees the entry. Offset assignment starts on the next edge and allocates 5 edges later
(`Append unit`_). An overflow retry that holds the index when the request arrives adds up to four
cycles to this step. It happens only after a summary delivery and is not counted. A moved record
dropped at its offset assignment holds offset assignment for 7 cycles, 5 from its request to the
answer and 2 more before the next record's request, and is not counted either. The round trips of
6,307 and 6,311 cycles below therefore hold while no moved record is dropped and no retry runs.

One record per 129 cycles therefore needs ``TRACKER_ENTRIES`` >= ceil(6,334 / 129) = 50. The plan's
estimate of 6,324 cycles, with 3 cycles for the first step and none after the free, gives the same
count. At the planned 48 entries the rate would be 6,334 / 48 = 132.0 cycles a record.

The trial synthesis sets ``TRACKER_ENTRIES`` to 50, the throughput floor. Every entry adds cells,
and even at 50 entries the routed design is larger than the planned 50,000 cells (`Size`_), so the
floor is the count nearest the plan. At 50 entries a round trip of up to 50 x 129 - 143 = 6,307
cycles still sustains the rate, or 6,311 cycles with host pages alone, which leaves 116 cycles of
margin on the specified round trip. These round trips are derived from the table. The testbench's
runs keep the round trip at 6,191 cycles and do not measure them.

The search from the registered key to the registered match vector was estimated at about 580 ps at
48 entries and 640 ps at 64, with RVT cells, before the aging derate. It is the tightest path and
the main reason the count stays at or below 64. At 50 entries the routed design meets setup in
sign-off's slack check with a worst slack of +83 ps, and hold with +5.7 ps. Both figures are
estimates where a path touches an SRAM, since the SRAM views are typical only.

Sustained rate
~~~~~~~~~~~~~~

The outputs carry one record every 129 cycles, 128 page beats and the header. At 1.0 GHz this is
7.75 million records a second. The eviction rate of 200 Gb/s of 4 KiB pages is 6.10 million pages
a second, one every 163.8 cycles, so host pages take 79% of the record slots and compaction can use
the other 21%. With both streams saturated, the arbiter's rule of four host records gives host pages
80% of the slots and moved records 20%. The sustained rate is measured as ``cycles_per_record`` in ``test=workload``,
which streams host pages and move lists at full rate with round trips of 6,191 cycles, and must be
at most 129. At this revision it measures 129.00, and 129.00 again in ``test=read_check_load``,
with read checks on every cycle.

Read-check latency
~~~~~~~~~~~~~~~~~~

The bound of 7 cycles covers the request slice, the key edge, the three search stages and the
merge, which take 5 cycles (`Read check`_). The directed run ``test=read_check_latency``, without
contention, prints ``read_check_cycles``, the longest latency seen, which must be at most 7. At this
revision it measures 5 cycles. In ``test=read_check_load`` the longest answer is 6 cycles, within
the contended bound of 11.

Segments and summary buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full rate a segment fills in 256 x 129 = 33,024 cycles. Its summary goes out once its last
record has both completions, at most 6,328 cycles after that record's offset assignment, and the
packet takes 257 beats, so a segment is delivered about 6,600 cycles after it closes. Two buffers
therefore keep the append unit from waiting for a free buffer at full rate.

Index and overflow list
~~~~~~~~~~~~~~~~~~~~~~~

With two summary buffers, at most two segments are undelivered, so at most 512 pages need an index
entry at once, against 2,048 entries. For pages spread evenly over the 512 sets, the number per set
is close to Poisson with mean 1, and a set overflows its four ways with probability 0.37%. About two
sets overflow among 512 such pages, so the overflow list of 8 entries is rarely full. Pages that
crowd into few sets fill it, which closes segments early and costs throughput but not correctness.

The length of a retry pass follows from the grant order of the lookup slot (`Lookup cluster`_). A
delivery sets every overflow entry to retry on the edge after the summary's last beat. An insert
with key edge K keeps every other insert out of the index until K+5, the edge after a retry's
removal or an offset assignment's write at K+4. With a read check waiting in every cycle, a retry
takes the slot only after waiting 8 cycles, counted while no insert holds the index, so the 8
entries take at most
8 x (8 + 5) = 104 cycles. An offset assignment goes before any retry and delays the pass by at most
5 cycles, and at most three come in any 127 cycles: one host page, since the next page's first beat
is accepted only once the page ahead has loaded beat 120 (`Append unit`_), and one moved record
from each staging page, which offers a record again only after a new return of 129 beats. A retry
of an earlier pass that holds the index when the delivery comes adds at most 4 cycles. A pass
therefore ends within 1 + 104 + 3 x 5 + 4 = 124 cycles of its delivery.

Size
~~~~

The trial synthesis, with ``TRACKER_ENTRIES`` at 50 and fine clock gates inferred below the root
gates, gives 41,563 cells, the nine macros included. Of these, 13,823 are registers and 810 are clock
gates, the 6 root gates and 804 inferred ones. An earlier trial, which allowed a fine gate on any
register enable, gave 42,614 cells at 50 entries, 44,195 at 56 and 45,726 at 64, so each entry costs
about 220 to 260 cells.

.. table:: Registers by unit, plan and trial synthesis

   ======================== ============ ============
   unit                     plan         synthesis
   ======================== ============ ============
   append unit              2,600        4,177
   tracker, 50 entries      3,750        4,260
   index                    1,700        1,369
   read check                            434
   compaction mover         1,500        1,405
   summary                  300          701
   register file            700          1,473
   reset synchronizers                   4
   total                    10,550       13,823
   ======================== ============ ============

The plan's index figure covers the read check too. The registers exceed the plan by 31%. In the
append unit, the ingress FIFO of 8 beats, each stored with its 32-bit CRC term and malformed flag,
holds 2,312 registers, and the primary and mirror output slices hold 1,160. The register file's core
half, with the fast-event counters and the core ends of the crossings, and the snapshot copy were not
in the plan, and the slow-event counters are 64 bits wide.

Layout swaps the flops for scan flops and adds port buffers, buffer trees for the 90 ps transition
limit, hold buffers and the clock tree. The routed design holds 69,176 standard cells, fill, tap and
decap cells excluded, with 10,539 um2 of cell area. Layout added 27,622 cells in all, 17,934 buffers
and 9,658 inverters among them.

The routed count therefore exceeds the plan's 50,000 cells. The registers are 3,273 more than
planned, each with its own input logic, and layout adds about three times the 9,000 cells that the
plan allowed for clock gates, buffers and scan. With 50 tracker entries, the throughput floor, the
count is as near the plan as the function allows (`Tracker entries`_), and no function has been
added or cut to reach the planned figure.


RTL freeze
----------

The RTL is frozen at commit 2b306f7, after the changes that the sign-off reports, the design
reviews, the protocol models and the testbench called for. A later change of the RTL needs a
reason from a report, a review or a failing test, and is recorded in the project's runs.


Release 1.1
-----------

Release 1.1 adds an interrupt source for horizon drops and a new revision ID. Nothing else in the
function changes.

.. table:: Changes of release 1.1

   ================================ ============================= =============================
   item                             release 1.0                   release 1.1
   ================================ ============================= =============================
   ID                               32'h4C52_0100                 32'h4C52_0110
   IRQ_STATUS bit 3                 reads 0, writes ignored       horizon drop, cleared by
                                                                  writing 1
   IRQ_ENABLE bit 3                 reads 0, writes ignored       enables bit 3 into ``irq``
   ================================ ============================= =============================

The horizon drops already reach hclk through the slow-event crossing of the DROPS_HORIZON counter,
so the register file's fabric half sets IRQ_STATUS bit 3 from that counter's registered arrival, on
the same edge on which the counter takes the drop. Every moved record dropped by the horizon sets
the bit, and no synchronizer is added. The bit follows the rules of bits 2:0, so a drop that
arrives in the cycle of a clearing write leaves it set, and ``irq`` follows one hclk cycle after it.
A fabric reset clears bit 3 of both registers, and a core reset leaves them. The change adds two
flops, bit 3 of each register, and the register file now reads ``hwdata[3]``.

From the edge on which the engine registers a drop, the core-side half takes 1 clk cycle to count
the credit and 1 more to send the toggle. The toggle passes the two-flop synchronizer within three
hclk edges, the arrival is registered on the fourth, the counter and bit 3 take it on the fifth,
and ``irq`` rises on the sixth. The latency from the drop to ``irq`` is therefore at most 2 clk and
6 hclk cycles, one hclk cycle more than for bits 2:0, whose flags are taken without the registered
arrival. A drop that queues behind earlier drops in the crossing waits up to 20 ns more for each of
them. The figures at the ports are given in the Lovat-RWL interface, Registers.

Release 1.1 is made as an ECO on release 1.0's routed database. Release 1.0's RTL, testbench and
scripts stay as they are, so that the build still makes release 1.0's database, and the RTL change
is a patch in ``eco/`` that the build applies to a copy of the sources.

ECO plan
~~~~~~~~

The ECO starts from release 1.0's final database as the build makes it, and its DEF is the start
of sign-off's frozen check. The patch is written by hand at gate level from the RTL change, and the
ECO script finds every object that it connects to by query: registers by their RTL names, ports
through the single buffer or inverter that each drives, and the fabric reset as the net at the D
pin of ``fabric_in_reset``. The patched copy is synthesized on its own as the reference for
equivalence and for the cell count, and the equivalence checker proves the ECO's netlist equal to
the patched RTL.

.. table:: Cells added by the ECO

   ================================== ===== =============================================
   function                           cells masters
   ================================== ===== =============================================
   IRQ_STATUS and IRQ_ENABLE bit 3    2     SDFHx1, clocked from the leaf net of bits 2:0
   ``hwdata[3]`` input buffer         1     BUFx2
   write decode of 0x010 and 0x014    4     AND5x1, AND4x1, NOR2x1, AND2x2
   IRQ_STATUS bit 3 next state        3     AND3x1, OA21x2, NOR2x1
   IRQ_ENABLE bit 3 next state        6     INVx1 (2), AND2x2, NAND2x1, AOI22x1, NOR2x1
   ``irq``                            2     NOR3x1, OR2x2
   read decode of 0x000, 0x010, 0x014 5     AND4x1 (2), OR5x1 (2), NOR2x1
   ID bit 4                           2     NOR2x1, AO21x1
   read data bit 3                    3     INVx1, AO22x1, AO31x2
   total                              28
   ================================== ===== =============================================

No cell of release 1.0 is removed, resized or moved. The D pins of ``irq``, ``hrdata[3]`` and
``hrdata[4]`` move to new nets, and their old next-state nets become inputs of the OR term that
adds bit 3 or the ID bit. The read terms repeat the release 1.0 qualification of a read (selected
non-sequential or sequential word read, not in fabric reset) for the byte addresses 0x000, 0x010 and
0x014, where no core-side error can occur. Every cell is an RVT cell outside the flow's
don't-use list.

Each new cell goes to the nearest free stretch of a row, within the bounding box of the register
file's flops (x 31.9 to 90.8 um, y 37.3 to 74.5 um), from the centre of the cells and pins that it
connects to. A stretch is free where only filler and decap cells stand. The register file lies in
the clock root's decap band, so most stretches are decap cells, with four filler sites at each
end. Only the filler and decap cells under a new cell are removed, and the gaps that they leave
beside it are filled again with decap cells where they fit and filler cells elsewhere. The run
record lists the decap cells removed and the capacitance lost.

Only touched nets are rerouted: the 28 new nets and the 37 nets of release 1.0 that gain or lose a
pin. These are the fabric reset, the QN nets of ``write_pending_q``, ``write_address_q[9:0]``,
``event_arrival_q[3]`` and ``irq_status_q[2]``, the buffered AHB-Lite inputs that the decode
reads (``hsel``, ``htrans[1]``, ``hready``, ``hwrite``, ``hsize``, ``haddr[11:2]``), the
``hwdata[3]`` port, the old next-state nets of the three flops, and the clock leaf and scan-enable
nets of the new flops. Their wires are removed, global routing is redone for them alone, and the
router completes them. The router may also rip up and reroute a few neighbours.

The two new flops are scan flops on fabric chain 15, after ``irq_status_q[2]``, and the chain grows
from 809 to 811 flops against 860 or 861 on the core chains, 5.8% below the longest. Their clock
pins join the leaf net that clocks bits 2:0 of the same registers, so the fabric tree gains two
sinks and no cell.

.. table:: Frozen layout kinds and the ECO's targets

   ======================================= ===============================================
   item                                     target
   ======================================= ===============================================
   ports, pins, pin order, outline          unchanged
   placement                                no start cell moved or removed
   clock tree                               unchanged except the two new sinks
   cells added                              28
   cells removed, resized, moved            0
   nets rerouted                            at most 72 (65 touched, room for neighbours)
   ======================================= ===============================================


1.2 GHz grade
-------------

Release 1.2 adds a second grade of the block: release 1.1's function, RTL and tracker size (50
entries) with the core clock at 833 ps, 1.2 GHz, signed off at the same aged grade. It is a new
implementation from synthesis in release 1.1's outline, with release 1.1's pins shape for shape,
so that a chip can put the faster grade in release 1.1's place. Release 1.1 stays the 1.0 GHz part.

.. table:: The grade against the 1.0 GHz part

   ================================== ============================ ============================
   item                               1.0 GHz part                 1.2 GHz grade
   ================================== ============================ ============================
   core clock, ``func`` modes          1,000 ps                     833 ps
   core-clock port budgets             400 to 550 ps                400 to 550 ps, unchanged
   fabric clock, shift clocks          4 ns, 10 ns                  4 ns, 10 ns
   reset and crossing bounds           1,000 ps                     833 ps
   SRAM current for the static drop    5 and 3 mW                   6 and 3.6 mW
   constraints                         ``lovat_rwl.sdc``            ``lovat_rwl_1200.sdc``
   flow configuration                  ``config.mk``                ``config_1200.mk``
   ================================== ============================ ============================

The grade's constraint file sets the functional period and sources the shared constraints, so
every other constraint, the grade's derates among them, is the 1.0 GHz part's. Its flow
configuration includes the 1.0 GHz part's and sets only the constraints and the pins. The pin
script takes every signal pin's layer, shape and place from release 1.1's routed DEF as the build
makes it, and fixes it before placement.

Path classes at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

Before the grade was built, release 1.1's routed layout was timed with the grade's constraints on
its own extraction (``make grade-classes-release-1.1``), and every endpoint below 0 ps of setup or
hold slack was sorted by unit and kind of path. At SS aged 1,307 endpoints fail, with a worst slack
of -78.2 ps. The fresh SS corner fails on 631 endpoints, at -48.3 ps, nearly all of them in the
first two classes, and hold at FF fails nowhere, since hold does not depend on the period.

.. table:: Failing endpoints of release 1.1's layout at 833 ps, ``func``, SS aged

   ========================================== ========= ========== ========
   class                                      endpoints worst, ps  TNS, ps
   ========================================== ========= ========== ========
   ``pri_tready``, ``mir_tready`` into the    621       -78.2      -32,005
   output slices' data enables
   other core-clock port paths (read-check    182       -66.2      -3,706
   counters, ``sum_tready``, completion
   offsets)
   CRC-32C terms of the ingress FIFO and      251       -75.1      -4,644
   the return check
   tracker search, key to match vector        0         +3.2       0
   tracker completions (rotating selects)     119       -69.1      -2,287
   index ways and read check                  120       -68.2      -3,273
   SRAM output paths                          0         above +50  0
   crossings between clk and hclk, 833 ps     0         above +50  0
   bound
   other logic                                14        -30.4      -145
   hold at FF, aged and fresh                 0         above +5   0
   ========================================== ========= ========== ========

The first class is the one that the 1.0 GHz part's worst path belongs to. ``pri_tready`` arrives
550 ps after the mean clock edge and selects, through a buffer tree, the load of both data
registers of its output slice, about 770 enables. At 833 ps the tree keeps 253 ps after the
uncertainty where it had 420 ps, and it used 327.

Levers
~~~~~~

Each class is taken with the levers in this order, and a later one only where a report of the
earlier ones shows the class still failing.

.. table:: Levers by class and the gain expected

   ======================= ============================================== ======================
   class                   lever                                          gain expected
   ======================= ============================================== ======================
   every class             synthesis at 833 ps, which sizes and           part of each miss
                           restructures the deep logic (CRC trees,
                           comparators) for the new clock
   every class             Vt assignment by synthesis and by the          15 to 30% of the
                           layout's timing repair: LVT at about 80% and   delay of a path that
                           SLVT at about 68% of an RVT cell's delay at    takes it, within the
                           SS, in the same footprint, so at no area       SLVT cap
   ready into the slices   placement: none, since the slices already      none
                           stand at the east edge beside their pins
   ready into the slices   clock tree: no useful skew, because the        under 20 ps
                           slices' registers are port registers, which
                           must stay within 41.6 ps (5% of 833 ps) of
                           the mean arrival, and stand within 17.6 ps
   ready into the slices   RTL, only if the first three fail: a read      the whole class
                           pointer that takes ``tready`` off the data
                           enables, as a patch of its own
   ======================= ============================================== ======================

Vt costs leakage rather than area. At TT an LVT cell leaks about 10 and an SLVT cell about 100
times as much as its RVT twin (INVx2: 98 pW, 971 pW and 10.1 nW), so 10,000 SLVT cells add about
0.1 mW to both windows of the power ratio, whose idle window drew 1.39 mW in release 1.1. Useful
skew would cost hold at FF, where the 1.0 GHz part has 5.8 ps, and is not used.

Budgets
~~~~~~~

The budgets are counted at the grade's first synthesis and held in every run of the grade.

.. table:: Budgets of the grade

   ======================== ====================== ===================== ==========================
   item                     release 1.1            first synthesis       budget
   ======================== ====================== ===================== ==========================
   cells                    41,577 synthesized,    41,509 synthesized    at most 76,000 routed
                            69,204 routed                                (limit 100,000)
   standard-cell area       8,154 um2 after the    8,183 um2 after the   at most 10,573 um2 routed,
                            scan swap, 10,542      scan swap             54% of the core with the
                            routed                                       macros
   core scan flops          12,910                 12,910                at most 13,510, 901 a
                                                                         chain
   fabric scan flops        811                    811                   811, on chain 15
   SLVT share               4.6% routed            6.3%                  at most 20%, under the cap
                                                                         of 25%
   idle over full load      0.111                  known after layout    at most 0.15
   hold buffers             4,095                  known after layout    at most 5,000
   ======================== ====================== ===================== ==========================

The area budget is the upper edge of the utilization band of 52% within 2 points, on the core of
39,086.6 um2 with 10,533.6 um2 of macros. The core flops are bounded because the fabric chain
stays at 811 flops and the 16 scan ports are frozen, so the core chains can grow to about 901
flops each before they leave the 10% balance.

Crossings
~~~~~~~~~

Every crossing bound of the grade is derived from its core period. The snapshot copy is loaded
one clk cycle before its acknowledge toggles, and the configuration's hold register and the event
data are held beside their toggles in the same way, so a wire delay of at most one core cycle keeps
each of them steady before its toggle can arrive (`Register file and crossings`_). At the grade
that cycle is 833 ps, so the ``set_max_delay -ignore_clock_latency`` bound of both directions is
833 ps. A bound of 1,000 ps, copied from the 1.0 GHz part, would let such data arrive 167 ps after
the toggle's cycle. The bound on the reset pins' wires to their synchronizers is the same period.
The hclk-domain receivers keep their 4 ns cycle, so only the first stages of clk-domain
synchronizers lose settling time at the grade, by the 167 ps of the shorter cycle. The run record
of the grade gives each synchronizer's settling time at SS aged at both grades.


As built
~~~~~~~~

The first two levers closed every class of the plan in the first layout run: synthesis at 833 ps,
with the Vt that synthesis and the layout's repair choose, gives 68,297 routed cells and
10,408.7 um2 (53.58%), fewer than release 1.1, with 8.21% SLVT cells. No placement, clock-tree or
RTL lever was used. The layout brought up a class that the plan did not list: ports whose valid
enables a root-level clock gate, ``crt_tvalid`` and ``mv_tvalid`` into the mover's gate and the
completion valids into the tracker's. The gate's clock arrives about 185 ps before the registers'
mean arrival, from which the port budgets count, so a 500 ps input keeps about 75 ps for its port
buffer, the enable's gates and the wire. The grade closes this class at +0.7 ps, and attempts at
more margin by repair margins and held port nets made it worse. The ECO stage gives a port whose
buffer the repair removed a buffer again, and repairs in rounds on fresh extractions. The run
record 1.2 GHz grade gives the attempts and the figures.


Release 1.2.1
-------------

Release 1.2.1 is a new layout of the 1.2 GHz grade with release 1.1's function, outline and pins,
on the grade's limits. It takes the class of port-fed root clock-gate enables off its 75 ps at the
cause. Its own constraint file gives the core scan ports the exact half of 833 ps, 416.5 ps,
through a variable that the shared constraints read, where the grade's integer half gave 416 ps.

Port paths into root-level gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit's ``clock_request`` is the OR of its registered busy flag and every input valid that can
change its state (`Power and clock gating`_), so a port valid reaches the enable of the unit's
root-level gate through a few gates. The gate sits on the trunk, ahead of its leaf tree, so its
clock arrives well before the registers' mean arrival, from which the port budgets count. Every
such path was listed on release 1.2's routed layout with the sign-off extraction, ``func`` at SS
aged, by ``flow/root_gate_ports.tcl``.

.. table:: Port paths into root gate enables, release 1.2's layout

   ========== ================== ========= ================== ========
   unit       port               budget,   gate clock before  slack,
                                 ps        the mean, ps       ps
   ========== ================== ========= ================== ========
   mover      ``crt_tvalid``     500       156.6              +0.7
   tracker    ``cpl_mir_valid``  500       138.1              +20.2
   tracker    ``cpl_pri_valid``  500       138.1              +21.6
   append     ``host_tvalid``    400       158.1              +48.6
   read check ``rc_req_valid``   450       114.9              +60.0
   mover      ``mv_tvalid``      400       156.6              +63.2
   ========== ================== ========= ================== ========

The index and the summary take no port into their enables. The mean register arrival here is
259.2 ps, over the 12,995 registers of clk. The ICG's setup at SS aged is about 40 ps, so the
gate's enable must settle about 200 ps before the registers' edge.

Levers
~~~~~~

Two families of lever are judged at placement and after the clock tree, each by these paths.

.. table:: Levers for the port-fed gate enables

   ==================== ================================================= =======================
   lever                change                                            gain expected
   ==================== ================================================= =======================
   clock structure      the mover's and the tracker's root gates copied   25 to 50 ps on the
                        for each region of their loads, each copy at      copied units' paths,
                        the centre of its group with a smaller tree,      none on the others
                        its trunk on M5 to M7 like the others
   RTL                  no port term in any ``clock_request``: a port     the whole class, at
                        term is dropped where a registered term covers    the cost of the moved
                        every cycle in which the port can change the      flops' idle clock
                        unit's state, or else the first presentation is
                        captured in flops on the ungated clock, which
                        wake the gate from a register
   ==================== ================================================= =======================

The RTL lever is a patch of its own on top of release 1.1's patched copy. It keeps the behaviour
at every port cycle for cycle, the ID 32'h4C52_0110 and the move list's stamp on its first beat
(`Ordering rules`_), and it must pass the locked testbench with its comparison against
``clock_request`` tied high, coverage and mutants. Once the class is lifted the next class is
``pri_tready`` and ``mir_tready`` into the output slices, at +8.1 ps on release 1.2's layout, with
the levers of the grade's plan.

Goals and budgets
~~~~~~~~~~~~~~~~~

The goals are the project's own figures, read by ``flow/goals.py`` (``make respin-goals``) from a
sign-off run's extraction and timing of ``func`` at SS aged and from the constraints as read. A
layout made a second time with one stated perturbation, a different pinned thread count, is timed
by sign-off's extraction and slack check and held to the same goals.

.. table:: Goals of release 1.2.1

   ============================================ ================== ======================
   figure                                       release 1.2        goal
   ============================================ ================== ======================
   worst port path into a root gate enable      +0.7 ps            at least +20 ps
   worst setup, ``func`` at SS aged             +0.7 ps            at least +5 ps
   core scan ports' functional budget           416 ps             416.5 ps
   hold at FF, fresh and aged                   +9.1 ps            met
   ============================================ ================== ======================

Every run keeps the grade's budgets: at most 76,000 routed cells, 10,573 um2 of standard-cell
area, 13,510 core scan flops (901 a chain) with the fabric chain at 811, SLVT at most 20%, an idle
ratio of at most 0.15 at 833 ps, at most 5,000 hold buffers, skew at most 80 ps and insertion at
most 350 ps at SS, and every port register within 41.6 ps of its clock's mean arrival at every
corner. Both levers move port registers' clock arrivals, so the last is checked in every run. A
goal missed after three attempts at the cause stands as a listed miss with its best figure.


As built
~~~~~~~~

The clock structure was judged first. Copies of the mover's and the tracker's root gates, three of
each at the centres of their loads' groups, took the class from -3.4 and -21.2 ps to -35.0 and
-47.0 ps after the clock tree, since the one enable then fans out across the die to gates that the
shorter trees did not bring much later. The lever is not used.

The RTL lever takes the class away. Two patches stand on release 1.1's copy. The first moves the
registers that take a port's first presentation onto the ungated core clock and wakes each unit
from their registered valids (`Power and clock gating`_). No registered term covered any of the six
port terms, since each unit's ready is high while it is idle and completions and stale returns
come in any cycle. The move list's stamp is still taken on the first presentation, now by a
register on the free clock. The second patch gives each output slice two entries with read and
write pointers, so ``pri_tready`` and ``mir_tready`` move only the pointer and the valid bits and
no longer select the 770 data enables of each slice. That class was the next one once the gates'
was lifted, and on a layout perturbed by one hundredth of placement density it failed by 0.4 ps
with the first patch alone.

The port registers on the free clock need more hold delay than the grade's gated ones, so the
layout of 1.2.1 repairs hold with a 5 ps margin in place of 10, and the branch balance takes a
balance buffer's measured step of 22 ps. Every root gate's enable now starts at a register, with
at least +100 ps of slack. The run record of release 1.2.1 gives the attempts, the figures and the
perturbed layout.

The plan's perturbation, a different pinned thread count, gives the same DEF, since the layout
tool's result does not depend on its thread count, so the perturbed layout changes the placement
density from 0.62 to 0.63 instead.

.. table:: Goals of release 1.2.1 as built

   ============================================ ====================== ======================
   figure                                       release run (0f99f59)  perturbed layout
   ============================================ ====================== ======================
   worst port path into a root gate enable      none; enables +100.3   none; enables +113.5
                                                ps from registers      ps from registers
   worst setup, ``func`` at SS aged             +8.5 ps                +11.4 ps
   core scan ports' functional budget           416.5 ps on 30 ports   416.5 ps on 30 ports
   hold at FF, aged and fresh                   +4.7 ps and +8.6 ps    +6.3 ps and +7.7 ps
   hold buffers                                 4,129                  4,320
   port registers from the mean arrival, SS     17.6 ps                16.3 ps
   ============================================ ====================== ======================

Every budget of the grade's table holds in the release run: 68,088 routed cells, 10,435.4 um2,
12,914 core scan flops in chains of 860 and 861 with the fabric chain at 811, SLVT 8.86%, an idle
ratio of 0.135, and skew 53.0 ps and insertion 296.0 ps at SS by the project's clock tree check.
The RTL lever's idle-power cost is 0.45 mW of standard-cell power at TT: idle power is 2.176 mW
against release 1.2's 1.725 mW, and the idle ratio 0.135 against 0.115, since the port registers
on the ungated clock toggle their clock pins while their units sleep.
The margin has moved to the ports' first registers: 759 core-clock port endpoints lie within 50 ps
of setup at SS aged, against 103 in release 1.2 (run record Release 1.2.1, Path classes before and
after).


Release 1.2.3
-------------

Release 1.2.3 changes two rules of the append unit, the segment order of the index and the
mover's first reads, and lays out both parts again, each in release 1.1's outline with its ports,
pin shapes and pin order, on its own limits. Both parts are made from one copy of the sources,
release 1.2.1's with this release's patches, so the 1.0 GHz part now also carries release 1.2.1's
RTL changes.

* The record arbiter chooses when the record ahead has loaded beat 121 and counts host records from
  the last moved record (`Append unit`_). Before, it chose as soon as the record ahead started,
  before a saturated host stream's next page could be accepted, and counted only host records
  chosen while a moved record was staged.
* A rise of enable loads the start segment only ahead of the next offset, or after a core reset
  (`Records and offsets`_).
* The index and the move checks order segments by their distance behind the head segment, and the
  eviction horizon follows the head (`Records and offsets`_, `Index`_). Before, a start far ahead
  made older segments read as newer, so their index entries could never be evicted and every move
  could be dropped by the horizon.
* The mover reads a staged record's first two beats from its offer (`Compaction mover`_). Before, a
  moved record chosen at beat 121 started 3 cycles after the record ahead ended.

The registers, ports and every other rule are unchanged, and the revision ID stays 32'h4C52_0110.

After the release, the 1.0 GHz part's layout takes an ECO of its clock trunk. Sign-off's
extraction gave the spine from the root buffer to the hub 51.75 ps at the hub's input at SS,
against 50 ps on clock nets, so the ECO stage places a repeater of the root's cell at the middle of
the spine. Every register's clock then arrives about 15 ps later at SS and 8 ps at FF, and the
port budgets, which count from the mean arrival, follow it.


Decisions beyond the plan
-------------------------

.. list-table:: Decisions and their reasons
   :header-rows: 1
   :widths: 40 60

   * - decision
     - reason
   * - Every entry of a move list carries one stamp, taken when the list's first beat is first
       presented, even before it is accepted.
     - The host's promise about applied summaries refers to the list's first beat. A stamp taken at
       each entry's acceptance can be newer than a delivery that evicted a newer write of the page,
       so an old record would pass the horizon check and be re-appended over the newer write
       (second review, case 1).
   * - The register file clears CTRL.enable when it sees a core reset.
     - The plan kept the registers through a core reset but required a restart at a new segment.
       With enable kept, the resent configuration would restart the engine at its old start offset
       and reuse offsets of records sent before the reset (second review, case 2).
   * - Once an index insert has read, no other insert reads or writes the index until it has
       written.
     - Two inserts into the two halves of one word would both read the old word, and the second
       write would erase the first one's entry (second review, case 3).
   * - The overflow list's match and offset are captured at the key edge and not masked.
     - A retry can move a page from the overflow list into the index after the key edge. The index
       was read before that write, so masking the removed overflow entry would make the read check
       miss a logged page (second review, case 4).
   * - Returns carry ``crt_tuser``, the requested offset echoed by the transport, and the mover
       tells stale returns by it.
     - Told by the header offset, a current return with one corrupted header offset would be taken
       as stale and never retire its request, which stops compaction (second review, case 5).
   * - A move dropped by the horizon is reported on the summary stream with its old offset.
     - The horizon drop is conservative and can drop a live record. Without a report the host would
       reclaim its segment and lose the page (second review, case 6).
   * - An insert takes a hit in the index first, then the page's overflow entry, then a free or
       evictable way, then a free overflow entry.
     - If a newer record went into a freed index way instead of the page's overflow entry, the stale
       overflow entry would shadow it in read checks, and its later retry would overwrite the newer
       index offset. With the overflow entry before the hit, a page in both places would keep an
       older offset in the index (Lovat-RWL protocol models, cases M3 and P4).
   * - The tracker search masks no slot freed after its key edge.
     - With freed slots masked, a read check answered logged with the index offset while the state
       at its key edge was pending, and where the page's next record was allocated on the edge of
       the free, the answer matched no state at all (Lovat-RWL protocol models, case P1).
   * - When enable falls, the record in progress is finished and the head segment is closed early.
     - The plan stopped at the next record boundary but left the open segment undelivered. Closing
       it sends its summary, so the host sees every record sent.
   * - A rise of enable loads the next offset from the start segment only if that segment is newer
       than the next offset's, or after a core reset, and start-offset changes while enabled are
       ignored.
     - A restart at slot 0 of a segment that software chose is kept where it gives no offset twice.
       A start segment at or behind the next offset would give offsets that the index, the
       overflow list, the tracker or a summary may still name, and an older one can leave entries
       that are never evictable, since eviction needs an entry older than the oldest undelivered
       segment. A change in mid-stream would break the offset order that the tracker relies on.
   * - An ingress FIFO of 8 beats follows the host port register.
     - The next page's offset assignment runs while the current record drains, so the outputs see
       no gap between records.
   * - The header layout, the CRC conventions and the treatment of malformed pages are fixed as in
       `Records and offsets`_.
     - The plan named the fields but not their positions or the CRC's bit order, which the
       transport and the host must share.
   * - The tracker's search port and the index port are granted together, one search slot a cycle.
     - A read check samples both at one key edge, which rule 5 needs, and offset assignment's
       priority then covers both ports at once.
   * - A matching return whose header offset or CRC is wrong retires its request.
     - The transport has answered the request, so waiting for another return would stop the mover.
       The error is counted and raises the interrupt.
   * - The mover matches a return by ``crt_tuser`` on its first beat, and a matching return that
       ends before beat 128 counts as stale without retiring the request.
     - After a core reset the host may request the same old offset again, and the rest of the
       return cut off by the reset then carries the same offset. Only a full return retires the
       request, so the cut-off part cannot be taken for the record.
   * - Only moved records wait while the drop-report FIFO is full.
     - Only a moved record can add a report, so host pages need not stop.
   * - The reset synchronizers' outputs follow the pins while ``test_mode`` is high.
     - Scan must control every reset directly, and the synchronizer flops are not scanned.
   * - The statistics counters of slow events are 64 bits, read as a low word that copies the high
       word into a shared shadow register.
     - A 32-bit count of records wraps in about 9 minutes at one record per 129 ns, far inside the
       block's ten-year service. The shadow gives a value of one instant from two 32-bit reads.
   * - An AHB-Lite transfer sampled while ``fabric_reset`` is still high ends with ERROR.
     - ``hresetn`` rises two or three hclk edges before the synchronized reset falls. An OKAY for a
       transfer in that gap would hide that it had no effect, and the ERROR keeps the rule that no
       port accepts a transfer while the logic behind it is in reset.
   * - The index logic lies in the central band at the mouths of the two north channels, and the
       mover's logic in the upper staging channel, not inside the channels along the pin edges.
     - The read data pins lie at the lower end of each pin edge, and the compare, insert and
       overflow logic serves all four ways. Holding the data registers in the channels overflowed
       global routing or lost setup (`Floorplan and clocking`_).
   * - Decap cells fill the free rows of the central band and the clock root's area before detailed
       routing.
     - The plan named none. The router must see their first-metal shapes, and the datapath and the
       clock root switch most.
   * - The outline is fixed in the flow's settings at the figures of RTL freeze.
     - An outline derived from each netlist would move whenever synthesis changed, and integration
       plans around it.
