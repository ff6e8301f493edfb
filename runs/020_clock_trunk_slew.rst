Clock trunk slew and fast-counter tests
=======================================

This record covers two changes after release 1.2.3: an ECO of the 1.0 GHz part's layout that
brings its clock trunk within the 50 ps limit on clock nets, and two tests of the fast counters
that the bench lacked. The grade's layout, the RTL and the locked testbench are unchanged.

Clock trunk
-----------

Cause. The trunk's spine runs from the root buffer above the ``clk`` pin to the hub, about 108 um
north on M7 and 10 um west on M6. Sign-off's extraction gives the net 1,668 ohm and 16.3 fF, so
its far end, ``clock_trunk_hub/A``, sees 51.75 ps at SS in every mode against the specification's
50 ps on clock nets (Lovat-RWL specification, Modes and the aged grade). Sign-off's electrical
check passed it, and the flow's ECO stage did not repair it, because the timer holds the pins of
clock buffers to the design's 90 ps rather than to the constraints' clock-path limit. The flow's
own extraction gave 47.7 ps at the same pin.

Check. ``checks/slew_limits.tcl`` (``make check-slew-limits``, part of ``check-all``) times a routed
layout on sign-off's SS extraction in ``func``, ``func_fresh``, ``shift`` and ``shift_fresh``, each
in a session of its own. It fails on any pin over Liberty's or the constraints' limits, and on any
pin of a clock net over 50 ps. Run by hand in ``func`` alone on release 1.2.3's layout (DEF
dd7d339d, a copy of run 020a's extraction), the script failed::

   fault: clock_trunk_hub/A slew 51.749 ps, limit 50.0 ps
   slew_limits FAIL: 1 pins over their limits, worst clock_trunk_hub/A 51.749 ps against 50.0 ps;
   func at the slow corner, 16839 pins on clock nets held to 50 ps, ...

Its bad input (``tests/cases/slew_limits_weak_trunk_root.sed``) makes the root an RVT ``BUFx4``;
on the placement estimate the root's output then reads 55.8 ps and the check fails with
``fault: clock_trunk_root/Y slew``.

Fix. Three ways were tried on the routed database:

=========================================== ================= =================================
change                                      slew at the hub   result
=========================================== ================= =================================
root buffer ``BUFx16f`` to ``BUFx24``       50.64 ps (sign-   still over: the wire's resistance
(timer only, sign-off's extraction)         off extraction)   sets the slew
wide-wire rule on the spine, 0.12 um on M2  under 45 ps       the router jogged the wide wire
to M5 and 0.16 um on M6 and M7 (the next    (flow)            through 16 single-cut vias and left
widths that the layers' width tables                          one Rect Only violation on M7
allow)
repeater at the middle of the spine, a      23.8 ps (flow)    routed clean; chosen
``BUFx16f`` like the root
=========================================== ================= =================================

The ECO stage now splits any one-load clock net whose load is slower than
``LOVAT_ECO_CLOCK_SLEW`` (45 ps, set for the 1.0 GHz part alone, which leaves room for the 4 ps
between the two extractions) with a repeater of its driver's cell at the middle of its ends, keeps
trunk nets on M5 to M7, and takes the port budgets again from the tree once it is rerouted. The
repeater moves the clock of every register about 15 ps later at SS and 8 ps at FF (mean arrival
over the 13,026 clk registers in the flow's extraction, 272.3 to 287.0 ps and 176.5 to 185.0 ps),
and the aged derate on the capture side then took the flow's hold slack at the input ports from
+1.0 ps to -1.0 ps, so the next round placed hold buffers on those inputs, and the cells grew from
67,218 to 68,005. Release 1.0's layout and the grade
set no target, and their DEFs stay byte for byte (e4d14f18, 97fee8a5).

Fast-counter tests
------------------

Two one-line faults passed every run of the bench at both periods: the stale-return event kept
through a core reset (the mover's reset branch without ``evt_stale_return <= 1'b0``) and the
snapshot copy loaded in every cycle but the one in which a request arrives. A third testbench
patch, ``release_1_2_3/snapshot_stale_return_tb.patch``, adds a test for each, after the locked
test of a run, and both faults are now bad copies of ``make release-1.2.3-bench-faults``:

* ``test_reset_after_return``, after ``errors``: a stale return and then a short return, with
  ``rst_n`` falling in each cycle from 3 before to 3 after the cycle of the last beat, 14 resets.
  After each reset a snapshot must give every fast counter exactly the model's count. The faulty
  copy fails with ``rst_n fell in cycle -1 from the last beat of a stale return:
  SNAP_STALE_RETURNS reads 1, expected 0``.
* ``test_snapshot_window``, after ``read_check_latency``: read checks on every cycle across 12
  SNAPSHOT writes, each copy of SNAP_READ_CHECKS held to the two counts that a copy on the third or
  fourth clk edge after the data phase allows. The faulty copy fails with ``snapshot 0 in a stream
  of read checks: SNAP_READ_CHECKS reads 57, expected 48 or 49`` (64 against 53 or 54 at 0.833 ns).

Both tests pass on the clean copy in sign-off's bench at 1.0 and 0.833 ns (16 of 16 items each)
and in the full ``make bench`` at 1.0 ns, the four-state simulator's runs included. The first fault shows
only when ``rst_n`` falls in the cycle before the last beat is taken, with the simulated
synchronizer's two edges; with a third edge the reset would have to fall a cycle earlier, where the
bench's transport, which ``rst_n`` also resets, withdraws the last beat. Every copy that the
second test saw was taken on the third edge, so the fourth-edge count is allowed but never
exercised. In the four-state simulator the first fault gave no unknown at the ports after power-up.

Runs
----

========= ======================= ==========================================================================
run       commit                  result
========= ======================= ==========================================================================
020a      24898de                 1.0 GHz part as released (DEF dd7d339d), ``--only slack,electrical``:
                                  setup +41.2 ps, hold +0.8 ps, electrical passed; its SS extraction gives
                                  51.75 ps at ``clock_trunk_hub/A``
020b      work tree before        layout after the ECO (DEF 6470fea0), ``--only slack,electrical``: setup
          5e46935                 +36.7 ps, hold +5.9 ps
020c      work tree before        grade (DEF 97fee8a5), ``--only slack,electrical``: setup +14.7 ps, hold
          5e46935                 +0.6 ps; ``slew_limits`` passes on its extraction
020d      a5f27ae                 1.0 GHz part after the ECO, whole sign-off with ``--record``, in the work
                                  tree: ``SIGNOFF PASS lovat_rwl_1_2_3: 30 passed; not applicable: antenna,
                                  rebuilt, levels, record``
========= ======================= ==========================================================================

Run 020d ran at ``-j 8`` for 61 minutes and ended::

   PASS  bench        16 of 16 items passed, 564 s
   PASS  electrical   21 of 21 items passed, 585 s
   PASS  slack        60 of 60 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 987 s
   PASS  gatesim      24 of 24 items passed, 1759 s
   PASS  drc          3 of 3 items passed, 1954 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2149 s
   PASS  clocks       26 of 26 items passed, 2943 s
   PASS  faults       17 of 17 items passed, 739 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovat_rwl_1_2_3: 30 passed; not applicable: antenna, rebuilt, levels, record

The other checks' lines, all PASS, are left out. The mutants check gave 86.7% of all (26 of 30)
and 85% of control (17 of 20), with survivors 1, 10, 13, 18, 102, 103 and 104, as in run 019g; run
019i gave 90% of all, without survivor 10.

Results
-------

=========================================== ======================== ========================
figure, 1.0 GHz part                        as released (019i, 020a) after the ECO (020d)
=========================================== ======================== ========================
slew at ``clock_trunk_hub/A``, SS           51.75 ps                 under 50 ps, every clock
                                                                     pin (own check)
setup slack, ``func`` at SS, aged and fresh +41.2 ps, +91.3 ps       +36.7 ps, +77.7 ps
hold slack, ``func`` at FF, aged and fresh  +0.8 ps, +8.3 ps         +5.9 ps, +9.6 ps
worst setup path                            not read                 ``rc_req_valid`` into the
                                                                     read check's queue
worst hold path at FF                       ``host_tdata[107]`` into ``hwdata[22]`` into the
                                            the primary slice        register file's start
                                                                     segment
mean arrival of clk, ``func`` at SS and FF  not read                 258.6 ps and 168.6 ps
clk skew and insertion, SS (own check)      63.4 ps, 295.9 ps        63.4 ps, 309.9 ps
clk skew, SS, sign-off                      35.0 ps                  35.0 ps
port registers from the mean arrival, SS    14.6 ps                  14.6 ps
standard-cell instances and area (flow)     67,218, 10,513.8 um2     68,005, 10,555.9 um2
utilization (own check)                     53.85%                   53.96%
SLVT share (own check)                      3.64%                    3.60%
idle over full-load power, TT (own check)   0.139                    0.139
static IR drop, worst rail                  0.95%                    0.95%
coverage, lines and branches                99.5%, 98.2%             99.5%, 98.2%
view check, worst optimism and core-clock   2.2 ps, 17.7 ps          2.0 ps, 17.8 ps
pessimism
synchronizer settling, least, clk           not read                 803.2 ps
DEF md5                                     dd7d339d                 6470fea0
=========================================== ======================== ========================

Every own check of ``check-all`` passed on the new layout, the floorplan check was clean, and the
LEF abstract is release 1.1's (1,611 pins). The views were written again from run 020d's
extraction, and the view check ended ``PENDING`` on its two listed rows after the pending row of
the core-clock pessimism took the new 17.8 ps at ``rc_req_valid``; it had failed against the
earlier 17.7 ps. The DRC deck on every window
judged 425 of 425 windows of the new layout and found no marker beyond the stock rules. Its bad
inputs, the underated views and the dropped pin, failed as expected.

``.ci/run`` passed on fa18d0d, whose code is that of this record, in a fresh clone with an empty
``HOME`` and no other environment, in 2,004 s at low priority beside the DRC deck. In the same
clone, ``make release-1.2.3-final def-md5-1.2.3`` then rebuilt release 1.0's, release 1.1's and
both parts' DEFs, each with its committed md5 (e4d14f18, 3ffbf528, 6470fea0, 97fee8a5), in 516 s.

Not run: a release run from a clean checkout, the grade's sign-off with the new tests (its bench
runs them at 0.833 ns in CI), and the sign-off of releases before 1.2.3.
