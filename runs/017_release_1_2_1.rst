Release 1.2.1
=============

This record covers the respin of the 1.2 GHz grade for margin on the port-fed root clock-gate
enables, with release 1.1's function, outline and pins, on ``signoff/lovat_rwl_1_2_1.toml``. The
plan is the Lovat-RWL specification, Release 1.2.1. It was committed (0abc6a2) after the first two
layout runs below, 017a and 017b, had been started, and before their results were read.

Release 1.2.1 is commit 0f99f59. Its release run, ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of 0f99f59 with ``build/`` linked to an empty folder and an empty ``HOME``, rebuilt
release 1.0 (DEF md5 e4d14f18) and release 1.1 (3ffbf528) byte for byte, then release 1.2.1 from
its patched sources to GDS (48891b18, the layout of record of run 017i), its views and its proof,
and the sign-off command ran at ``-j 8`` for 49 minutes (2,443 s to its last timing check, then
523 s of faults) and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       4 of 4 items passed, 233 s
   PASS  bench        16 of 16 items passed, 454 s
   PASS  slack        60 of 60 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 720 s
           note: not a full proof: 314 of 43299 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1446 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1610 s
   PASS  clocks       26 of 26 items passed, 2441 s
   PASS  sdc          43 of 43 items passed, 2443 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 523 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lovat_rwl_1_2_1: 31 passed; not applicable: antenna, rebuilt, levels

(the lines of the other 17 checks, all PASS, are left out here). The frozen check held release
1.1's ports, pins, pin order and outline. The figures line::

   setup_slack_ns=0.008524 hold_slack_ns=0.004728 period_ns=0.833 cell_area_um2=10435
   bench_cycles_per_record=129 bench_read_check_cycles=5 power_mw=67.855 synth_cells=41640

The project's checks on the same layout, with the run's extraction::

   scan_shift PASS: 16 chains, 13725 flops, lengths 811 to 861 (5.8% apart), chain 15 (811 flops)
       shifted by hclk alone and the others by clk alone
   reset_unknown PASS: 15 control outputs known in every sample, 1480 clk cycles from 20.0 ns to
       1500.0 ns
   utilization PASS: core 161.568 x 241.920 um, aspect 1.4973, utilization 53.65% (68088 cells
       10435.4 um2, 9 macros 10533.6 um2)
   clock_tree PASS: clk at the slow corner, aged: skew 53.0 ps, insertion 296.0 ps over 12990
       register and 9 SRAM clock pins
   slvt_share PASS: SLVT 8.86% of 68088 standard-cell instances (RVT 54419, LVT 7635, SLVT 6034)
   power_ratio PASS: 0.135 of full load, idle 2.176 mW over full load 16.102 mW of standard-cell
       power, at most 0.15; typical corner, macros excluded
   clock_layers PASS: trunk on M5 to M7 beyond pin access; 16 trunk nets from clk to 6 root gates
       (um: M5 13, M6 192, M7 250)
   floorplan check: clean
   lef compare PASS: outline 165.888 BY 246.24 and 1611 pins, shapes and layers as in
       build/eco/views/lovat_rwl.lef

The reports::

   timing_table: 10 modes and corners, worst setup +8.5 ps (func SS), worst hold +4.7 ps
       (func FF), least TNS 0 ps
   view_compare: SS largest -53.5 ps (clock to output, max at rc_req_ready), TT largest +18.6 ps
       (clock to output, min at mv_tready), FF largest -23.1 ps (clock to output, max at
       rc_req_ready); 318 figures
   settling summary stages 52 clk 632.1 hclk 3840.6

The DRC deck on every window (``make respin-drc-full``) took GATE.S.1 as stock from the committed
list alone, since the run's 85 sampled windows held none of its markers, and passed::

   stock by the list alone: GATE.S.1
   drc_full PASS: no marker beyond the stock rules; 425 of 425 windows judged with the deck's 258
   rules but ACTIVE.LUP.1, which marked 93 windows and judges none; 130469 markers in 14 rules that
   sign-off counted as stock, 108 inside kit cells whose own layout breaks their rule

GATE.S.1 had 44 markers in 2 windows, the case that the list was made for (design review, H1).
Then the goals (``make respin-goals``) on the run's extraction and timing passed, and the goals
script failed on its bad input (``make respin-goals-fault``)::

   root gate enables in sign-off's table:
     u_cg_append.u_gate/ENA         +249.3 ps from u_append.busy$_DFF_P_/QN
     u_cg_index.u_gate/ENA          +246.9 ps from u_summary.sum_delivered$_DFF_P_/QN
     u_cg_mover.u_gate/ENA          +124.7 ps from u_mover.queue_level_q[2]$_DFFE_PP_/QN
     u_cg_read_check.u_gate/ENA     +253.8 ps from u_core_reset_sync.second_stage$_DFF_P_/QN
     u_cg_summary.u_gate/ENA        +100.3 ps from u_append.next_offset[12]$_DFFE_PP_/QN
     u_cg_tracker.u_gate/ENA        +126.8 ps from u_append.oa_req_valid$_DFF_P_/QN
   class: no port reaches a root gate's enable; the enables' worst is +100.3 ps
   worst setup: +8.5 ps (goal +5.0)
   core scan budgets: 30 ports, 416.5 ps
   goals PASS
   goals_integer_scan_budget: failed as expected

The make command ended with status 0 after 90 min 33 s in all.

The first release run, on commit bb51609, had ended ``SIGNOFF FAIL lovat_rwl_1_2_1: 30 passed;
failed: record``, since ``runs/signoff.csv`` held no row of the configuration, which only a run
with ``--record`` writes. That run (017k below) wrote the rows from the same layout, and they were
committed as 0f99f59.

Plan against what was done
--------------------------

=========================================== ================================ ================================
item                                        plan                             done
=========================================== ================================ ================================
clock structure lever                       copies of the mover's and        tried (017b), made the class
                                            tracker's root gates             worse, not used
RTL lever                                   no port term in any              patch ``root_gate_wake``; no
                                            ``clock_request``                port reaches a root gate enable
next class, readies into the slices         the grade's levers               patch ``output_slice_pointers``
                                                                             after 017f failed by 0.4 ps
port path into a root gate enable           at least +20 ps                  none left; the enables' worst
                                                                             +100.3 ps (release run),
                                                                             +113.5 ps (017j)
worst setup, ``func`` SS aged               at least +5 ps                   +8.5 ps (017i), +11.4 ps (017j)
core scan budget                            416.5 ps                         416.5 ps on all 30 core ports
hold at FF, aged and fresh                  met                              +4.7 and +8.6 ps (017i)
cells                                       at most 76,000                   68,088 (017i)
standard-cell area                          at most 10,573 um2               10,435.4 um2 (017i)
hold buffers                                at most 5,000                    4,129 (017i), 4,320 (017j)
SLVT share                                  at most 20%                      8.86% (release run)
core scan flops, fabric chain               at most 13,510 (901 a chain),    12,914 in 15 chains of 860 and
                                            811                              861, fabric chain 811
idle over full load                         at most 0.15                     0.135 (release run)
skew and insertion of clk at SS             at most 80 ps and 350 ps         53.0 and 296.0 ps (release run)
port registers from the mean arrival        within 41.6 ps at every corner   17.6 ps at SS (release run),
                                                                             16.3 ps (017j)
perturbed layout                            a different pinned thread count  the same DEF at 4 threads
                                                                             (017e), so placement density
                                                                             0.63 in place of 0.62 (017j)
=========================================== ================================ ================================

Attempts
--------

Each run is the layout to GDS unless it says otherwise. "Flow" figures come from the flow's stage
report on its own extraction, "sign-off" figures from ``signoff run --only timing`` in a folder of
the run's own.

017a, no patch, the 416.5 ps scan budget alone. The flow's final WNS was -1.7 ps. After the clock
tree the root gates' enables stood at -3.4 ps (mover, ``crt_tvalid``) and -21.2 ps (tracker,
``cpl_mir_valid``) on the placement estimate. It taught that the class is there on any layout of
the grade.

017b, three copies each of the mover's and tracker's root gates. After the tree the enables stood
at -35.0, -18.6 and +4.1 ps (mover) and -47.0, -37.4 and -40.0 ps (tracker), and skew at SS rose
from 40.8 to 56.5 ps. Global routing stopped at the floor with -41.0 ps. The one enable then
reaches three gates across the die, and the far copies gain less from their shorter trees than
they lose on the wire. The run was stopped at global routing, so the insertion over every
register and macro pin, the hold cost at FF fresh and aged (+0.9 ps at the clock tree stage on the
flow's estimate) and the clock-layer report with the copies counted were not measured on a routed
layout; the enables alone decided against the lever.

017c, the RTL patch ``root_gate_wake``. No port reached a root gate's enable, whose worst was
+117.0 ps from a register, and sign-off's worst setup was +9.4 ps. But the port registers on the
free clock took hold buffers from 4,398 to 6,124 and the area to 10,624.5 um2, both over budget.

017d, the branch balance step at a balance buffer's measured 22 ps, since the estimate of 12 ps
let the mover's branch overshoot by 14 ps. 5,868 hold buffers, 10,617.3 um2.

017e, the hold margin at 5 ps. 4,985 hold buffers, 10,529.7 um2, sign-off setup +8.0 ps and hold
+5.9 ps at FF aged. The same inputs at 4 threads gave the same DEF (md5 311d13cb).

017f, 017e with placement density 0.63 in place of 0.62. Sign-off setup -0.4 ps on ``mir_tready``
into the mirror slice's ``out_last``, 5,100 hold buffers. The readies' class was placement noise.

017g, hold repaired after the tree with the delay cells HB1 to HB4 and a 20 ps margin: 8,760 delay
cells at the tree stage, mostly HB1, so it was stopped. Freeing the delay cells for every repair
failed the layout check, since repair put them in the test-enable tree.

017h, 017e and 017f with a 10 ps setup margin: flow WNS +6.1 and +1.9 ps, 5,048 and 5,243 hold
buffers. A setting does not move the class.

017i, with the RTL patch ``output_slice_pointers`` as well. 68,088 cells, 10,435.4 um2, 4,129 hold
buffers, sign-off setup +8.5 ps (``rc_req_valid`` into the read check's ``queue_count``, with
``crt_tdata`` into ``crt_data_q`` at +8.5 ps too), hold +4.7 ps at FF aged and +8.6 ps fresh.
DEF md5 48891b18, the layout of record, which ``make respin-final`` in the work tree rebuilt.

017j, 017i at placement density 0.63, the perturbed layout. 67,527 cells, 10,434.1 um2, 4,320 hold
buffers, sign-off setup +11.4 ps (``mir_tready`` into the append unit's busy flag), hold +6.3 ps
at FF aged and +7.7 ps fresh. ``make respin-perturbed`` builds the same inputs.

017k, the run that writes the record: ``make signoff SIGNOFF_FLAGS=--record`` in the work tree at
a02740c, on the layout of record. The sign-off command ended ``SIGNOFF PASS lovat_rwl_1_2_1: 30
passed; not applicable: antenna, rebuilt, levels, record`` with the same figures as the release
run, and wrote the 22 rows of ``lovat_rwl_1_2_1`` in ``runs/signoff.csv``. The make command was
stopped during the project's checks once the rows were written, since the release run repeats
them.

Perturbation run
----------------

``make respin-perturbed`` built 017j's layout to GDS from the inputs of 0f99f59's tree (the same
inputs as bb51609's for the layout), and was stopped during its sign-off timing. The target's
next two commands were then run as the target gives them but at ``-j 4`` in place of ``-j 8``:
``signoff run signoff/lovat_rwl_1_2_1.toml -D respin=build/respin_perturbed --only timing --out
build/signoff/respin_perturbed`` ended ``SIGNOFF PARTIAL lovat_rwl_1_2_1 (not signed off): 8
passed`` with every timing check passed (parasitics, electrical, slack, corners, clocks,
constrained, sdc, exceptions), and ``make respin-goals`` on that run passed::

   root gate enables in sign-off's table:
     u_cg_append.u_gate/ENA         +182.9 ps from u_core_reset_sync.second_stage$_DFF_P_/QN
     u_cg_index.u_gate/ENA          +204.4 ps from u_core_reset_sync.second_stage$_DFF_P_/QN
     u_cg_mover.u_gate/ENA          +127.4 ps from u_core_reset_sync.second_stage$_DFF_P_/QN
     u_cg_read_check.u_gate/ENA     +231.0 ps from u_core_reset_sync.second_stage$_DFF_P_/QN
     u_cg_summary.u_gate/ENA        +145.3 ps from u_append.next_offset[25]$_DFFE_PP_/QN
     u_cg_tracker.u_gate/ENA        +113.5 ps from u_index.rmw_phase3$_DFF_P_/QN
   class: no port reaches a root gate's enable; the enables' worst is +113.5 ps
   worst setup: +11.4 ps (goal +5.0)
   core scan budgets: 30 ports, 416.5 ps
   goals PASS

Sign-off's port-register skew of that layout is 16.3 ps at SS, within 41.6 ps. The perturbed
layout keeps every goal, and its worst setup moves by 2.9 ps against the layout of record, from
``rc_req_valid`` into the read check to ``mir_tready`` into the append unit's busy flag.

The same goals script on release 1.2's layout (the release run of 22ee979, with its sign-off
extraction and ``constraints/lovat_rwl_1200.sdc``) fails on all three goals, as the plan expects::

   port paths into root gate enables:
     u_cg_append.u_gate     from host_tvalid         +48.6 ps, gate clock 158.1 ps before the mean
     u_cg_mover.u_gate      from crt_tvalid           +0.7 ps, gate clock 156.6 ps before the mean
     u_cg_mover.u_gate      from mv_tvalid           +63.2 ps, gate clock 156.6 ps before the mean
     u_cg_read_check.u_gate from rc_req_valid        +60.0 ps, gate clock 114.9 ps before the mean
     u_cg_tracker.u_gate    from cpl_mir_valid       +20.2 ps, gate clock 138.1 ps before the mean
     u_cg_tracker.u_gate    from cpl_pri_valid       +21.6 ps, gate clock 138.1 ps before the mean
   class: 6 port paths, worst +0.7 ps (goal +20.0)
   worst setup: +0.7 ps (goal +5.0)
   core scan budgets: 30 ports, 416.0 ps
   goals FAIL: port into root gate enable +0.7 ps; worst setup +0.7 ps; scan budget ...

Path classes before and after
-----------------------------

``make grade-classes`` on release 1.2's layout (its flow extraction) and ``make respin-classes`` in
the release run (release 1.2.1's flow extraction) list every endpoint within 50 ps of setup or
5 ps of hold and sort them into the plan's classes. Neither layout has a failing endpoint, so TNS
is 0 in every class. "listed" counts the endpoints within 50 ps.

.. table:: Path classes, ``func`` at SS aged, flow extraction

   ============================================ ============== ============== ============== ==============
   class                                        1.2 listed     1.2 worst, ps  1.2.1 listed   1.2.1 worst,
                                                                                             ps
   ============================================ ============== ============== ============== ==============
   root-level clock gate enables                3              +0.3           0              > +50
   replica ready into the output slices         657            +8.1           7              +15.6
   other core-clock port paths                  103            +13.4          759            +5.1
   fabric-clock port paths                      0              > +50          0              > +50
   SRAM output paths                            0              > +50          0              > +50
   CRC-32C terms and checks                     23             +23.8          31             +19.2
   tracker search                               0              > +50          0              > +50
   tracker completions and other tracker logic  11             +14.6          19             +15.6
   index ways and read check                    2              +39.1          2              +22.9
   crossings between clk and hclk               0              > +50          0              > +50
   other logic                                  0              > +50          1              +48.3
   hold                                         0              > +5           0              > +5
   all                                          799                           819
   ============================================ ============== ============== ============== ==============

In ``func_fresh`` at SS, 650 endpoints were listed in release 1.2 (root gates 2 at +19.4 ps,
slices 646 at +31.0 ps, other port paths 2 at +45.9 ps) and 104 in release 1.2.1 (slices 3 at
+42.2 ps, other port paths 101 at +36.4 ps); ``func`` at FF lists none in either. The root-gate
class is gone and the slices' class shrank from 657 endpoints to 7, but the port registers that
moved to the free clock took the core-clock port paths from 103 endpoints within 50 ps to 759: the
margin now lies at the ports' first registers, whose budget of 400 to 500 ps leaves the block 333
to 433 ps, and no longer at a gate that needs its enable about 200 ps before the edge. On the
flow's extraction the worst is +5.1 ps (``rc_req_valid`` into the read check's queue count), on
sign-off's +8.5 ps. The hold class lists nothing on the flow's extraction, while sign-off's
extraction gives +4.7 ps at FF aged from ``crq_ready`` into ``u_mover.crq_fire_q``.

Release 1.2 against release 1.2.1
---------------------------------

Both columns come from the release runs: release 1.2 from 22ee979's (run 016), release 1.2.1 from
0f99f59's, each with its own sign-off extraction unless a row says otherwise.

.. table:: Release 1.2 against release 1.2.1

   ============================================= =========================== ===========================
   figure                                        release 1.2                 release 1.2.1
   ============================================= =========================== ===========================
   setup, ``func`` SS / TT / FF                  +0.7 / +89.2 / +113.7 ps    +8.5 / +101.6 / +123.8 ps
   setup, ``func_fresh`` SS / FF                 +19.1 / +122.4 ps           +36.4 / +133.0 ps
   setup, ``shift`` SS / TT / FF                 +438.1 / +556.8 / +602.7 ps +400.9 / +533.8 / +582.6 ps
   setup, ``shift_fresh`` SS / FF                +458.2 / +611.3 ps          +423.5 / +591.7 ps
   hold, ``func`` and ``shift`` SS / TT / FF     +27.2 / +15.6 / +9.1 ps     +21.2 / +16.4 / +4.7 ps
   hold, ``func_fresh`` and ``shift_fresh`` SS / +27.2 / +9.1 ps             +27.0 / +8.6 ps
   FF
   TNS, every mode and corner                    0                           0
   routed standard cells                         68,297                      68,088
   synthesized cells (sign-off's count)          41,509                      41,640
   standard-cell area                            10,408.7 um2                10,435.4 um2
   utilization, own check (sign-off's count)     53.58% (53.94%)             53.65% (54.01%)
   flops in scan chains, chains                  13,721 in 16, 811 to 861    13,725 in 16, 811 to 861
   SLVT share                                    8.21%                       8.86%
   hold buffers (flow's repair)                  4,398                       4,129
   standard-cell power, full load and idle, TT   15.037 and 1.725 mW (0.115) 16.102 and 2.176 mW (0.135)
   block power of the workload, TT (sign-off)    66.82 mW                    67.85 mW
   static IR drop, worst rail                    1.39% (9.7 mV)              1.54% (10.8 mV)
   skew and insertion of clk at SS, own check    47.1 and 284.4 ps           53.0 and 296.0 ps
   skew and latency of clk at SS, sign-off       40.8 and 232.6 ps           32.4 and 246.7 ps
   port registers from the mean arrival, SS      17.9 ps                     17.6 ps
   clock gates: root and fine                    6 and 804                   6 and 803
   mean register arrival of clk, SS aged         259.2 ps                    274.7 ps
   root gates' clock arrival, SS aged: append,   101.0, 123.7, 102.5,        129.2, 126.1, 106.2,
   index, mover, read check, summary, tracker    144.3, 125.8, 121.1 ps      165.9, 125.4, 124.2 ps
   synchronizers' settling, least, clk and hclk  634.2 and 3,824.7 ps        632.1 and 3,840.6 ps
                                                 (52 stages)                 (52 stages)
   sign-off DRC, 85 of 425 windows               0 violations, 57,694 stock  0 violations, 58,048 stock
                                                 markers                     markers
   DRC deck on every window                      failed on 33 GATE.S.1       passed, GATE.S.1 (44
                                                 markers; passed with four   markers) stock by the
                                                 more sign-off drc runs as   committed list
                                                 stock
   ============================================= =========================== ===========================

The root gates' clock and the mean register arrival come from ``flow/root_gate_ports.tcl`` on each
release's sign-off extraction (``make respin-goals``; for release 1.2 with ``GOALS_RUN``,
``GOALS_DEF`` and ``GOALS_DIR`` set to release 1.2's run). The clock gates are counted by the
flow's scan and clock tree stages. The mean register arrival rose by 15.5 ps. The free branch took
1,441 registers in place of 640, and after the clock tree stage's balance the seven branches end at
279 to 291 ps where release 1.2's ended at 259 to 281 ps (the stage's own estimate). The six
enables, now fed from registers, have 100.3 ps or more.

The port registers' distance from the mean arrival was read from the flow's stage reports in
017i and 017j (within 20.4 ps at SS) and from sign-off in the release run (17.6 ps) and in 017j's
timing run (16.3 ps). For 017a to 017h it was not kept in this record.

Function of the patched copy
----------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the copy with both patches passed:
bench 16 of 16 items, lines 99.38%, branches 97.80%, mutants 90% (27 of 30) and control mutants 90%
(18 of 20). The survivors are listed in the design review, case H10. ``make bench-ungated`` on the
copy with the first patch passed all 12 runs.

Other runs
----------

``.ci/run`` in a fresh clone of 0f99f59 with an empty ``HOME`` passed in 966 s (16 min 6 s), while
the release run used eight of the cores.

``make signoff-release-1.2`` passed every step in 81 minutes in the work tree after the DRC stock
list was committed (9ad1487), with the grade's DEF rebuilt byte for byte (26b73220) and the deck on
every window passing with GATE.S.1 stock by the list alone. Release 1.0's and 1.1's DEFs came out
byte for byte (e4d14f18, 3ffbf528) after every change of the shared scripts, and again in the
release run. ``.ci/run`` in a fresh clone of bb51609 with an empty ``HOME`` passed in 15 min 51 s
while the first release run used the other cores.

``make signoff-release-1.1`` passed every step in the work tree at 0f99f59 (with only document
changes beside it), in 89 minutes: the ECO's DEF came out byte for byte (3ffbf528), the sign-off
command ended ``SIGNOFF PASS lovat_rwl_eco: 31 passed; not applicable: antenna, rebuilt, levels``,
and the project's checks, reports, decap capacitance and the DRC deck on every window passed with
release 1.1's figures (skew 44.8 ps, insertion 282.4 ps, idle ratio 0.111, SLVT 4.57%, 53.92%,
131,416 stock markers on 425 windows). Its build folder was not emptied first, so stages whose
inputs had not changed were kept.

``make signoff-release-1.0`` passed every step in a fresh clone of 26804b4 with ``build/`` linked
to an empty folder and an empty ``HOME``, in 89 minutes: release 1.0's DEF came out byte for byte
(e4d14f18), the sign-off command ended ``SIGNOFF PASS lovat_rwl: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, and the project's checks, the timing table (+92.7 ps setup,
+5.8 ps hold), the view comparison and the DRC deck on every window (425 of 425 windows, LIG.LISD.S.7
stock by the list alone) passed with release 1.0's figures. 26804b4 differs from 0f99f59 only in
documents and run records.
