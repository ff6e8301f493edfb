1.2 GHz grade
=============

This record covers the making of the 1.2 GHz grade of release 1.1: release 1.1's patched sources
synthesized at 833 ps and laid out anew in release 1.1's outline with its pins, signed off on
``signoff/lovat_rwl_1200.toml``. The plan is the Lovat-RWL specification, 1.2 GHz grade. Its path
classes of release 1.1's layout at 833 ps were timed before the grade was built, but the plan
section itself was written after the first layout run of the grade, whose settings were the
flow's own with the grade's constraints and pins.

The layout of record was made in the working tree from the build inputs of commit 9e76b90, and
the whole sign-off run of its configuration, ``signoff run
signoff/lovat_rwl_1200.toml -j 8 --record``, ended in 42 minutes with::

   PASS  frozen       4 of 4 items passed, 144 s
   PASS  slack        60 of 60 items passed, 344 s
   PASS  bench        16 of 16 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  clocks       26 of 26 items passed, 2005 s
   PASS  sdc          43 of 43 items passed, 2007 s
   PASS  faults       11 of 11 items passed, 500 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovat_rwl_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

The grade's DEF has md5 26b7322097de6b577c3363d0bbb9f3da, and release 1.0's and 1.1's DEFs came
out byte for byte as in their release runs (e4d14f18 and 3ffbf528) after every change of the
shared scripts below. The release run of release 1.2 is the run of record for the README.

Plan against what was done
--------------------------

=========================================== ================================ ================================
item                                        plan                             done
=========================================== ================================ ================================
synthesis at 833 ps                         first lever of every class       41,509 cells, worst slack -141 ps
                                                                             by its own estimate
Vt assignment                               by synthesis and layout repair,  SLVT 8.2%, LVT 10.2%, RVT 81.6%
                                            within the SLVT cap              of the routed cells
placement                                   none for the ready class         unchanged
clock tree                                  no useful skew                   none used; the project's clock
                                                                             script as for 1.0 GHz
RTL                                         only where a report shows the    none
                                            implementation can't close
cells                                       at most 76,000 routed            68,297
standard-cell area                          at most 10,573 um2 routed        10,408.7 um2 (53.58%)
core scan flops                             at most 13,510                   12,910, as release 1.1
SLVT share                                  at most 20%                      8.21%
idle over full load                         at most 0.15                     0.115
hold buffers                                at most 5,000                    4,398
pins and outline                            release 1.1's                    frozen check passed, LEF
                                                                             abstract's pins and outline
                                                                             equal release 1.1's
=========================================== ================================ ================================

Path classes before and after
-----------------------------

Failing endpoints in ``func`` at SS, aged, by ``make grade-classes-release-1.1`` on release 1.1's
layout and ``make grade-classes`` on the grade's, both timed with the grade's constraints on the
layout's own extraction (``6_final.spef``). A worst slack of "above" means that no endpoint of the
class came within the listing's 50 ps.

====================================== ============ ============ ============ ============
class                                  before,      before,      after,       after,
                                       failing      worst, ps    failing      worst, ps
====================================== ============ ============ ============ ============
ready into the output slices           621          -78.2        0            +8.1
other core-clock port paths            182          -66.2        0            +0.3
CRC-32C terms and checks               251          -75.1        0            +23.8
tracker search                         0            +3.2         0            above +50
tracker completions                    119          -69.1        0            +14.6
index ways and read check              120          -68.2        0            +39.1
SRAM output paths                      0            above +50    0            above +50
crossings                              0            above +50    0            above +50
other logic                            14           -30.4        0            above +50
hold at FF                             0            above +5     0            above +5
====================================== ============ ============ ============ ============

After layout the worst path of the class of other core-clock ports is a kind that the plan did not
list: ``crt_tvalid`` into the enable of the mover's root-level clock gate. The gate's clock
arrives at about 84 ps while the registers' mean arrival, from which the port budgets count, is
near 260 ps, so of the 500 ps budget's cycle about 75 ps remain for the port buffer, two gates,
a repeater and the gate's setup. The completion valids into the tracker's root gate and
``mv_tvalid`` into the mover's are the same kind.

Attempts
--------

======= ======================================== ============ =============== ========== =========================
run     settings                                 stage        setup, SS, ps   hold, FF   result
======= ======================================== ============ =============== ========== =========================
015a    synthesis at 833 ps, the flow's own      GDS          +10.6 (flow)    +9.4       sign-off: slack passed,
        settings, release 1.1's pins                                                     port_buffers failed on
                                                                                         ``crt_tvalid``
015b    015a, and the ECO stage buffers ports    GDS          +3.0 (flow)     +9.1       whole sign-off PASS,
        that meet logic                                       +0.7 (sign-off)            layout of record
015c    015b with the scan ports' half period    GDS          -1.7 (flow)     +3.9       same netlist, -0.5 ps at
        unrounded, 416.5 ps                                                              the mover's gate enable
015d    attempt 2: setup repair margin of 20 ps  global route -24.0           +1.3 (CTS) stopped at the slack
        before routing                                                                   floor of -20 ps
015e    attempt 3: every port net held from the  clock tree   -50.5,          +2.9       stopped at the slack
        first repair on, the missing port                     TNS -519                   floor
        buffer added then
015f    015c with an ECO setup margin of 10 ps   GDS          -19.6,          +6.2       2,355 nets rerouted
                                                              TNS -2,218
015g    015c with the ECO in rounds, each on a   GDS          -1.7 (flow)     +3.9       rounds 2 and 3 changed
        fresh extraction                                                                 nothing
======= ======================================== ============ =============== ========== =========================

015a showed that synthesis at the new target, with the Vt that synthesis and the layout's repair
choose, closes every class of the plan in one run, at 68,296 cells and 10,408.6 um2, fewer than
release 1.1's. Its repair had moved the loads of the ``crt_tvalid`` port buffer onto the port,
which sign-off's electrical check fails, so the ECO stage now gives such a port a buffer and
repairs setup after it (015b). That layout passed the whole sign-off, with +0.7 ps on the path
from ``crt_tvalid`` to the mover's gate.

In 015c the scan ports' functional budget was made exactly half of 833 ps, in the belief that the
limits' 50% could not be met by 416 ps. The netlist was the same, but the layout came out
different and missed by 1.7 ps, on the same path. A sign-off run of the sdc check alone with the
integer half (``signoff run --only sdc``, 43 of 43 items passed) showed the change to be
unneeded, and it was taken back, which rebuilt 015b's DEF byte for byte.

The three attempts of the issue's kind each aimed at the gate-enable class and each made it
worse. A setup margin of 20 ps in the repairs before routing (015d) left the gate enables at
-25 ps after the clock tree, no better than without it, and global routing stopped at the flow's
slack floor. Holding every
port net from the first repair on, so that no port buffer could be lost (015e), took from the
repair the rebuffering of the ready and data ports: the gate enables fell to -50 ps, and the
output slices, the append unit's busy flag and the fine clock gates below them failed by up to
18 ps. An ECO setup
margin of 10 ps (015f) repaired every path below 10 ps, rerouted 2,355 nets and lost more on the
rerouted wires than it won. The ECO stage in rounds (015g) showed that the repair finds nothing
more on such a path once it is routed. The class is therefore closed at the edge: its budget
leaves room for a port buffer, two gates and one repeater, and the layout of record has exactly
that. An RTL change would take the port valids off the root gates' enables; for the mover it
would also move the stamp that a move list takes on its first beat (Lovat-RWL specification,
Ordering rules), so none was made.

The flow is sensitive at this margin: the same netlist with a scan budget 0.5 ps different
(015b against 015c) placed differently and moved the worst slack by 2.4 ps. The layout of record
is rebuilt byte for byte from its inputs, so its sign-off figures repeat.

The 1.0 GHz part against the grade
----------------------------------

The 1.0 GHz part's figures are those of release 1.1's release run (run 014, or run 013 where it
gives them); the grade's are this run's and those of the project's checks on its extraction.

.. table:: Worst slack by mode and corner, ps

   =========== ====== ============= ============= ============ ============
   mode        corner setup, 1.0    setup, 1.2    hold, 1.0    hold, 1.2
                      GHz           GHz           GHz          GHz
   =========== ====== ============= ============= ============ ============
   func        SS     +92.7         +0.7          +28.0        +27.2
   func        TT     +205.5        +89.2         +16.1        +15.6
   func        FF     +239.3        +113.7        +5.8         +9.1
   func_fresh  SS     +120.1        +19.1         +28.0        +27.2
   func_fresh  FF     +248.6        +122.4        +9.6         +9.1
   shift       SS     +646.4        +438.1        +28.0        +27.2
   shift       TT     +747.4        +556.8        +16.1        +15.6
   shift       FF     +785.2        +602.7        +5.8         +9.1
   shift_fresh SS     +662.4        +458.2        +28.0        +27.2
   shift_fresh FF     +794.5        +611.3        +9.6         +9.1
   =========== ====== ============= ============= ============ ============

The shift modes' setup is smaller at the grade because the reset pins' bound to their
synchronizers follows the functional period, 833 ps, in every mode.

.. table:: Other figures

   ========================================= ============================== ==============================
   figure                                    1.0 GHz part (release 1.1)     1.2 GHz grade
   ========================================= ============================== ==============================
   synthesized cells                         41,577                         41,509
   standard-cell instances, routed           69,204                         68,297
   cell area, routed                         10,542.0 um2                   10,408.7 um2
   utilization, routed (own check)           53.92%                         53.58%
   registers; scan flops                     13,825; 13,721                 13,825; 13,721
   chains                                    811 to 861 flops, 5.8% apart   811 to 861 flops, 5.8% apart
   SLVT share                                4.57%                          8.21% (5,610 cells)
   hold buffers                              4,095                          4,398
   full-load and idle cell power at TT       12.537 and 1.387 mW            15.037 and 1.725 mW
   idle over full load                       0.111                          0.115
   static IR drop, worst rail                1.02% (7.1 mV)                 1.39% (9.7 mV)
   clk skew and insertion at SS (own check)  44.8 ps, 282.4 ps              47.1 ps, 284.4 ps
   clk skew at SS (sign-off)                 38.4 ps                        40.8 ps
   port registers from the mean arrival      20.8 ps                        17.9 ps
   least synchronizer settling at SS, aged,  840.1 ps on clk,               634.2 ps on clk,
   before uncertainty                        3,832.5 ps on hclk             3,824.7 ps on hclk
   sign-off DRC                              passed, 85 of 425 windows      passed, 85 of 425 windows
   router violations                         0                              0
   ========================================= ============================== ==============================

The power figures come from ``make grade-check-power-ratio``, the workload run on the routed
netlist at 833 ps with the sign-off extraction; the SRAMs' power is an estimate and outside the
ratio. The IR drop is sign-off's, with 6 mW in each 256x128 and 3.6 mW in each 256x64 macro.

Synchronizer settling time
--------------------------

``make grade-sync-settling-release-1.1`` times every synchronizer's first stage on release 1.1's
layout with its own extraction, once with the 1.0 GHz constraints and once with the grade's, and
``make grade-sync-settling`` on the grade's layout with the sign-off extraction. The settling time
is the receiving clock's period less the first stage's clock-to-output and the wire to the second
stage, the second stage's setup and the skew between the two, at SS aged, before the clock's
uncertainty (``flow/sync_settling.tcl``).

========================================== ================ ================ ================
receiving clock, 52 first stages           release 1.1,     release 1.1,     grade, 833 ps
                                           1.0 ns           833 ps
========================================== ================ ================ ================
clk, least (``u_core.u_hold_sync`` bit 18   840.1 ps         673.1 ps         634.2 ps
on release 1.1, ``u_core.u_toggle_sync``
bit 1 on the grade)
hclk, least                                3,832.5 ps       3,832.5 ps       3,824.7 ps
========================================== ================ ================ ================

Every clk-domain first stage loses exactly the 167 ps of the shorter cycle on release 1.1's
layout. On the grade's own layout the least stage has 39 ps less again, because its path from the
first to the second stage takes 166.9 ps against 106.1 ps in release 1.1.

What was not run or stays open
------------------------------

- The gate-enable class closes at +0.7 ps in ``func`` at SS; it has the least margin of the
  grade.
- Sign-off's drc check judged 85 of the die's 425 windows, as for release 1.1, so the
  ``drc_sample`` row stays; ``make grade-drc-full`` stands in and runs in ``make signoff``.
- The rate at a round trip of 6.19 us is derived, not simulated (design review, G5).
