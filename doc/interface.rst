Lovat-RWL interface
===================

Lovat-RWL meets host DMA on its west edge, the RDMA transport on its east edge and the fabric's
AHB-Lite bus, the clocks, the resets and the scan controller on its south edge. The host and
transport interfaces belong to the core clock ``clk``, and the AHB-Lite slave and the interrupt to
the fabric clock ``hclk``. Every port is registered at the block edge, and no ready depends
combinationally on a valid of the same interface. A transfer on a valid/ready interface takes place
on a rising clock edge at which both are high. A source that has raised its valid keeps it high,
with its payload stable, until the transfer. The engine keeps this rule on all its outputs and
expects it on all its inputs.

Cycle counts in this document are clock edges of the port's clock. The behaviour inside the block
is specified in the Lovat-RWL specification, which this document cites by section.

The document covers releases 1.0, 1.1 and 1.2. Releases 1.0 and 1.1 differ only in the register
file, where release 1.1 has a new ID value and a fourth interrupt bit for horizon drops
(`Registers`_). Release 1.2 is a second grade of release 1.1 with a 1.2 GHz core clock (`1.2 GHz
grade`_). What this document says of release 1.1 holds for the 1.2 GHz grade too, and the 1.0 GHz
part means releases 1.0 and 1.1.


Ports
-----

The budget is the share of the clock period that lies outside the block, applied as the input or
output delay against the mean arrival of the port's clock at the block's registers, that is the
clock at the block's pin delayed by the mean insertion delay of the block's tree. In the shift modes
every port's budget is 50% of the 10 ns period.

The edge column gives the die edge and the interface's place along it, counted from the north on
the west and east edges and from the west on the south edge. The west and east interfaces lie in
the central band, between the macro bands, and the compaction ports on the east edge sit just above
the south band, so that the return bus enters the staging channel from the north. The south ports
lie between the south-west and south-east macros.

.. list-table:: Ports
   :header-rows: 1
   :widths: 17 6 7 9 9 10 42

   * - name
     - width
     - direction
     - clock
     - edge
     - budget
     - meaning
   * - ``rc_req_valid``
     - 1
     - in
     - clk
     - west, 1st
     - 450 ps
     - read-check request valid
   * - ``rc_req_ready``
     - 1
     - out
     - clk
     - west, 1st
     - 450 ps
     - read-check request accepted
   * - ``rc_req_page``
     - 36
     - in
     - clk
     - west, 1st
     - 450 ps
     - page number to check
   * - ``rc_rsp_valid``
     - 1
     - out
     - clk
     - west, 1st
     - 450 ps
     - answer valid
   * - ``rc_rsp_ready``
     - 1
     - in
     - clk
     - west, 1st
     - 450 ps
     - answer taken
   * - ``rc_rsp_status``
     - 2
     - out
     - clk
     - west, 1st
     - 450 ps
     - 2'b01 pending, 2'b10 logged, 2'b00 not indexed
   * - ``rc_rsp_offset``
     - 32
     - out
     - clk
     - west, 1st
     - 450 ps
     - offset of the answer, zero for not indexed
   * - ``host_tdata``
     - 256
     - in
     - clk
     - west, 2nd
     - 400 ps
     - page beat, byte k in bits 8k+7:8k
   * - ``host_tuser``
     - 36
     - in
     - clk
     - west, 2nd
     - 400 ps
     - page number, sampled with a page's first beat
   * - ``host_tlast``
     - 1
     - in
     - clk
     - west, 2nd
     - 400 ps
     - last beat of a page, expected on beat 128
   * - ``host_tvalid``
     - 1
     - in
     - clk
     - west, 2nd
     - 400 ps
     - beat valid
   * - ``host_tready``
     - 1
     - out
     - clk
     - west, 2nd
     - 400 ps
     - beat accepted
   * - ``mv_tdata``
     - 64
     - in
     - clk
     - west, 3rd
     - 400 ps
     - move entry, old offset in bits 31:0, bits 63:32 ignored
   * - ``mv_tlast``
     - 1
     - in
     - clk
     - west, 3rd
     - 400 ps
     - last entry of a move list
   * - ``mv_tvalid``
     - 1
     - in
     - clk
     - west, 3rd
     - 400 ps
     - entry valid
   * - ``mv_tready``
     - 1
     - out
     - clk
     - west, 3rd
     - 400 ps
     - entry accepted
   * - ``sum_tdata``
     - 64
     - out
     - clk
     - west, 4th
     - 400 ps
     - summary stream beat (`Summary stream`_)
   * - ``sum_tlast``
     - 1
     - out
     - clk
     - west, 4th
     - 400 ps
     - last beat of a packet
   * - ``sum_tvalid``
     - 1
     - out
     - clk
     - west, 4th
     - 400 ps
     - beat valid
   * - ``sum_tready``
     - 1
     - in
     - clk
     - west, 4th
     - 400 ps
     - beat taken
   * - ``pri_tdata``
     - 256
     - out
     - clk
     - east, 1st
     - 550 ps
     - record beat to the primary replica
   * - ``pri_tuser``
     - 32
     - out
     - clk
     - east, 1st
     - 550 ps
     - offset of the record, on every beat
   * - ``pri_tlast``
     - 1
     - out
     - clk
     - east, 1st
     - 550 ps
     - header beat, the 129th of a record
   * - ``pri_tvalid``
     - 1
     - out
     - clk
     - east, 1st
     - 550 ps
     - beat valid
   * - ``pri_tready``
     - 1
     - in
     - clk
     - east, 1st
     - 550 ps
     - beat taken
   * - ``cpl_pri_valid``
     - 1
     - in
     - clk
     - east, 2nd
     - 500 ps
     - primary completion, one cycle a completion
   * - ``cpl_pri_offset``
     - 32
     - in
     - clk
     - east, 2nd
     - 500 ps
     - offset of the completed record
   * - ``cpl_mir_valid``
     - 1
     - in
     - clk
     - east, 2nd
     - 500 ps
     - mirror completion, one cycle a completion
   * - ``cpl_mir_offset``
     - 32
     - in
     - clk
     - east, 2nd
     - 500 ps
     - offset of the completed record
   * - ``mir_tdata``
     - 256
     - out
     - clk
     - east, 3rd
     - 550 ps
     - record beat to the mirror replica
   * - ``mir_tuser``
     - 32
     - out
     - clk
     - east, 3rd
     - 550 ps
     - offset of the record, on every beat
   * - ``mir_tlast``
     - 1
     - out
     - clk
     - east, 3rd
     - 550 ps
     - header beat, the 129th of a record
   * - ``mir_tvalid``
     - 1
     - out
     - clk
     - east, 3rd
     - 550 ps
     - beat valid
   * - ``mir_tready``
     - 1
     - in
     - clk
     - east, 3rd
     - 550 ps
     - beat taken
   * - ``crq_valid``
     - 1
     - out
     - clk
     - east, 4th
     - 550 ps
     - compaction request valid
   * - ``crq_ready``
     - 1
     - in
     - clk
     - east, 4th
     - 550 ps
     - request taken
   * - ``crq_offset``
     - 32
     - out
     - clk
     - east, 4th
     - 550 ps
     - old offset of the record to read back
   * - ``crt_tdata``
     - 256
     - in
     - clk
     - east, 5th
     - 500 ps
     - returned record beat
   * - ``crt_tuser``
     - 32
     - in
     - clk
     - east, 5th
     - 500 ps
     - requested offset, echoed on every beat
   * - ``crt_tlast``
     - 1
     - in
     - clk
     - east, 5th
     - 500 ps
     - header beat, the 129th of a return
   * - ``crt_tvalid``
     - 1
     - in
     - clk
     - east, 5th
     - 500 ps
     - beat valid
   * - ``crt_tready``
     - 1
     - out
     - clk
     - east, 5th
     - 500 ps
     - beat accepted
   * - ``scan_en``
     - 1
     - in
     - both
     - south, 1st
     - 50%
     - scan shift enable, 0 in the functional modes
   * - ``test_mode``
     - 1
     - in
     - both
     - south, 1st
     - 50%
     - opens the clock gates and bypasses the reset synchronizers, 0 in the functional modes
   * - ``scan_in``
     - 16
     - in
     - clk, bit 15 hclk
     - south, 1st
     - 50%
     - scan chain inputs, chain 15 for the fabric-clock flops
   * - ``scan_out``
     - 16
     - out
     - clk, bit 15 hclk
     - south, 1st
     - 50%
     - scan chain outputs, low until the chains are stitched
   * - ``clk``
     - 1
     - in
     -
     - south, 2nd
     -
     - core clock, 1.0 ns (0.833 ns in the 1.2 GHz grade)
   * - ``rst_n``
     - 1
     - in
     -
     - south, 2nd
     - 1.0 ns wire bound
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - 1
     - in
     -
     - south, 2nd
     -
     - fabric clock, 4.0 ns
   * - ``hresetn``
     - 1
     - in
     -
     - south, 2nd
     - 1.0 ns wire bound
     - fabric reset, active low, asynchronous assertion
   * - ``hsel``
     - 1
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - slave select
   * - ``haddr``
     - 12
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - byte address, bits 11:2 decoded
   * - ``htrans``
     - 2
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - transfer type, bit 1 marks a transfer
   * - ``hwrite``
     - 1
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - write
   * - ``hsize``
     - 3
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - transfer size, only 3'b010 acts
   * - ``hburst``
     - 3
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - ignored
   * - ``hprot``
     - 4
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - ignored
   * - ``hmastlock``
     - 1
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - ignored
   * - ``hwdata``
     - 32
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - write data, bits 7:4 not read (7:3 in release 1.0)
   * - ``hready``
     - 1
     - in
     - hclk
     - south, 3rd
     - 1.8 ns
     - bus ready, qualifies the address phase
   * - ``hrdata``
     - 32
     - out
     - hclk
     - south, 3rd
     - 1.8 ns
     - read data
   * - ``hreadyout``
     - 1
     - out
     - hclk
     - south, 3rd
     - 1.8 ns
     - transfer done
   * - ``hresp``
     - 1
     - out
     - hclk
     - south, 3rd
     - 1.8 ns
     - 1 for ERROR
   * - ``irq``
     - 1
     - out
     - hclk
     - south, 3rd
     - 1.8 ns
     - interrupt, level, active high


Streams and handshakes
----------------------

Host pages
~~~~~~~~~~

A page is 128 beats with TLAST on the last. The page number is taken from ``host_tuser`` on the
first beat. A page with TLAST before beat 128 is padded with zero beats, and ``host_tready`` is low
while the padding is written. A page without TLAST on beat 128 is cut there, and its further beats
are accepted and discarded up to and including TLAST. Both are sent as malformed records
(Lovat-RWL specification, Records and offsets).

``host_tready`` is low at a page boundary while the engine is disabled, so no page starts while
disabled. It also falls for one cycle a record at full rate, because the outputs carry one header
beat a record.

Record outputs
~~~~~~~~~~~~~~

Each record is 129 beats on ``pri_`` and on ``mir_``: the 128 page beats, then the header beat with
TLAST. ``pri_tuser`` and ``mir_tuser`` carry the record's offset on every beat. Records leave in
offset order on both outputs. The two outputs have independent readys. Each has a slice of two
beats, and the engine advances only when both slices have room, so a stalled output stops both
after at most two beats.

Completions
~~~~~~~~~~~

A completion is one cycle of ``cpl_pri_valid`` or ``cpl_mir_valid`` with the record's offset. It has
no ready and is always taken, except during a core reset and the sweep, when it is ignored and not
counted. Each output's completions must come in the order in which its records were sent, at most
one a cycle on each, and never before the record's header beat has been taken. A record's tracker
entry is freed 2 cycles after the edge on which its second completion is sampled.

.. table:: Completion outcomes

   ================================================= ===========================================
   completion offset                                 outcome
   ================================================= ===========================================
   the output's oldest unacknowledged offset         taken
   outside the offsets in flight, or none in flight  stale, counted in SNAP_STALE_COMPLETIONS
   inside the offsets in flight, not the oldest      protocol error, counted in
   unacknowledged one                                SNAP_PROTOCOL_ERRORS, IRQ_STATUS bit 0,
                                                     otherwise ignored
   ================================================= ===========================================

The window is taken in modular order from the oldest to the newest offset in flight.

Sustained rate
~~~~~~~~~~~~~~

At full rate each output carries one record every 129 cycles, its 128 page beats and the header
beat. The round trip of an output runs from the edge on which a record's header beat is taken at
its pins to the edge on which the record's completion is sampled. Each record holds a tracker entry
from its offset assignment until 2 cycles after its second completion, and offset assignment can
allocate the entry again 6 cycles after that. The 50 entries sustain 129 cycles a record up to a
round trip that is the same number of cycles at both grades (Lovat-RWL specification, Sizes and
margins, Tracker entries). In time that round trip scales with the core period.

A longer round trip lowers the rate without harm. Offset assignment then waits for an entry to
free, so ``host_tready`` stays low for longer and staged moved records wait, and each entry that
frees lets one record go. The time per record is then the entry's lifetime divided by 50. No record
is lost or reordered, and nothing is counted as an error.

.. table:: Sustained rate against the round trip, 50 tracker entries, derived and not simulated

   ============== =========== ============================== ======== ======== ==========
   grade          round trip  case                           cycles a ns a     million
                                                             record   record   records a
                                                                               second
   ============== =========== ============================== ======== ======== ==========
   1.0 GHz part   6.19 us     testbench, 6,191 cycles        129      129      7.75
   1.0 GHz part   6.31 us     longest at 129 cycles a        129      129      7.75
                              record
   1.2 GHz grade  5.16 us     testbench, 6,191 cycles        129      107.5    9.31
   1.2 GHz grade  5.25 us     longest at 129 cycles a        129      107.5    9.31
                              record
   1.2 GHz grade  6.19 us     testbench round trip at        151.5    126.2    7.92
                              1.0 ns
   ============== =========== ============================== ======== ======== ==========

Every figure of the table is derived from the tracker entry's lifetime and the throughput formula of
the Lovat-RWL specification, Sizes and margins, whose steps are read from the RTL. The testbench's
workload run keeps its round trip at 6,191 cycles, so at each grade's own period it measures only
the 129 cycles a record of the testbench rows. The figures take a moved record's first step of 7
cycles. With host pages alone the lifetime is 4 cycles shorter, and each figure moves by at most one
in its last digit. A moved record dropped at its offset assignment holds offset assignment for 7
cycles, which the figures leave out as they leave out an overflow retry's cycles, so the longest
round trips at 129 cycles a record hold while no moved record is dropped and no retry runs. Between
5.25 us and 6.31 us the grade's time per record rises from 107.5 ns but stays below 129 ns. Beyond
6.31 us the tracker limits both grades, and the grade stays the faster at every round trip.

Read checks
~~~~~~~~~~~

A request carries a page number. The answer carries the status and the offset.

.. table:: Read-check answers

   ====== ============== =========================================================
   status name           meaning
   ====== ============== =========================================================
   2'b01  pending        the newest record of the page that lacks a completion
   2'b10  logged         the latest record of the page in an open segment, or in a
                         delivered segment whose index entry is not yet evicted
   2'b00  not indexed    neither, and the offset is zero
   ====== ============== =========================================================

Each answer gives the state of the tracker, the overflow list and the index at one clock edge after
the request handshake. Answers leave in request order. The latency of a read check is counted from
its request handshake edge to the edge after which ``rc_rsp_valid`` is high. Without contention it
is 5 cycles, and the specified bound is 7. When offset assignment or an overflow retry takes the
lookup slot, or another read check waits ahead in the two-entry request slice, it is at most 8
cycles, within the contended bound of 11. At most 8 read checks are outstanding between request
and answer handshakes. ``rc_rsp_ready`` low holds the answers back, and ``rc_req_ready`` falls once
8 are outstanding.

Move lists
~~~~~~~~~~

A move list is a run of move entries ending with TLAST. Each entry names the old offset of a record
to re-append. The engine stamps the whole list with the oldest undelivered segment in the cycle in
which the list's first beat is first presented on ``mv_tvalid``, whether or not it is accepted in
that cycle. The host must keep its move-list rule (Lovat-RWL integration notes, Host obligations).

The move queue holds 256 entries. ``mv_tready`` is registered from the queue's level and falls while
the queue holds more than 253 entries, which leaves room for the entries already in flight. Move
lists are taken and compaction requests issued whether or not the engine is enabled. Re-appends wait
for the engine to be enabled.

Compaction requests and returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``crq_offset`` names the old offset of a record. At most two requests are outstanding, one for
each staging page. The transport answers each request with a return of 129 beats, the record as it
was written, with TLAST on the header beat and the requested offset on ``crt_tuser`` on every beat.
Returns come in request order. The engine identifies a return by ``crt_tuser`` on its first beat
and checks it when its 129th beat arrives.

.. table:: Return outcomes

   =========================================================== =====================================
   return                                                      outcome
   =========================================================== =====================================
   ``crt_tuser`` differs from the oldest outstanding request   stale, discarded, counted once in
                                                               SNAP_STALE_RETURNS, the request
                                                               stays outstanding
   ``crt_tuser`` matches, TLAST before the 129th beat          discarded, counted in
                                                               SNAP_STALE_RETURNS, the request
                                                               stays outstanding
   ``crt_tuser`` matches, no TLAST on the 129th beat           header error as below, and the beats
                                                               after the 129th are discarded up to
                                                               TLAST
   ``crt_tuser`` matches, header offset differs from the       header error, counted in
   request                                                     SNAP_HEADER_ERRORS, IRQ_STATUS bit
                                                               2, request retired
   header CRC differs from the CRC of the 128 page beats       CRC error, counted in
                                                               SNAP_CRC_ERRORS, IRQ_STATUS bit 1,
                                                               request retired
   all match                                                   staged and offered for re-append
   =========================================================== =====================================

A return with both a header error and a CRC error counts as a header error only.

A staged record is re-appended if it is live, with a new offset, a new header, the same CRC and
kind moved. Otherwise it is dropped and counted in DROPS_OVERTAKEN or DROPS_HORIZON. A horizon drop
is also reported on the summary stream and, in release 1.1, sets IRQ_STATUS bit 3.

``crt_tready`` is low from the edge after the mover offers a staged record to the append unit until
the record's first two staging reads, and from the edge after the append unit chooses it until the
last of its 128 staging reads, which takes longer when the record outputs stall.

Summary stream
~~~~~~~~~~~~~~

The stream carries segment summaries and horizon drop reports, told apart by bit 63 of a packet's
first beat. Their formats and that of the summary entry are given in the Lovat-RWL specification,
Summary.

Unused bits of the first beats are zero. Segment summaries leave in segment order, each once every
record of its segment has both completions. A summary is delivered when its last beat is taken.
Only then may the index evict the segment's entries. A segment that was closed early has fewer
than 256 records, and its unused slots are never assigned. Drop reports are sent between packets
and take precedence over a waiting segment summary.


Registers
---------

The register file is an AHB-Lite slave on ``hclk`` with zero wait states. It decodes
``haddr[11:2]``, and ``haddr[1:0]`` is ignored. A transfer is taken in an address phase with
``hsel``, ``htrans[1]`` and ``hready`` high. Only 32-bit accesses act. A read or write with any
other ``hsize`` completes OKAY, a read returns zero and a write is ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 24 9 58

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 32'h4C52_0110 from release 1.1 on, 32'h4C52_0100 in release 1.0
   * - 0x004
     - CTRL
     - RW
     - bit 0 enable, cleared while a core reset is seen
   * - 0x008
     - START_OFFSET
     - RW
     - bits 31:8 start segment, bits 7:0 read 0
   * - 0x00C
     - STATUS
     - RO
     - bit 0 core in reset or sweep, bit 1 configuration in sync, bit 2 snapshot busy
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - bit 0 completion protocol error, bit 1 return CRC error, bit 2 return header error, bit 3
       horizon drop (release 1.1)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - the same bits
   * - 0x018
     - SNAPSHOT
     - WO, RO
     - a write of any value takes a snapshot, a read returns bit 0 busy
   * - 0x040
     - SNAP_READ_CHECKS
     - RO
     - read checks accepted
   * - 0x044
     - SNAP_STALE_COMPLETIONS
     - RO
     - stale completions
   * - 0x048
     - SNAP_PROTOCOL_ERRORS
     - RO
     - completion protocol errors
   * - 0x04C
     - SNAP_STALE_RETURNS
     - RO
     - stale and short returns
   * - 0x050
     - SNAP_CRC_ERRORS
     - RO
     - returns with a CRC error
   * - 0x054
     - SNAP_HEADER_ERRORS
     - RO
     - returns with a header error
   * - 0x058
     - SNAP_NEXT_OFFSET
     - RO
     - next offset of the append unit
   * - 0x05C
     - SNAP_OLDEST_UNACKED
     - RO
     - oldest offset in flight, meaningful when bits 7:0 of SNAP_OCCUPANCY are not zero
   * - 0x060
     - SNAP_OCCUPANCY
     - RO
     - bits 7:0 tracker entries, bits 11:8 overflow entries, bit 16 horizon valid
   * - 0x100, 0x104
     - RECORDS_APPENDED
     - RO
     - host records appended, low and high word
   * - 0x108, 0x10C
     - RECORDS_MOVED
     - RO
     - moved records re-appended, low and high word
   * - 0x110, 0x114
     - DROPS_OVERTAKEN
     - RO
     - moved records dropped as overtaken, low and high word
   * - 0x118, 0x11C
     - DROPS_HORIZON
     - RO
     - moved records dropped by the horizon, low and high word
   * - 0x120, 0x124
     - RECORDS_ACKNOWLEDGED
     - RO
     - records with both completions, low and high word
   * - 0x128, 0x12C
     - SEGMENTS_DELIVERED
     - RO
     - segment summaries delivered, low and high word

Every register resets to zero in a fabric reset, except ID. Every other address reads zero with
OKAY, and writes to it, or to a read-only register, are ignored. A read that follows a write to the
same register in the next transfer returns the written value.

The counters at 0x100 to 0x12C are 64 bits and live on ``hclk``, so they do not wrap in the
block's service life. A fabric reset clears them, and a core reset leaves them. Each counter has a
low word at its first address and a high word at the second. A read of a low word returns bits 31:0
and copies bits 63:32 of the same counter, as they stood at the same edge, into one shadow register
shared by the six counters. A read of any high word returns the shadow. Software reads the low word
and then the high word of one counter, with no other low-word read between them, to get the 64-bit
value of one instant. The shadow resets to zero in a fabric reset, and a low-word read with another
``hsize`` leaves it unchanged.

An event is taken into its counter at most 2 clk and 5 hclk cycles (22 ns) after the engine
registers it, and a read returns it from the next hclk edge, 2 clk and 6 hclk cycles (26 ns) after.
The crossing carries one event every 4 clk and 4 hclk cycles (20 ns) at most, so a read returns a
burst of n events in full at most 26 + 20 (n - 1) ns after its first event.

The counters at 0x040 to 0x054 are 32 bits, wrap and live on ``clk``. A core reset clears them.
A read check is counted on the second clk edge after its request handshake, a stale or
protocol-error completion on the fifth after the edge on which it is sampled, a stale or short
return on the third after its last beat, and a return with a header or CRC error on the fourth after
its 129th beat. Completions of one kind that queue, such as one on each output in the same cycle,
are counted one a cycle, each an edge after the one ahead of it. The registers at 0x040 to 0x060
show the values of the last snapshot, all taken on one clk edge. A write to SNAPSHOT sets the busy
bit, requests the copy and clears the busy bit when the copy has arrived, at most 5 clk and 4 hclk
cycles (21 ns) after the write's data phase. A SNAPSHOT write that starts a snapshot shows busy, in
SNAPSHOT and in STATUS bit 2, to a read in the next transfer. The copy is taken 3 or 4 clk cycles
after the data phase and includes every event counted before the edge on which it is taken. A
write to SNAPSHOT while busy completes OKAY and is ignored. Busy reads 0 from the cycle in which the
snapshot registers show the new copy, and a write whose data phase falls in that cycle starts the
next snapshot.

A 32-bit read of 0x040 to 0x060 or a 32-bit write to SNAPSHOT while the register file sees the core
in reset or sweep (STATUS bit 0) ends with a two-cycle ERROR response. The first cycle has
``hreadyout`` low and ``hresp`` high, and the second has both high. No snapshot is taken. The
register file's view of the core lags the core by at most 1 clk and 3 hclk cycles.

A write to CTRL or START_OFFSET is sent to the core by the configuration transfer. The core holds
the written value at most 2 hclk and 4 clk cycles (12 ns) after the write's data phase, or 6 hclk
and 8 clk cycles (32 ns) if a transfer was already in flight. STATUS bit 1 reads 1 once the core's
copy equals the registers and no transfer is in flight, at most 3 hclk cycles after the core took
the last value. On each rise of enable, the engine loads its next offset with slot 0 of the
START_OFFSET segment if that segment is newer, in 24-bit modular order, than the segment of its
next offset, or if the engine has not been enabled since the core reset. Otherwise it continues at
its next offset, so that no offset is given twice while a record at it may still be named. Any
sequence of such starts is allowed. The index and the move checks order segments by their distance
behind the segment of the next offset (Lovat-RWL specification, Records and offsets), so a start
far ahead leaves older segments older. A move whose stamp lies 2^23 - 1 or more segments behind
that segment is dropped by the horizon once a horizon exists, with a drop report. Writes to
START_OFFSET while the engine is enabled are stored but take effect only at the next rise.

IRQ_STATUS bits are set by their events and cleared by writing 1. An event that arrives in the cycle
of the clearing write leaves its bit set. ``irq`` is high when any bit is set in both IRQ_STATUS
and IRQ_ENABLE, one hclk cycle after the status. For bits 2:0 this is at most 5 clk and 5 hclk
cycles (25 ns) after the transfer that causes the event.

In release 1.1, bit 3 is set by every moved record that is dropped by the horizon, that is by every
event that DROPS_HORIZON counts, on the hclk edge on which the counter takes it. A read of
IRQ_STATUS sampled on that edge already returns the bit, and a read of DROPS_HORIZON returns the
drop from the next edge.
``irq`` therefore follows at most 2 clk and 6 hclk cycles (26 ns) after the engine registers a drop
that finds no earlier drop still crossing, and by then DROPS_HORIZON includes it. In release 1.0,
bit 3 of IRQ_STATUS and IRQ_ENABLE reads 0 and a write to it is ignored. In both releases a fabric
reset clears every bit of both registers, and a core reset leaves them.


Resets at the ports
-------------------

Both resets are asserted asynchronously and released through two-flop synchronizers, so every
effect below follows the pins by 2 or 3 edges of the clock concerned. Both clocks must run during
either reset. The minimum length of each reset, and of both together at power-on, is derived in the
Lovat-RWL specification, Resets.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 22 39 39

   * - ports
     - core reset and the sweep that follows
     - fabric reset
   * - ``host_tready``, ``mv_tready``, ``rc_req_ready``, ``crt_tready``
     - low
     - unchanged
   * - ``pri_tvalid``, ``mir_tvalid``, ``sum_tvalid``, ``rc_rsp_valid``, ``crq_valid``
     - low, records and answers in flight are abandoned
     - unchanged
   * - ``cpl_pri_valid``, ``cpl_mir_valid``
     - ignored, not counted
     - taken as usual
   * - AHB-Lite
     - core-state reads and SNAPSHOT writes end with ERROR, the rest as usual
     - ``hreadyout`` high and ``hresp`` OKAY with the bus idle from the second hclk edge on,
       whatever the start state, ``hrdata`` zero. A transfer sampled before ``fabric_reset`` falls
       ends with ERROR and has no effect
   * - ``irq``
     - unchanged
     - low
   * - registers
     - CTRL.enable cleared, the others kept, the core-side counters cleared
     - every register to its default, so enable falls

The sweep starts as ``core_reset`` falls and lasts 256 cycles. ``index_ready`` rises on the 256th
clk edge after ``core_reset`` falls, which is at most 259 edges after ``rst_n`` rises. From the next
edge on, ``rc_req_ready`` is high and completions are taken. ``mv_tready`` and ``crt_tready`` rise
one cycle later. A read check accepted on the first possible edge answers not indexed, and a
completion sampled then is stale. ``host_tready`` stays low at a page boundary until software has
enabled the engine again.

After a fabric reset, the register file takes AHB-Lite transfers from the first hclk edge after
``fabric_reset`` falls. A transfer whose address phase is sampled on an earlier edge, the first two
after ``hresetn`` rises or three if the synchronizer's first flop goes metastable, ends with the
two-cycle ERROR response of `Registers`_, and a write in it has no effect. The response settles
without the reset, so an idle bus sees OKAY from the second hclk edge after power-on, even before
``fabric_reset`` rises. The core sees the reset's end at most 1 hclk and 3 clk cycles later, and
events from then on are counted. The configuration transfer then sends enable = 0, and the engine
stops at its next record boundary.

Slow events that have not yet crossed when either reset begins are lost, at most those of the last
20 ns before it plus any backlog. In release 1.1 a horizon drop lost in this way does not set
IRQ_STATUS bit 3 either. Records in flight at a fabric reset are not affected.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one page, offset, index word,
tracker entry, overflow entry, macro or register. Where it says the order is free, the testbench
must accept either order, and the result is always one of the outcomes of a sequential order.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - read check and offset assignment of the same page
     - The answer reflects the state before or after the offset assignment, never a mixture. A
       read check whose answer is valid before a host page's first beat is accepted answers as
       before. One accepted at an edge after which ``pri_tvalid`` or ``mir_tvalid`` already shows
       the record's first beat answers pending with the new offset. In between, the order is free.
   * - two records of the same page in flight
     - Read checks answer pending with the newer offset. The index keeps the newer offset, and
       both records appear in their segments' summaries. A move of the older one is dropped as
       overtaken.
   * - read check and the completion that frees the page's entry
     - The answer is pending or logged with the same offset. The order is free.
   * - read check of a page whose older record is freed on the edge that allocates its newer record
     - The answer is pending with the older or with the newer offset. It is never logged with the
       older offset, since the page is pending at every edge.
   * - read check and an overflow retry of the same page
     - The answer is logged with the same offset, from the overflow list or the index. The order
       is free.
   * - read check and the eviction of the page's entry
     - After its segment's delivery the answer is logged with the latest offset or, once evicted,
       not indexed. The order is free.
   * - host page and moved record of the same page at one record boundary
     - The arbiter takes the host page first, unless four host records have gone since the last
       moved record. If the host page goes first, the moved record is dropped as overtaken. If the moved
       record goes first, both are appended and the host record is the newer.
   * - the same old offset named twice, in one list or in two
     - The first move that finds the record live re-appends it. The second is dropped as
       overtaken.
   * - move of a record whose page has a newer write that was delivered and evicted
     - Dropped by the horizon if the list's stamp is not newer than the horizon, with a drop
       report.
   * - primary and mirror completions of one record in one cycle
     - Both taken, and the entry is freed 2 cycles later.
   * - stale or protocol-error completions on both outputs in one cycle
     - Both counted, the counters advancing one a cycle.
   * - completion and the allocation of the same tracker slot
     - A slot is reallocated only after it has been freed, and never while a read check that
       matched it is in progress, so a read check never answers for another page.
   * - two inserts into one index word, the two halves of a word included
     - Serialized. The second reads only after the first has written, so both entries survive.
   * - overflow retry and offset assignment on one index word
     - Serialized by the same rule. Offset assignment has first use of the lookup slot, a retry
       that has waited 8 cycles takes the next one, and the index ends with the latest offset of
       each page.
   * - summary delivery and an insert
     - An insert takes the delivered segment's entries as evictable if its key edge is not before
       the edge on which the summary's last beat is taken. For a host page whose offset assignment
       starts at once, the key edge is the second after its first beat is accepted (Lovat-RWL
       specification, Append unit). The delivery's retry pass takes the overflow entries held on
       the edge after the last beat, so an entry added by an insert keyed one or two edges before
       that beat waits for the next delivery.
   * - newer record of a page that the overflow list holds
     - The overflow entry takes the new offset, or the index entry does if a retry has already
       written the page into the index. Read checks then answer with the new offset, and no older
       offset of the page is left.
   * - read check and an insert on the same index word
     - The read returns the word before or after the write, never part of both.
   * - return beat and re-append read on the staging macros
     - The return beat is written first. Reads of an offered record wait for it, and
       ``crt_tready`` is low from the edge after the offer or the choice, so no beat is lost.
   * - move-list entry and queue pop on the move-queue macro
     - The entry is written first, and the pop waits a cycle. ``mv_tready`` is not affected.
   * - summary entry write and summary delivery
     - They use different buffers and never meet.
   * - drop report and segment summary ready together
     - The drop report goes first, between packets.
   * - configuration write and core reset
     - While the register file sees the core reset, CTRL.enable is held at zero, and a write of 1
       is lost. START_OFFSET keeps a written value. After the reset the configuration is sent
       again. Software sets enable once STATUS bit 0 reads 0. A write during the sweep takes
       effect, and pages are accepted from the end of the sweep.
   * - two configuration writes in quick succession
     - The core ends with the last written values, within the bound given in `Registers`_.
   * - disable with a record in progress
     - A record whose offset assignment has started is sent in full. A page whose first beat was
       accepted but whose offset assignment has not started waits in the ingress FIFO, and
       ``host_tready`` stays low once the FIFO is full, until the engine is enabled again. The head
       segment is closed early if it holds a record.
   * - enable again while the engine is still stopping
     - The engine finishes stopping, closing the head segment early if it holds a record, then
       starts by the rule of `Registers`_ against the next offset that the close left.
   * - snapshot and core reset
     - A SNAPSHOT write during the reset or sweep ends with ERROR. A snapshot in flight when the
       reset is seen is abandoned, the busy bit clears and the snapshot registers keep their old
       values.
   * - snapshot and fabric reset
     - The snapshot is abandoned, and the snapshot registers read zero.
   * - IRQ_STATUS clear and a new event of the same bit
     - The bit stays set.
   * - counter read and a counter increment
     - The read returns the value before or after the increment. The order is free.
   * - counter increment between the low-word and the high-word read of one counter
     - The high word comes from the shadow, so the pair gives the value at the low-word read.
   * - low-word reads of two counters before a high-word read
     - The shared shadow holds the high word of the counter whose low word was read last.


1.2 GHz grade
-------------

The 1.2 GHz grade, release 1.2, runs ``clk`` at 0.833 ns in the functional modes. Its function,
registers and ID are release 1.1's, with ``TRACKER_ENTRIES`` at 50, so software sees the same
register map and ID 32'h4C52_0110 and cannot tell the grades apart by it. Its outline, pins and pin
order are release 1.1's.

Every core-clock port keeps its budget in ps (`Ports`_), because the chip's wires to the same pins
do not get shorter with the clock. ``hclk`` stays at 4.0 ns with the AHB-Lite budget of 1.8 ns, and
scan shift stays at 10 ns on both clocks with half the period on every port. The wire bound of
``rst_n`` and ``hresetn`` follows the core period and is 0.833 ns.

Cycle counts in this document hold at both grades. The times in ns given beside them are the
1.0 GHz part's. They are sums of clk and hclk cycles, and the grade's clk cycles are shorter, so
each of them is also a bound for the grade. In cycles the sustained rate and the round trip that
sustains it are the same at both grades, and in time they differ (`Sustained rate`_).
