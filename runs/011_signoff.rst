Whole sign-off from a clean checkout
====================================

This run closes the review of the routed design of 005b: the outline goal in the locked limits,
the fixed outline in the flow's settings, the bench cases for the mutant survivors, the 64-bit
counter carry and the host's resend, the placement comparison, the decap cells, the CRC written
once, the DRC sample and the project's checks as faults of the run.

The checkout was a fresh clone of commit a63bdf8 with ``build/`` linked to an empty folder and an
empty ``HOME``, and the command was the README's::

   make signoff SIGNOFF_FLAGS=--record

which ran synthesis to GDS (3 minutes at 8 threads), the hand-off views, the whole sign-off run at
``-j 8`` and ``make check-all``, in 52 minutes in all. It ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 435 s
   PASS  crossings    10 of 10 items passed, 456 s
   PASS  electrical   21 of 21 items passed, 511 s
   PASS  slack        60 of 60 items passed, 519 s
   PASS  bench        15 of 15 items passed, 526 s
   PASS  macros       11 of 11 items passed, 717 s
   PASS  rtl          7 of 7 items passed, 847 s
           note: not a full proof: 321 of 43281 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1071 s
   PASS  power        4 of 4 items passed, 1101 s
   PASS  gatesim      22 of 22 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 1346 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  clocks       26 of 26 items passed, 2083 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 501 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovat_rwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   checks: none failed

The goals now include the outline (``die_area_um2`` 40,848 against 40,800 to 40,900), and the faults
check plants the ten bad inputs of the project's checks in a copy of the project, each caught with
its failure line. Every figure of the report equals that of 005b but the static drop, which moved
by under 0.002 points, and the control mutants: the decap cells change neither the placement nor
the routing of signal nets, and the RTL change gave the same netlist.

============================================== ==================== ====================
figure                                         005b (150056e)       011 (a63bdf8)
============================================== ==================== ====================
checks passed, not applicable                  28, 6                29, 5
die area, goal 40,800 to 40,900 um2            not a goal           40,848 um2
setup slack, func at SS (aged) / fresh         +92.7 / +120.1 ps    +92.7 / +120.1 ps
hold slack, func at FF (aged) / fresh          +5.8 / +9.6 ps       +5.8 / +9.6 ps
setup and hold slack, shift at SS / FF         +646.4 / +5.8 ps     +646.4 / +5.8 ps
clock skew / latency of clk at SS              38.4 / 235.6 ps      38.4 / 235.6 ps
port registers from the mean arrival, SS       20.8 ps              20.8 ps
static drop, VDD / VSS                         0.927% / 1.017%      0.926% / 1.019%
power, test=workload at TT                     55.89 mW             55.89 mW
router and DRC violations                      0, 0                 0, 0
decap cells, capacitance at TT                 3,641 after routing  20,920, 77.9 pF
mutants caught, all / control                  27 of 30, 19 of 20   27 of 30, 20 of 20
coverage, lines / branches                     99.4% / 97.8%        99.4% / 97.8%
faults planted and caught                      none listed          10 of 10
============================================== ==================== ====================

``make check-all`` on the same layout with the run's extraction passed all seven checks::

   scan_shift PASS: 16 chains, 13719 flops, lengths 809 to 861 (6.0% apart), chain 15 (809 flops)
       shifted by hclk alone and the others by clk alone
   reset_unknown PASS: 15 control outputs known in every sample, 1480 clk cycles from 20.0 ns to
       1500.0 ns
   utilization PASS: core 161.568 x 241.920 um, aspect 1.4973, utilization 53.91% (69176 cells
       10538.6 um2, 9 macros 10533.6 um2)
   clock_tree PASS: clk at the slow corner, aged: skew 44.8 ps, insertion 282.5 ps over 12986
       register and 9 SRAM clock pins
   slvt_share PASS: SLVT 4.58% of 69176 standard-cell instances (RVT 62550, LVT 3460, SLVT 3166)
   power_ratio PASS: 0.111 of full load, idle 1.387 mW over full load 12.536 mW of standard-cell
       power, at most 0.15; typical corner, macros excluded
   clock_layers PASS: trunk on M5 to M7 beyond pin access; 14 trunk nets from clk to 6 root gates
       (um: M5 8, M6 169, M7 258), 1374 leaf nets

The routed lengths of the nets on the macros' pins (``make flow-macro-nets``) are 58,726 um over
2,010 nets, 29.2 um a net: the four index ways 22,445 um, the move queue 6,173 um, the staging pair
26,190 um and the summary buffers 3,918 um.

The same commit passed ``.ci/run`` in a fresh clone with an empty environment and ``HOME`` in 10
minutes 26 seconds: the sign-off command's lock, design, bench, coverage and mutant checks, the
backdoor counter-carry run in both simulators, and the flow through detailed placement with its
layout, floorplan, equivalence and early sign-off checks.

Open after this run
-------------------

* The DRC sample: the whole run's draw and ten seeds judged 236 of the 425 windows (55.5%), listed
  in ``signoff/pending`` as ``drc_sample`` (run 010).
* Three mutants survive, all equivalent by the reasoning and the simulations of run 006.
* The routed design has 69,176 standard-cell instances against the plan's 50,000, hold slack at FF
  is +5.8 ps, and the SRAM figures are estimates from typical-only views.
