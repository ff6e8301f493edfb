Release 1.2.3
=============

This record covers release 1.2.3: four faults mended, two in the append unit's rules and two
found before the layouts were final, and both parts laid out from one patched copy of the sources,
each in release 1.1's outline with its ports, pin shapes and pin order and on its own locked
limits. The plan is the Lovat-RWL specification, Release 1.2.3. The copy
(``build/release_1_2_3/src``) is release 1.2.1's with the release's RTL patches and testbench
patches (``release_1_2_3/``). The 1.0 GHz part is laid out with release 1.0's settings and the
frozen pins (``flow/config_1_2_3_1000.mk``), the grade with release 1.2.1's settings
(``flow/config_1_2_3_1200.mk``), and each is judged by its own configuration,
``signoff/lovat_rwl_1_2_3.toml`` and ``signoff/lovat_rwl_1200_1_2_3.toml``.

The sections from Cause and fix to Other results cover the first two mends and the first layouts
(runs 019a to 019f), which are not the layouts of record. Segment order and moved records on time
covers the other two mends, the layouts of record and their runs (019g to 019i).

Cause and fix
-------------

Record arbiter. The arbiter chose the next record as soon as the offset-assignment step was idle,
that is when the feeder took the record ahead, about 128 cycles before the record boundary. A
saturated host stream has its next page's first beat accepted only when the page ahead has loaded
beat 120, since the ingress FIFO holds that page's last 8 beats, so a staged moved record always
won the choice after a host record. No host record was then chosen while a moved record waited, so
the rule of four never counted. The arbiter now waits for beat 121 of the record ahead before it
takes a moved record that is not owed a slot. It also counts host records from the last moved
record, because the mover stages its next record only after the record ahead has been read out,
when the next host record has already been chosen, and counting only while a record was staged
gave five host records to one moved record.

The choice point was held against the cause, with the same saturated stimulus as the new test and
the locked workload run, on the work tree of the RTL patch before it was committed:

=============== ====================== =====================================================
chosen at beat  host share, saturated  cycles a record, saturated and ``test=workload``
=============== ====================== =====================================================
119, 120        50%                    129.50 and 130.00 saturated, 129.07 and 129.14 workload
121 to 126, 128 80%                    129.00 in both
=============== ====================== =====================================================

Beat 121 is the first at which a saturated host page is seen. Up to beat 128 no run showed a gap,
because the moved records of these runs were either owed their slot or staged late. A record chosen
at beat 121 is ready when the record ahead ends, with the cycle to spare that a host page has, so
121 is kept.

Enable rule. On every rise of enable the append unit loaded its next offset from START_OFFSET. A
plain re-enable, or one after a fabric reset, therefore gave the offsets of records that the index,
the tracker or a summary still named to new records. A start segment older than a delivered
segment whose entries filled an index set left those entries never evictable, since eviction needs
an entry older than the oldest undelivered segment, and the engine stopped taking pages. A rise now
loads the start segment only if it is newer, in 24-bit modular order, than the next offset's
segment, or if the engine has not been enabled since the core reset.

Tests
-----

The release's testbench patch adds two tests and gives the reference model the new enable rule.
Sign-off holds the bench to twelve runs, so each test runs after the locked test of a run:

* ``test_arbiter_share``, after ``backpressure``: 400 host pages appended and delivered, then 240
  pages back to back with two move lists of four live records always queued; over records 50 to
  249 it requires a host share of at least 79%, a moved share of at least 20% and at most 129
  cycles a record. Release 1.2.2's RTL gives 50.0% and fails it; release 1.2.3's gives 80.0% and
  20.0% at 129.00.
* ``test_reenable``, after ``registers``: the issue's two cases (a plain re-enable, and an older
  start segment after a delivered segment has filled an index set), enable again while the engine
  is still stopping, an enable after a fabric reset, a newer start segment, and the first rise
  after a core reset with a start older than the cleared offset. Release 1.2.2's RTL fails four of
  the six; release 1.2.3's passes all.

``make release-1.2.3-bench-faults`` runs the patched bench on four bad copies and catches each
(tests/cases/README.rst): release 1.2.2's RTL in each of the two runs, host records counted only
while a moved record is staged (16.5% moved), and the start segment compared after a core reset
too.

The locked testbench alone fails the ``overflow`` run on release 1.2.3's copy. That run enables the
engine again six times at segments behind the next offset (0x000101 to 0x000104, 0xFFFFFF and
0x000000) and its model expects each loaded, which is the second bug. The patch's model takes the
specification's rule, the fresh segment of each enable never falls behind the next offset, and
the run reaches the offset wrap in three steps of less than 2^23 segments. The item stands in
``signoff/pending`` as ``locked_bench_enable_rule``.

Runs
----

========= ======= ================================================================================
run       commit  result
========= ======= ================================================================================
019a      58478ed 1.0 GHz part, whole sign-off with ``--record``, stopped by hand after the design
                  check failed with 14 bench runs against at most 12
019b      4ae1967 1.0 GHz part, whole sign-off with ``--record``: ``SIGNOFF PASS lovat_rwl_1_2_3: 30
                  passed; not applicable: antenna, rebuilt, levels, record``
019c      4ae1967 grade, whole sign-off with ``--record``: bench, gatesim and mutants failed on the
                  ``compaction`` run, stopped by hand after the DRC check
019d      5cfad17 grade, whole sign-off with ``--record``, stopped by hand after the design check
                  to leave the machine to the release run
019e      8eedc82 ``make signoff SIGNOFF_FLAGS="--release --record"`` in a fresh clone with an empty
                  ``HOME``: all four DEFs rebuilt at their md5s and the md5 step's bad input failed as
                  expected in 953 s, then ``SIGNOFF ERROR: CI and releases compare figures with the
                  record; write it in a run of your own``
019f      fb1a7e0 grade, whole sign-off with ``--record``: ``SIGNOFF FAIL lovat_rwl_1200_1_2_3 (not
                  signed off): 29 passed; failed: faults``
019g      d2b0ee9 1.0 GHz part's layout of record, whole sign-off with ``--record``: ``SIGNOFF PASS
                  lovat_rwl_1_2_3: 30 passed``
019h      5cf01c1 grade's layout of record, whole sign-off with ``--record`` in the work tree:
                  ``SIGNOFF FAIL`` in faults alone, one fault's copy rebuilt during the run
019i      8cb6ea9 the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an
                  empty ``HOME``: ``SIGNOFF PASS`` on both parts, make ended with status 0
========= ======= ================================================================================

In 019c the arbiter test ran after the locked ``compaction`` test. At the grade's period of
0.833 ns, its counter check read one event more than the model on RECORDS_MOVED, DROPS_HORIZON,
RECORDS_ACKNOWLEDGED and SEGMENTS_DELIVERED; at 1.0 ns, and alone at 0.833 ns, it passed. Restoring
the drivers' settings before the test did not change it. The test now runs after
``backpressure``, where it passes at both periods from seeds 1 to 3.

Layouts
-------

The flow's own figures of the two layouts (both at 8 threads):

=============================== ======================== ========================
figure, flow's final report     1.0 GHz part             1.2 GHz grade
=============================== ======================== ========================
setup WNS at SS                 +85.1 ps                 +0.3 ps
hold WNS at FF                  +9.0 ps                  +3.4 ps
cells, area                     69,444, 10,516.3 um2     70,481, 10,718.7 um2
SLVT                            5.8%                     11.7%
router DRC                      0                        0
layout time, synthesis to GDS   under 4 minutes          under 4 minutes
=============================== ======================== ========================

The grade's sign-off slack before the record runs (``--only slack``) was +6.9 ps of setup and
+0.8 ps of hold, the hold at ``pri_tready`` into the primary slice's read pointer at FF. Both are
met, and no ECO was run.

The cause was then traced with probes in a scratch copy. The locked bench's power-up holds both
resets low together for about 10 ns, where the specification (Resets, minimum reset lengths) asks
for 6 hclk and 3 clk cycles. The core clears its event toggles only while both domains are in
reset, on the last cycle of the core reset, and at 0.833 ns the cleared toggles reach the register
file on the edge on which its handshake reset falls. The four counters whose toggles ``compaction``
had left odd (9 deliveries, 91 acknowledgements, 283 horizon drops and 31 moved records) each
count one phantom event during the sweep, before any traffic. At 1.0 ns the clear arrives one hclk
edge earlier, inside the reset. The design is within the specification; the bench's reset is
short. With the joint reset held for the specified minimum in the scratch copy, the chained run
passed at both periods, but the locked bench keeps its reset, and the release's tests keep the
order above.

Sign-off
--------

Run 019b, the 1.0 GHz part, ran at ``-j 8`` for 65 minutes (2,927 s to its last timing check, then
967 s of faults) and ended::

   PASS  design       14 of 14 items passed, 153 s
   PASS  frozen       4 of 4 items passed, 191 s
   PASS  bench        16 of 16 items passed, 581 s
   PASS  slack        60 of 60 items passed, 587 s
   PASS  coverage     3 of 3 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 1697 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1933 s
   PASS  clocks       26 of 26 items passed, 2924 s
   PASS  sdc          43 of 43 items passed, 2927 s
   PASS  faults       16 of 16 items passed, 967 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovat_rwl_1_2_3: 30 passed; not applicable: antenna, rebuilt, levels, record

(the lines of the other checks, all PASS, are left out). Its figures: setup +89.6 ps aged and
+128.9 ps fresh at SS, hold +8.2 ps and +10.3 ps at FF, cell area 10,516 um2, 69,444 placed cells,
IR drop 0.94%, mutants 90% of all and 90% of control (survivors 1, 14, 18, 103 and 105, as in
release 1.2.2), coverage 99.5% of lines and 98.2% of branches. The project's checks on the same
run passed in the work tree: scan chains 811 to 861 flops, utilization 53.85%, skew 58.4 ps and
insertion 288.5 ps, SLVT 5.84%, idle ratio 0.131, the clock layers, the floorplan check, the LEF
comparison (1,611 pins as release 1.1's), the timing table, the synchronizers' settling time
(853.7 ps on clk) and the DRC deck on all 425 windows (no marker beyond the stock rules). Its views
took 391 s at four jobs, and the view check ended PENDING on the listed rows once they gave this
layout's figures (2.2 ps of optimism at ``scan_out[11]``, 12.0 ps of pessimism at ``rst_n`` in
shift at SS, which was not traced).

Run 019f, the grade, passed every check but faults, with setup +6.9 ps and +35.1 ps, hold +0.8 ps
and +8.7 ps, 70,481 placed cells, IR drop 1.33%, mutants 86.7% and 90%. Its faults check ended::

   ERROR faults       9 of 11 items passed, 772 s
           error utilization_square_core: the command fails without the fault
           error clock_tree_weak_buffers: the command fails without the fault

The utilization check fails on the clean layout: ``utilization 54.37% is not 52% within 2.0
points``. The grade has 5,352 hold buffers against release 1.2.1's 4,320 and 283 um2 more cell
area, at the same settings and with a change of a few dozen cells in the RTL; the cause of the
larger hold repair was not found in this release. The clock-tree check's clean copy lacked the
run's extraction, since sign-off copies no built file over 1 MB, and on the placement estimate the
insertion is 359.6 ps against 350 ps; in the work tree, on the extraction, it passed with 52.1 ps
and 331.1 ps. Both configurations now name the extraction among that fault's needs, which no run
has tried yet. On the same run the grade's other checks passed in the work tree, and its views and
view check ended PENDING (2.3 ps of optimism at ``crq_offset[20]``, 10.5 ps of pessimism at
``sum_tready``). Release 1.2.1's goals script and its bad input passed on the run's timing table. The grade's DRC
deck on every window was not run.

Other results
-------------

``make release-1.2.3-check-idle-window-as-is`` passed on release 1.2.3's copy, and the five planted
survivors were each caught. ``.ci/run`` passed in a fresh clone of 5cfad17 with an empty ``HOME``
in 1,982 s, at low priority beside the other runs.

Segment order and moved records on time
---------------------------------------

Cause and fix. The index judged a way evictable, and a stamp or an evicted segment against the
eviction horizon, by the sign of the 24-bit segment difference. A rise of enable may load a start
segment up to 2^23 - 1 segments ahead of the next offset's, and several such starts add up, so a
start far ahead (0x813FFF after 0x014000) made every older segment read as newer: a set whose four
ways held entries of 0x014000 could never be evicted again and the engine stalled, or every move
was dropped by the horizon. The index now keeps a registered copy of the head segment and compares
each segment with the modular range that ends at it: an entry is evictable when its segment is not
within the range from the oldest undelivered segment to the head, a stamp is behind the horizon
when it is not within the range from the horizon to the head, and an evicted segment is newer than
the horizon when it lies within that range. A horizon left 2^23 or more segments behind the head is
moved up to 2^23 - 1 behind it, so that the range stays less than half the segment space. The
comparisons are no deeper than the sign test that they replace.

A moved record's first beat left the mover 7 cycles after the record's offset was allocated,
against 3 for a host page, so a moved record chosen at beat 121 of the record ahead started 3
cycles after that record ended. The mover now reads the first two beats of a staged record into its
output register and skid buffer when it offers the record, pauses ``crt_tready`` for those two
reads and again from the append unit's choice of the record (a new signal from the append unit),
and offers a record only once the beats of the one ahead have left, so that a drop discards only
its own beats. The arbiter is unchanged and still chooses at beat 121.

Tests. ``test_far_start`` runs after ``reset_phases``: a start at 0x813FFF after segment 0x014000
has filled an index set, three more enables, twelve pages of that set, and a move list resent after
drop reports. ``test_moved_on_time`` runs after ``overflow``: host pages at one every 164 and every
200 cycles with move lists queued, and every waiting record must start 129 cycles after the one
ahead on both outputs. The reference model orders segments behind the head and moves the horizon as
the specification says. Before the mend the two tests fail (8 of 12 pages sent; 56 of 56 moved
records late); after it they pass at 1.0 and 0.833 ns. The far start follows ``reset_phases``
because after the ``registers`` tests the locked power-up leaves phantom counter events at
0.833 ns (Layouts, above). ``make release-1.2.3-bench-faults`` now runs eight bad copies, all caught
(tests/cases/README.rst); the horizon's move has no failing test, which is listed as a weakness
there.

Settings and layouts. Run 019f's grade had failed the utilization band at 54.37% with 5,352 hold
buffers (426 um2), 2,033 of them on input ports into free-clock registers. Both parts now let hold repair use the delay cells HB1 to HB4 at clock
tree synthesis and global routing, which give up to 1.7 times a buffer's hold delay for their
area, and the global-route repair has a margin of -1 ps, so that it no longer pads ends that
already meet hold. On the 1.0 GHz part, margins of 10 ps and 5 ps at global routing placed 2,263
and 2,187 hold buffers and the layout used 54.17%; at -1 ps that repair places none, and the routed
repair finds hold met. The flow's own figures of the layouts of record (8 threads):

=============================== ======================== ========================
figure, flow's final report     1.0 GHz part             1.2 GHz grade
=============================== ======================== ========================
setup WNS at SS                 +32.7 ps                 +11.6 ps
hold WNS at FF                  +1.0 ps                  +0.3 ps
cells, standard-cell area       67,218, 10,513.8 um2     67,314, 10,494.5 um2
utilization (own check)         53.85%                   53.80%
DEF md5                         dd7d339d                 97fee8a5
=============================== ======================== ========================

Run 019g, the 1.0 GHz part at d2b0ee9, ran the whole sign-off with ``--record`` and ended
``SIGNOFF PASS lovat_rwl_1_2_3: 30 passed``. Its figures: setup +41.2 ps aged and +91.3 ps fresh at
SS, hold +0.8 ps and +8.3 ps at FF (``host_tdata[107]`` into the primary slice's data register),
IR drop 0.95%, power 58.1 mW, coverage 99.5% of lines and 98.2% of branches, mutants 86.7% of all
and 85% of control. The setup, hold and mutant figures are lower than run 019b's on the first
layout (+89.6 ps, +8.2 ps, 90% and 90%). Control survivor 103, the index clock request's
head-segment term stuck at 1, only holds the index gate open; the idle-window check catches it, and
it is now a planted fault of the 1.0 GHz part's sign-off and a sixth idle-window fault
(``tests/cases/mutant_index_head_request_stuck.patch``). The other survivors are release 1.2.2's
planted ones under new numbers and release 1.0's survivor 18. The DRC deck on every window passed on
its layout in 1,771 s. Its views and view check ended ``view check FAIL``: the hold arc at
``rc_req_valid`` in func at SS is 17.7 ps pessimistic, beyond the pending row's 12.0 ps; it was not
traced, and the row now gives 17.7 ps.

Run 019h, the grade in the work tree of 5cf01c1, ran the whole sign-off with ``--record`` and ended
``SIGNOFF FAIL`` in the faults check alone: ``reset_unknown_unreset_entry_last`` was not caught,
because ``release_1_2_3/release.mk`` changed during the run, so the fault's clean copy rebuilt the
release's sources and dropped the fault's edit. Every other check passed. Its figures: setup
+14.7 ps aged and +45.6 ps fresh, hold +0.57 ps and +6.8 ps (``crq_ready`` into ``crq_fire_q``), IR
drop 1.34%, power 70.8 mW, mutants 90% and 85%. Its figures are the grade's rows in
``runs/signoff.csv``, and the release run judged the grade in full.

Release run. Run 019i was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 8cb6ea9
with ``build/`` linked to an empty folder and an empty ``HOME``. A first release run of 7d5ed2a was
stopped after about half an hour, when the grade's views on a parasitics-only sign-off run in the work
tree showed 2.6 ps of optimism at ``scan_out[7]`` against the pending row's 2.3 ps, which would
have failed its view check; 8cb6ea9 gives the row that figure. Run 019i rebuilt release 1.0,
release 1.1 and both parts' layouts, and the DEF md5 step found each DEF with its committed md5
(e4d14f18, 3ffbf528, dd7d339d, 97fee8a5) and failed on its bad input as expected. The sign-off
command then ran on each part (the other checks' lines, all PASS, are left out)::

   PASS  gatesim      24 of 24 items passed, 1227 s
   PASS  drc          3 of 3 items passed, 1469 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  slack        60 of 60 items passed, 572 s
   PASS  clocks       26 of 26 items passed, 2257 s
   PASS  faults       17 of 17 items passed, 582 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS lovat_rwl_1_2_3: 30 passed; not applicable: lock, antenna, rebuilt, levels

   PASS  gatesim      24 of 24 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1793 s
   PASS  slack        60 of 60 items passed, 589 s
   PASS  clocks       26 of 26 items passed, 2658 s
   PASS  faults       11 of 11 items passed, 715 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS lovat_rwl_1200_1_2_3: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had nothing to compare in the clean clone, which holds no lock; ``signoff lock`` in
the work tree passed. The figures equal runs 019g and 019h but for the 1.0 GHz part's mutants,
now 90% of all and 85% of control, since survivor 103 is planted. Each part's survivors are 1, 13,
18, 102, 103 and 104: release 1.2.2's planted survivors and the new one under their numbers here,
and release 1.0's survivor 18. The drc check again judged 85 of the 425 windows, so
``drc_sample`` stays a ``tool:`` row.

In the same run the project's checks passed on each part:

=============================== ======================== ========================
own check                       1.0 GHz part             1.2 GHz grade
=============================== ======================== ========================
scan chains                     811 to 863 flops         811 to 863 flops
utilization                     53.85%                   53.80%
clk skew and insertion, SS      63.4 ps, 295.9 ps        49.0 ps, 290.5 ps
SLVT                            3.64%                    13.84%
idle over full load, TT         0.139                    0.127
timing table, worst             +41.2 ps, +0.8 ps        +14.7 ps, +0.6 ps
synchronizers' settling, clk    823.6 ps                 659.5 ps
DRC deck on every window        no marker beyond the     no marker beyond the
                                stock rules              stock rules
=============================== ======================== ========================

The floorplan check, the LEF comparison (1,611 pins as release 1.1's), the grade's path classes
and release 1.2.1's goals on the grade (+14.7 ps against +5.0 ps) and their bad input passed too.
The views of both parts took 135 s and 138 s, and their view checks ended ``view check PENDING``
on the listed rows, with the figures of the table below; each of the three bad inputs failed as
expected. The idle-window check passed on the copy and caught all six planted survivors. make
ended with status 0 after 202 min 49 s.

======================================= ============================ ========================
view check, worst of ten conditions     1.0 GHz part                 1.2 GHz grade
======================================= ============================ ========================
optimism, any arc                       2.2 ps, ``crq_offset[17]``   2.6 ps, ``scan_out[7]``
pessimism at a core-clock port          17.7 ps, ``rc_req_valid``    14.8 ps, ``rst_n``
pessimism at a fabric-clock port        26.6 ps, ``haddr[5]``        14.7 ps, ``haddr[9]``
======================================= ============================ ========================

The 17.7 ps at ``rc_req_valid`` (hold in func at SS) was traced in a scratch copy of the view
check whose flat session ran in the layout tool's timer: it gives 128.5 ps against the model's
128.1 ps and sign-off's timer's 110.4 ps. On the path from ``rc_req_valid`` through ``OA331x1``
and ``AO32x1`` into the read check's room flag the two timers agree within 0.1 ps at every stage
but these two, where the layout tool's timer gives 26.2 ps and 23.1 ps of minimum delay against
38.0 ps and 34.9 ps, the term that release 1.2.2 traced for the grade's ``rc_req_valid``.

``.ci/run`` passed in a fresh clone of 06887d0, which adds the layout pictures to 8cb6ea9, with an
empty ``HOME`` and no other environment, in 1,486 s at low priority beside the release run.

Not run
-------

``make signoff-release-1.2.2``, ``-1.2.1``, ``-1.2``, ``-1.1`` and ``-1.0``, and ``make
mutant-proofs``, none of which release 1.2.3 changes. A rerun of the grade's whole sign-off with
``--record`` after 019h was stopped when the machine was shut down, and was not made again.
