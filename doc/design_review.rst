Lovat-RWL design review
=======================

The architecture plan was reviewed against the requirements before any design work, by working
concrete cases through it step by step and recomputing its budgets. Findings R1 to R10 came from
that review, and the plan was fixed as listed. A second review, of the plan together with the
settled micro-architecture, found the six cases S1 to S6. The fixes are described in the Lovat-RWL
specification, Decisions beyond the plan.

Each finding names the testbench runs, by their ``test`` argument, and the project's checks that
exercise its fix. At this revision every testbench run passes in the simulator and in Verilator. In
the simulator every run also passes from three random start states, and in Verilator with every
clock gate held open, with outputs equal cycle for cycle to the gated runs. Sign-off's bench check
passes 15 of 15 items, and its mutant check catches 27 of 30 mutants of the whole design and 20 of
20 of its control logic; the three survivors are equivalent by the reasoning of the run record
Mutant survivors, counter carry and the host's resend. The protocol models pass, and their
counterexamples M1 to M4 and P1 to P4 run as directed cases in ``test=model_cases``. The flow runs
to GDS, and the release run of the routed design, from a clean checkout of commit d3f6a19 with the
release bars, passed in every mode and corner, with a worst setup slack of +92.7 ps and a worst hold
slack of +5.8 ps, estimates where a path touches an SRAM (run record Release 1.0 sign-off). The
project's scan shift, clock tree, clock layer and floorplan checks passed on the same layout.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 29 8 24 24 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A record holds its tracker entry for about 6,324 cycles when round trips are just under 48 x
       129 cycles. With 48 entries the engine can then start a record only every 131.8 cycles, and
       with 32 entries every 197.6, so the 129-cycle rate is missed.
     - serious
     - Round trip defined from header beat at the pins to completion at the pins.
       ``TRACKER_ENTRIES`` >= 50, derived from the RTL's latencies (6,334 cycles with the 6 from
       an entry's free to its next allocation, case G10), set to 50 at trial synthesis.
     - ``test=workload`` with round trips of 6,191 cycles, ``cycles_per_record`` <= 129
     - passes, 129.00 cycles a record
   * - R2
     - Read checks arriving every cycle took the index port and the tracker's search port first.
       The inserts of the next offset assignment never ran, and both outputs stopped.
     - serious
     - Offset assignment has first use of the lookup slot, and a retry that has waited 8 cycles
       takes the next one. The contended read-check bound is 11 cycles.
     - ``test=read_check_load`` with read checks every cycle during host pages and move lists,
       rate and contended latency both checked, pipeline model
     - passes, 129.00 cycles a record, answers within 6 cycles
   * - R3
     - A read check matched page P in tracker slot 5. P's completion freed the slot and page Q was
       allocated there before the offset stage, which then answered pending with Q's offset for P.
     - serious
     - A slot is not written again within a search, because offset assignment waits while the
       tracker is full and allocates five or more edges after it starts. Freed slots are not
       masked, since masking them fails case P1 of the Lovat-RWL protocol models.
     - ``test=read_check_load`` with a full tracker and read checks of the head page while its
       slot frees, case P1 in ``test=model_cases``, pipeline model
     - passes
   * - R4
     - A move waited in the queue while a newer write of its page was summarized, delivered and
       evicted. Nothing held the page any more, so the old record was re-appended as the newest and
       the real newest record was later dropped as overtaken.
     - serious
     - Each move list carries a stamp. The index keeps an eviction horizon, and a move whose stamp
       is not newer than the horizon is dropped. The host applies every delivered summary before it
       sends a move list.
     - ``test=compaction`` with a newer write evicted before its move is processed, cases M1 and M2
       in ``test=model_cases``, message model with eviction
     - passes
   * - R5
     - A core reset came during a return and with completions outstanding. The rest of the old
       return was taken for the next request's, and every later move failed its check. Stale
       completions raised up to 96 interrupts and could free a new record early if offsets
       restarted at the same base.
     - serious
     - Returns are matched by ``crt_tuser``, and short or foreign returns are discarded and counted
       without retiring a request. Completions outside the offsets in flight are stale and raise no
       interrupt. The engine restarts only when enabled, at a new segment.
     - ``test=resets`` with a core reset during a return and during completions, the transport
       going on, then a full move and append, case M4 in ``test=model_cases``
     - passes
   * - R6
     - After one domain's reset the crossing toggles disagreed. An even number of configuration
       writes left the engine off while enabled, a cleared error toggle counted a phantom error, and
       two errors in consecutive cycles cancelled before the fabric clock sampled them.
     - serious
     - Receivers follow their synchronizers and act only outside either reset, toggles are cleared
       only while both domains are in reset, the configuration is resent after either reset, and
       fast events are counted in the core.
     - ``test=resets`` for each domain alone after odd and even write counts,
       ``test=reset_phases`` in each cycle of a configuration and a snapshot transfer,
       ``test=errors`` with error bursts on consecutive cycles
     - passes
   * - R7
     - The index valid bits live in the macros, which a short core reset did not clear. A read
       check in the first cycle after the reset answered logged with an offset from before it, and
       after power-on the answer was unknown.
     - serious
     - A 256-cycle sweep writes every index word invalid after the core reset, and every ready
       stays low until it ends.
     - ``test=read_check_latency`` and ``test=resets`` with a read check and a page in the first
       cycle after each core reset, every run from three random start states in the simulator, the
       ``reset_unknown`` check in four states
     - passes
   * - R8
     - With (6,100 + 75 N) / 15 core flops a chain against about 700 fabric flops, the chains stay
       within 10% only for N between 46 and 72, so the accepted range of 32 to 64 failed below 46.
     - moderate
     - Met by the floor of 50 from R1. At 50 entries the fabric domain first had 575 scan flops
       against about 860 a core chain. The slow-event counters became 64 bits wide, since a 32-bit
       count of records wraps in about nine minutes at full rate, which gave 809.
     - the ``scan_shift`` check through all 16 chains of the routed netlist, chain lengths in
       ``flow/check_floorplan.py``
     - passes, 809 to 861 flops, 6.0% apart
   * - R9
     - The 80 ps skew target allowed a port register 75 ps from its clock's mean arrival, while the
       sign-off rule holds it within 50 ps at every corner.
     - moderate
     - Port registers within 50 ps of the mean arrival at every corner. The clock script feeds the
       edge registers at equal depth and aims at 40 ps.
     - clock report of the routed design at SS and FF, sign-off port-skew items
     - passed, port registers within 22 ps of the mean arrival at SS and 13 ps at FF
   * - R10
     - With the staging pair facing each other at the south-east, the east macro's back faced the
       east edge, so the return bus from the lower east edge had to cross the macro or go about
       200 um around it.
     - moderate
     - ``crq_`` and ``crt_`` pins on the east edge just above the south band, entering the staging
       channel from the north. No port bus enters behind a macro's back.
     - ``flow/check_floorplan.py`` on the placed design for pin sides and macro orientation,
       placed picture
     - clean
   * - S1
     - With a stamp taken as each move entry was accepted, a list held back by ``mv_tready`` got
       later entries stamped after a newer write of their page had been delivered and evicted. Such
       an entry passed the horizon check and its old record was re-appended over the newer write.
     - serious
     - One stamp for the whole list, taken when its first beat is first presented.
     - ``test=compaction`` with a list held back across a delivery and eviction and one presented
       against a full move queue, case M1 in ``test=model_cases``, message model with per-entry
       stamps, which fails as it must
     - passes
   * - S2
     - A core reset kept CTRL.enable set. The configuration resent after the reset restarted the
       engine at its old start offset, reusing offsets of records sent before the reset.
     - serious
     - The register file clears CTRL.enable while it sees a core reset.
     - ``test=resets`` and ``test=reset_phases`` with core resets while enabled, each followed by
       a page that waits for the next enable, ``test=registers`` during a core reset
     - passes
   * - S3
     - Inserts into sets 2k and 2k+1, which share one index word, both read the old word. The
       second write put back the old half and erased the first insert's entry.
     - serious
     - Once an insert has read, no other insert reads or writes the index until it has written.
     - case P2 in ``test=model_cases``, with inserts into the two halves of one word, pipeline
       model
     - passes
   * - S4
     - A retry moved page P from the overflow list into the index after a read check's key edge.
       Masking the removed overflow entry left no hit, since the index had been read before the
       write, and the read check answered not indexed for a logged page.
     - serious
     - Overflow matches are captured at the key edge and not masked, and a retried entry leaves the
       list only on the edge after its index write.
     - ``test=overflow`` with read checks every cycle while a delivery starts the retries, case P3
       in ``test=model_cases``, pipeline model
     - passes
   * - S5
     - A return whose header offset was corrupted looked like a stale return. It was discarded
       without retiring its request, and the mover waited forever, which stopped compaction.
     - serious
     - The transport echoes the requested offset on ``crt_tuser``. A matching return with a bad
       header offset is a header error and retires its request.
     - ``test=compaction`` with a corrupted header offset, followed by moves that complete,
       ``test=registers`` with its interrupt
     - passes
   * - S6
     - The horizon check drops a move whenever a newer write of its page may have been evicted,
       which includes live records. The host was not told, reclaimed the segment and lost the page.
     - serious
     - A horizon drop sends a drop report with the old offset on the summary stream, and the host
       resends that move before it reclaims the segment.
     - ``test=compaction`` with horizon drops of live records, their drop reports and the host's
       resend of each dropped move, checked against the reference model
     - passes

The review also worked through cases that it found sound: the same page written twice in flight,
two summary buffers at full rate, the staging capacity of two pages, area and pin counts per edge,
the port budgets against edge registers, the one-cycle tracker search (about 580 ps at 48 entries
and 640 ps at 64 with RVT cells, estimated), the west-to-east hops, the 1.0 ns bound on crossings,
the insertion delay, static drop with M9 straps, and the aged hold derate at FF, which covers the
fresh one.

Release 1.1
-----------

Release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 3 for the horizon drops and changes the ID (Lovat-RWL
specification, Release 1.1). The change was worked through case by case before the patched
testbench was written, and each case names the run of the patched testbench that exercises it. The
patched bench also runs on five bad copies of the patched RTL (``make eco-bench-faults``, listed
with the project's bad inputs), and each case names the copy that breaks it where there is one.

.. list-table:: Cases of release 1.1
   :header-rows: 1
   :widths: 5 33 31 21 10

   * - id
     - case
     - rule
     - test or run
     - status
   * - C1
     - A horizon drop arrives at hclk in the cycle of a write of 1 to IRQ_STATUS bit 3, or one
       cycle before or after it.
     - As for bits 2:0, an event in the cycle of the clearing write leaves the bit set; an event
       one cycle earlier is cleared, one later sets the bit again.
     - ``test=irq_horizon``: 24 clearing writes at four phases of the drop against hclk and six
       delays, each told apart by reads of DROPS_HORIZON on the next two edges; bad copy
       ``eco_irq_clear_beats_event``
     - passes
   * - C2
     - A horizon drop is made while the fabric reset is asserted.
     - A fabric reset clears both registers and the slow-event counters; the event is lost, as its
       count is, and ``irq`` stays low after the reset.
     - ``test=irq_horizon``: a drop released 80 cycles into a 400 ns fabric reset, then
       IRQ_STATUS, IRQ_ENABLE and DROPS_HORIZON read 0 and enabling bit 3 leaves ``irq`` low
     - passes
   * - C3
     - A core reset comes while bit 3 is set and enabled.
     - A core reset leaves both registers, so ``irq`` stays high through it.
     - ``test=irq_horizon``: a core reset of 120 cycles with bit 3 set and enabled, registers read
       during and after it, ``irq`` watched for a fall
     - passes
   * - C4
     - The source is taken from the wrong slow event: the first RTL patch set bit 3 from the
       overtaken drops, the slow event next to it in the crossing.
     - Bit 3 follows the event that DROPS_HORIZON counts, and only that one.
     - ``test=irq_horizon`` and ``test=compaction`` (bit 3 read against DROPS_HORIZON throughout
       the compaction workload); bad copy ``eco_irq_wrong_event``
     - fixed in the patch, passes
   * - C5
     - Writes of 0 to bit 3, or of 1 to the other bits only, and IRQ_ENABLE with bit 3 alone or
       without it.
     - Only a 1 in bit 3 clears it; ``irq`` is high when bit 3 is set in both registers, one hclk
       cycle after the status or the enable changes.
     - ``test=irq_horizon``, ``test=registers`` (IRQ_ENABLE reads back 4'hF and 4'h8); bad copy
       ``eco_irq_clear_ignores_bit3``
     - passes
   * - C6
     - The latency from the drop to ``irq``, with no earlier drop still crossing.
     - At most 2 clk and 6 hclk cycles (26 ns). Bit 3 is set on the hclk edge on which
       DROPS_HORIZON counts the drop, not later.
     - ``test=irq_horizon``: from the first edge of the drop report, which trails the drop by at
       least one clk cycle, at most 1 clk and 6 hclk cycles; worst 19.87 ns; bad copy
       ``eco_irq_late_by_one_hclk``, caught by the same-edge check
     - passes
   * - C7
     - The first write after a fabric reset, which may end with ERROR, now carries bit 3 of
       IRQ_ENABLE.
     - A write that ends with ERROR has no effect; one that is taken sets bit 3 like the others.
     - ``test=resets``, whose write to IRQ_ENABLE in the first hclk cycle after a fabric reset
       now writes 4'hD and reads all four bits back
     - passes
   * - C8
     - The ID read by software that tells the releases apart.
     - ID reads 32'h4C52_0110; every other reset value is release 1.0's.
     - ``test=irq_horizon`` and ``test=registers``; the bench on release 1.0's RTL fails on the ID
     - passes

Not run: a drop that queues behind earlier drops in the crossing is not timed against its bound;
the compaction workload makes such bursts, but the bench checks bit 3 there only against the
counter it reads with it, not against a time.


1.2 GHz grade
-------------

Release 1.2 is a second grade of release 1.1 with the core clock at 833 ps, laid out anew in
release 1.1's outline with its pins (Lovat-RWL specification, 1.2 GHz grade). The request was
worked through before the grade's plan was written, and cases G1 to G5 come from that reading.
Cases G6 to G11 were found while the grade was built and signed off. Each case names the run or
check that covers it. The figures are those of the grade's record (run record 1.2 GHz grade) and
of its release run.

.. list-table:: Cases of the 1.2 GHz grade
   :header-rows: 1
   :widths: 5 33 31 21 10

   * - id
     - case
     - rule
     - test or run
     - status
   * - G1
     - Release 1.1 routes at 53.92% of a core sized for 52%, and paths with +92.7 ps at 1.0 ns
       lose 167 ps at 833 ps, so upsizing and repair buffers could leave the band.
     - Close by Vt assignment first, in the same footprints; hold the band of 52% within 2
       points, and list utilization as a miss rather than widen it.
     - ``make grade-check-utilization``: 53.58% routed, 10,408.7 um2 of cells; SLVT 8.2%
     - passes
   * - G2
     - With the port budgets kept in ps, ``pri_tready`` and ``mir_tready`` into the output slices'
       enables keep 253 ps where they used 327 ps.
     - The plan names the class and its miss (621 endpoints, -78.2 ps on release 1.1's layout).
     - sign-off's slack check in ``func`` at SS; ``make grade-classes``: 0 failing, worst +8.1 ps
     - passes
   * - G3
     - The fabric chain stays at 811 flops and the 16 scan ports are frozen, so more than about
       600 new core flops break the chains' 10% balance.
     - At most 600 core flops over release 1.1's; the grade adds none.
     - ``make grade-check-floorplan``: chains of 811 to 861 flops; ``make grade-check-scan-shift``
     - passes
   * - G4
     - The crossing bound of 1,000 ps copied into the grade's constraints lets data held beside a
       toggle arrive 167 ps after the toggle's cycle.
     - Every crossing bound follows the core period: 833 ps. The first stages of clk-domain
       synchronizers lose 167 ps of settling time.
     - sign-off's sdc, constrained and crossings checks; ``make grade-sync-settling`` and
       ``make grade-sync-settling-release-1.1``
     - passes
   * - G5
     - The testbench's round trip is fixed in cycles, 5.16 us at 833 ps against 6.19 us at
       1.0 ns, so the bench alone does not show the rate at the 1.0 GHz part's round trip.
     - The interface states the rate against the round trip in microseconds for both grades,
       derived from the tracker's formula.
     - Lovat-RWL interface, Sustained rate (derived, not simulated); ``test=workload`` at 833 ps
       measures 129 cycles a record
     - derived only
   * - G6
     - Placement's repair moved the loads of the ``crt_tvalid`` port buffer onto the port, which
       sign-off's port-buffer check fails.
     - The ECO stage gives any such port a buffer, measures setup again and repairs it.
     - sign-off's electrical check, ``port_buffers``
     - fixed, passes
   * - G7
     - ``crt_tvalid`` and ``mv_tvalid`` enable the mover's root clock gate, and the completion
       valids the tracker's, within their port budgets. The gate's clock arrives about 185 ps
       before the mean register arrival that the budgets count from, which leaves about 75 ps
       for a port buffer, two gates and the wire.
     - Closed by the implementation with no RTL change; the margin is the thinnest of the grade.
       Repair with a 20 ps margin, port nets held from the first repair and an ECO margin of
       10 ps each made it worse (run record 1.2 GHz grade). The cause is the port term in
       ``clock_request`` itself, which no layout setting moves, and copies of the root gates
       nearer their registers made it worse again. Release 1.2.1 takes every port term out of
       the root gates' enables by RTL (case H6).
     - sign-off's slack check in ``func`` at SS: worst setup +0.7 ps on this path
     - passes, thin; removed in release 1.2.1
   * - G8
     - Half of 833 ps is not a whole number of ps, and the constraints' integer arithmetic gives
       the scan ports' functional budget as 416 ps against the limits' 50%.
     - Sign-off's sdc check takes 416 ps as half the period, but the integer half rounds in the
       block's favour by 0.5 ps. Release 1.2.1 sets the exact half, 416.5 ps, in its own
       constraint file through a variable that the shared constraints read, so release 1.2
       keeps 416 ps and rebuilds byte for byte.
     - sign-off's sdc check, 43 of 43 items; release 1.2.1: ``make respin-goals``, 30 core scan
       ports at 416.5 ps
     - passes; 416.5 ps in release 1.2.1
   * - G9
     - Software reads the same ID, 32'h4C52_0110, from both grades.
     - By the request the grade keeps release 1.1's function and ID, so the grade cannot be told
       apart by a register; the interface says so.
     - none
     - open by design
   * - G10
     - Offset assignment allocates only while the tracker is not full, and the not-full flag is
       registered on the freeing edge, so an entry may be held about 5 cycles longer than the
       specification's lifetime of round trip plus 136 cycles.
     - The rate figures of the interface are rounded so that they hold for either count.
     - reading of the specification and RTL only; no run at the round trip's limit
     - not run
   * - G11
     - The pin placer places the pins anew from each netlist, so a new synthesis moves them.
     - The grade takes every signal pin's layer and shape from release 1.1's routed DEF and fixes
       it before placement.
     - sign-off's frozen check (ports, pins, pin order, outline); ``make grade-lef-compare`` and
       its bad input ``lef_clk_pin_moved``
     - passes


Release 1.2.1
-------------

Release 1.2.1 is a respin of the 1.2 GHz grade for margin on the port-fed root clock-gate
enables, with release 1.1's function, outline and pins (Lovat-RWL specification, Release 1.2.1).
Cases H1 to H5 come from the reading of the request before the work began. Cases H6 to H12 were
found while the respin was built. The figures are those of the run record Release 1.2.1 and of its
release run.

.. list-table:: Cases of release 1.2.1
   :header-rows: 1
   :widths: 5 33 31 21 10

   * - id
     - case
     - rule
     - test or run
     - status
   * - H1
     - GATE.S.1 lies where a half-site filler abuts a BUFx3, so no kit cell alone breaks it, and it
       lay in 3 of 425 windows. A sign-off sample of 85 windows misses such a rule on a new layout
       with a chance of a few percent, and the DRC deck on every window then failed.
     - The deck takes as stock the committed list ``flow/drc_stock.csv``, each rule with the run
       records whose passing sign-off drc check counted it, together with the rules that the given
       run counted. A marker of any other rule fails the deck.
     - ``make signoff-release-1.2``: the deck on every window of release 1.2's GDS passed with
       GATE.S.1 stock by the list alone; bad inputs ``drc_full_m3_spacing`` and
       ``drc_full_missing_list``. Release 1.2.1's release run: GATE.S.1 had 44 markers in 2
       windows, none in sign-off's 85, and the deck passed with it stock by the list alone.
     - passes
   * - H2
     - The budgets of a respin must be the specification's for the grade, and both levers move the
       port registers' clock arrivals, which sign-off holds within 41.6 ps of the mean.
     - Every run is held to the budgets of the grade's table; the port registers are checked in
       every run.
     - sign-off's port-skew items in the release run (17.6 ps at SS, within 41.6 ps) and in the
       perturbed layout's timing run (16.3 ps); the project's checks of the release run (cells,
       area, SLVT share, scan chains, idle ratio 0.135, skew and insertion)
     - passes
   * - H3
     - A missed ``[[goal]]`` fails sign-off, so a goal missed after three attempts could not stand
       as a listed miss, and a change of the shared constraints' half would rebuild release 1.2.
     - The goals are the project's own figures (``make respin-goals``), read from sign-off's
       extraction, slack table and constraints as read. 416.5 ps is set in release 1.2.1's own
       constraint file.
     - ``make respin-goals`` and its bad input ``goals_integer_scan_budget``; release 1.2's DEF
       rebuilt byte for byte (26b73220)
     - passes
   * - H4
     - A second layout held only to 0 ps on an unnamed extraction would pass while showing that
       the margin is placement noise.
     - The perturbed layout is timed by sign-off's extraction and slack check in a run folder of
       its own and held to the same goals.
     - the release run on 017i's layout and the perturbed layout 017j, timed by ``signoff run
       --only timing`` in a folder of its own: +8.5 and +11.4 ps of setup, +4.7 and +6.3 ps of hold
       at FF aged; ``make respin-goals`` passed on both, the enables' worst +100.3 and +113.5 ps
     - passes
   * - H5
     - A third patched copy run after the others would take CI past its 20-minute aim.
     - The function sets of the releases run side by side in the test command.
     - ``.ci/run`` in fresh clones of bb51609 and 0f99f59 passed in 15 min 51 s and 16 min 6 s,
       each beside a release run
     - passes
   * - H6
     - No registered term covers any port term of a ``clock_request``: every unit's ready is high
       while it is idle, completions have no ready, and stale returns and completions come in any
       cycle.
     - The registers that take a port's first presentation run on the ungated clock and wake the
       unit from their registered valids. The move list's stamp is still taken on first
       presentation.
     - the locked testbench on the patched copy, with ``bench-ungated``; the root gates' enables
       in ``make respin-goals`` start at registers
     - passes
   * - H7
     - Copies of a root gate nearer its registers spread one enable over the die, and the far
       copies' enables arrive later than the shorter trees gain.
     - The clock-structure lever is not used.
     - run 017b: -47.0 ps on the tracker's copies after the clock tree, against -21.2 ps without
     - not used
   * - H8
     - The port registers on the free clock need more hold delay than the gated ones did. With
       the flow's 10 ps hold margin the repair placed 6,124 hold buffers, over the budget of 5,000.
     - The hold margin of the layout is 5 ps, and sign-off's hold check at FF, fresh and aged,
       judges what is left.
     - runs 017c to 017e; sign-off's slack check at FF
     - passes
   * - H9
     - With the root-gate class lifted, ``mir_tready`` into the output slice failed by 0.4 ps on a
       layout perturbed by one hundredth of placement density, so that class's margin was
       placement noise.
     - Each output slice keeps two entries with read and write pointers, so the readies move only
       the pointer and the valid bits, as a patch of its own.
     - run 017f; runs 017i and 017j after the slice patch
     - passes
   * - H10
     - The locked testbench leaves three new mutants of the patched copy alive: ``slice_early_last``
       inverted in the append unit, a completion offset that loads in every cycle, and the output
       slice's ``busy_next`` stuck at 1, which keeps the append unit's clock on.
     - A surviving mutant needs a better test, and the design is not changed to remove one. None
       of the three changes a block output from reset, so no port test can catch them; each
       breaks a rule of the Lovat-RWL specification, Power and clock gating, which the idle-window
       check holds (release 1.2.2, J4).
     - sign-off's mutants check in release 1.2.1's release run: 28 of 30 and 18 of 20 control
       mutants caught, survivors 1 and 14 of release 1.0's draw and the control mutants 103
       (completion offset) and 105 (``slice_early_last``); ``busy_next`` from the function run of
       the patched copy. In release 1.2.2 each is planted by its own patch and caught by ``make
       check-idle-window``
     - caught in release 1.2.2
   * - H11
     - The read check's request slice now loads its first page slot only with a request, and the
       completion offsets only with their valids, so ``rc_req_valid`` and the completion valids
       reach fine gates' enables, the path kind that ``crt_tvalid`` already had.
     - Timed as port paths by sign-off.
     - sign-off's slack check in ``func`` at SS
     - passes
   * - H12
     - The layout tool gives the same DEF at 4 and at 8 threads, so a thread count does not
       perturb a layout.
     - The perturbed layout changes the placement density from 0.62 to 0.63.
     - run 017e at 4 threads: the same DEF, md5 311d13cb
     - noted


Release 1.2.2
-------------

Release 1.2.2 changes no layout. It gives both current parts Liberty models that a chip reads as
they are, holds them to flat timing with a check, and plants each surviving mutant with a test or a
proof attempt. Cases J1 to J8 come from the reading of the request before the work began. Cases J9
to J14 were found while the release was built. The figures are those of the run record Release
1.2.2.

.. list-table:: Cases of release 1.2.2
   :header-rows: 1
   :widths: 5 33 31 21 10

   * - id
     - case
     - rule
     - test or run
     - status
   * - J1
     - The models were written on the views' own SPEF, one extraction for every corner, which
       moves flat figures by up to 8.1 ps against sign-off's extraction, and the SPEF view was
       never compared with it.
     - The models, the SPEF views and the view check read the extraction of the sign-off run that
       judged the layout, one file for each corner. The check holds each SPEF view to sign-off's
       file byte for byte but for its date line.
     - ``make view-check-lovat_rwl`` and ``make view-check-lovat_rwl_1200`` in the release run
     - passes
   * - J2
     - A ``[frozen]`` table whose start is the DEF that it judges passes any layout.
     - Release 1.2.2's configuration keeps release 1.2.1's frozen table against release 1.1's
       routed DEF. Every ``make signoff*`` target holds each DEF that it rebuilt to its md5 in
       ``signoff/def_md5.csv``.
     - the frozen check of the release run; ``make def-md5-1.2.2``; bad input ``def_md5_row_moved``
       fails the step as it must (``make def-md5-fault``)
     - passes
   * - J3
     - The respin's make file applies every patch in ``respin/`` to release 1.2.1's copy, so a
       patch placed there would change what release 1.2.1 runs.
     - Release 1.2.2's patches go in ``release_1_2_2/`` and onto a copy in
       ``build/release_1_2_2/src``. ``respin/`` and release 1.2.1's configuration are unchanged,
       and ``make signoff-release-1.2.1`` runs what release 1.2.1 was signed off with. No mutant
       needed a port test, so the folder holds no patch.
     - ``make release-1.2.2-source``; ``respin/`` unchanged since 0f99f59
     - passes
   * - J4
     - Sign-off draws its mutants afresh, so a claim that it catches a named survivor could pass
       with the mutant never planted. ``busy_next`` stuck at 1 changes only a clock request.
     - Each named survivor is planted by a patch of its own as a fault of release 1.2.2's
       configuration, which names the check that must catch it. Clock-request mutants are caught
       on the workload run's idle window.
     - five ``[[fault]]`` entries in ``signoff/lovat_rwl_1_2_2.mutants.toml``, judged by the
       faults check of the release run; ``make check-idle-window-faults``
     - passes
   * - J5
     - The equivalence checker compares the SRAMs at their pins alone, so a mutant that changes
       only an SRAM pin or an unreachable state would need a test that cannot exist.
     - A mutant differs only when a counterexample from reset changes a block output and replays
       in the simulator. Proofs run from reset with the SRAM models. An undecided result is listed
       with its cause.
     - ``make mutant-proofs``: every proof of release 1.0's survivors and of ``busy_next`` ended
       undecided; no counterexample changed a block output
     - listed
   * - J6
     - The request's draft misquoted the views' figures.
     - The figures of today's views are those of the view check on sign-off's extraction.
     - run record Release 1.2.2, View check before and after
     - corrected
   * - J7
     - Some ports have no arc, and the SDC views carry no directions or bus ranges.
     - Every port that flat timing times is compared; a port without an arc on either side needs a
       reason (unread input, case analysis, the resets' hold false path). The Liberty, LEF and
       netlist views name the same ports with the same directions and bus ranges, and every
       object of each SDC view must match the netlist view.
     - the view check of both parts
     - passes
   * - J8
     - The path-class report timed the flow's own extraction, so it listed no hold endpoint within
       5 ps at FF while sign-off had +4.7 ps from ``crq_ready``.
     - The classes read the extraction of the sign-off run that judged the layout and name it.
     - ``make respin-classes``: ``func`` at FF lists ``crq_ready`` at +4.7 ps
     - passes
   * - J9
     - The model writer takes its setup and hold arcs from the session's slacks, derates
       included, but writes every clock-to-output arc as the path's delay with no derate. Design,
       instance, library-cell, net, clock and data derates, scenes and the analysis type left those
       arcs unchanged, in the layout tool and in the open timer alike.
     - Each model is written on Liberty copies whose cell delay tables carry the derate of the
       analysis that the model serves, with the constraints' derates divided by the copy's scale.
       At FF in the aged modes the clock-network cells are moved, in the session only, onto a
       clock copy at the clock derate.
     - run record Release 1.2.2, Method
     - fixed
   * - J10
     - The layout tool's timer, which writes the models, adds a delay where several inputs of some
       complex cells (``OA332x1``, ``AO32x1``, ``OA331x1``) switch together, and sign-off's timer
       does not. The AHB-Lite setup arcs are up to 23.1 ps pessimistic, and the grade's
       ``rc_req_valid`` hold arc at FF 10.4 ps, over the 10 ps bound of a core-clock port.
     - A bound still missed after three attempts at its cause is listed in ``signoff/pending``
       (``view_pessimism_clk``) with its best figure, which the view check holds. The layout tool
       has no setting for the term, and the open timer's model writer drops every derate.
     - the view check of the grade; run record Release 1.2.2, Method
     - pending, 10.4 ps
   * - J11
     - The model writer leaves the 5% net derate off the clock-to-output arcs too, and no Liberty
       copy can carry a wire's derate.
     - A bound still missed after three attempts at its cause is listed in ``signoff/pending`` with
       its best figure, which the view check holds. It is never widened.
     - the view check of both parts: 2.1 ps at ``scan_out[10]``, ``[8]`` and ``[12]`` at FF
       (``view_optimism``)
     - pending, 2.1 ps
   * - J12
     - Control survivors 103 and 105 change only ungated registers while the ports are idle, and
       their readers are masked by a valid or read only after a load with one.
     - The Lovat-RWL specification, Power and clock gating, now states that registers on the
       ungated clock load only with a transfer at their port, and the idle-window check drives the
       data lines of every input in each cycle of the idle window.
     - ``make check-idle-window-fault-completion_offset_every_cycle`` and
       ``-slice_early_last_inverted``
     - caught
   * - J13
     - Release 1.0's survivor 14 (the low staging macro's write enable stuck at 1) changes no block
       output, and its proof stays undecided, but it spends a macro write in every re-append read.
     - The specification states that each SRAM's write enable is asserted only in cycles that
       store a word. The idle-window check counts each staging macro's write enables against the
       mover's stored beats over the whole workload run.
     - ``make check-idle-window-fault-staging_write_enable_stuck``: 4,077 write enables against
       1,792 stores
     - caught
   * - J14
     - Release 1.0's survivor 18 (``page_state_q`` of page 1 held in its unused code) differs only
       in a state that no reset or transition reaches, and no simulation can reach it.
     - Listed with its cause; the design is not changed.
     - ``make mutant-proof-page_state_default_stuck``: undecided on releases 1.0 and 1.2.1
     - open

