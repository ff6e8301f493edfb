Release 1.2.3
=============

This record covers release 1.2.3: two function bugs mended in the append unit, and both parts laid
out once more from one patched copy of the sources, each in release 1.1's outline with its ports,
pin shapes and pin order and on its own locked limits. The plan is the Lovat-RWL specification,
Release 1.2.3. The copy (``build/release_1_2_3/src``) is release 1.2.1's with the release's RTL
patch and testbench patch (``release_1_2_3/``). The 1.0 GHz part is laid out with release 1.0's
settings and the frozen pins (``flow/config_1_2_3_1000.mk``), the grade with release 1.2.1's
settings, and each is judged by its own configuration, ``signoff/lovat_rwl_1_2_3.toml`` and
``signoff/lovat_rwl_1200_1_2_3.toml``.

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

Not run
-------

The release run of release 1.2.3; ``make signoff-release-1.2.2``, ``-1.2.1``, ``-1.2``, ``-1.1`` and
``-1.0``; the grade's DRC deck on every window; ``make mutant-proofs``.
