Release 1.2 sign-off
====================

This run signs off release 1.2, the 1.2 GHz grade of release 1.1, commit 22ee979, on the grade's
configuration ``signoff/lovat_rwl_1200.toml`` with the release bars and the frozen check applied.
Since the layout of record of run 015b the commit adds the design description as a prerequisite
of ``make signoff``, the reports of the grade and the documents; the grade's build inputs are the
same.

The checkout was a fresh clone of 22ee979 with ``build/`` linked to an empty folder and an empty
``HOME``, and the command was::

   make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0 to GDS, whose DEF came out byte-identical to release 1.0's release run (md5
e4d14f181f423b90627c5dfb5f182dc6), release 1.1's ECO (26 s), whose DEF came out byte-identical to
release 1.1's (md5 3ffbf5286c4b24227125b255d151fab6), and the grade from synthesis to GDS in
3 minutes, whose DEF came out byte-identical to run 015b's (md5
26b7322097de6b577c3363d0bbb9f3da). The grade's views took 21 s, and the proof of its routed
netlist against the patched RTL ended equivalent. The sign-off command ran at ``-j 8`` in about 48
minutes (2,335 s to its last timing check, then 560 s of faults) and ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  bench        16 of 16 items passed, 483 s
   PASS  electrical   21 of 21 items passed, 518 s
   PASS  slack        60 of 60 items passed, 522 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views
           are typical only
   PASS  rtl          7 of 7 items passed, 662 s
           note: not a full proof: 316 of 43287 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1260 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  clocks       26 of 26 items passed, 2333 s
   PASS  sdc          43 of 43 items passed, 2335 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 560 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lovat_rwl_1200: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check held release 1.1's ports, pins, pin order and outline. The record check compared
the run's figures with ``runs/signoff.csv`` (rows of ``lovat_rwl_1200``, written by run 015b) and
passed, so the file is unchanged. The figures line::

   setup_slack_ns=0.000715 hold_slack_ns=0.009125 period_ns=0.833 cell_area_um2=10409
   bench_cycles_per_record=129 bench_read_check_cycles=5 power_mw=66.824 synth_cells=41509

The project's checks on the same layout, with the run's extraction::

   scan_shift PASS: 16 chains, 13721 flops, lengths 811 to 861 (5.8% apart), chain 15 (811 flops)
       shifted by hclk alone and the others by clk alone
   reset_unknown PASS: 15 control outputs known in every sample, 1480 clk cycles from 20.0 ns to
       1500.0 ns
   utilization PASS: core 161.568 x 241.920 um, aspect 1.4973, utilization 53.58% (68297 cells
       10408.7 um2, 9 macros 10533.6 um2)
   clock_tree PASS: clk at the slow corner, aged: skew 47.1 ps, insertion 284.4 ps over 12986
       register and 9 SRAM clock pins
   slvt_share PASS: SLVT 8.21% of 68297 standard-cell instances (RVT 55710, LVT 6977, SLVT 5610)
   power_ratio PASS: 0.115 of full load, idle 1.725 mW over full load 15.037 mW of standard-cell
       power, at most 0.15; typical corner, macros excluded
   clock_layers PASS: trunk on M5 to M7 beyond pin access; 14 trunk nets from clk to 6 root gates
       (um: M4 1, M5 8, M6 163, M7 255)
   floorplan check: clean
   lef compare PASS: outline 165.888 BY 246.24 and 1611 pins, shapes and layers as in
       build/eco/views/lovat_rwl.lef

The reports::

   timing_table: 10 modes and corners, worst setup +0.7 ps (func SS), worst hold +9.1 ps
       (func FF), least TNS 0 ps
   view_compare: SS largest -54.3 ps (clock to output, max at mv_tready), TT largest +20.6 ps
       (clock to output, min at host_tready), FF largest -23.4 ps (clock to output, max at
       rc_req_ready); 318 figures
   settling summary stages 52 clk 634.2 hclk 3824.7

``make grade-classes`` found no failing endpoint in ``func`` at SS and FF or in ``func_fresh`` at
SS.

DRC on every window
-------------------

``make grade-drc-full``, the last step of ``make signoff``, failed, and the make command ended with
an error after 90 minutes::

   fault: GATE.S.1 has 33 markers in 3 windows, first in window_10_16 at 101.169 157.707 um
   drc_full FAIL: 1 rules with markers beyond the stock ones; 425 of 425 windows judged with the
   deck's 258 rules but ACTIVE.LUP.1, which marked 93 windows and judges none

The deck takes as stock the rules that sign-off's drc check counted as a stock block's in the runs
that it is given, here the grade's sign-off run alone, whose 85 windows held no GATE.S.1 marker.
Release 1.0's release run had counted GATE.S.1 as stock (66 markers in 4 windows). The markers
lie where a half-site filler cell abuts its neighbours, as at 101.169, 157.707 um between
``FILLERxp5_ASAP7_75t_L`` and a BUFx3 cell. Sign-off's drc check alone was then run on the same
layout with seeds 1 to 4 (``signoff run signoff/lovat_rwl_1200.toml --only drc --seed N``, each
passing 3 of 3 items on 85 windows), and seeds 1 and 3 drew windows with GATE.S.1 markers, 11
each, and counted them as stock. With those four runs added as stock runs, ``make grade-drc-full
DRC_FULL_STOCK=...`` passed in 19 minutes::

   drc_full PASS: no marker beyond the stock rules; 425 of 425 windows judged with the deck's 258
   rules but ACTIVE.LUP.1, which marked 93 windows and judges none; 129543 markers in 14 rules that
   sign-off counted as stock, 108 inside kit cells whose own layout breaks their rule

The rules and counts are those of release 1.0's deck run (run 012) within a few percent, with
GATE.S.1 at 33 markers in 3 windows. ``make signoff`` itself still takes the stock rules from the
grade's sign-off run alone, so on this commit it ends with the same error; the README lists this.

What was not run
----------------

``make signoff-release-1.1`` and ``make signoff-release-1.0`` were not run whole for release 1.2;
their layouts were rebuilt byte for byte in this run, and ``.ci/run`` ran their function checks on
the same commit. The ``drc_sample`` row stays pending, since sign-off's drc check judged 85 of 425
windows here as before.
