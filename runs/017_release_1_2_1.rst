Release 1.2.1
=============

This record covers the respin of the 1.2 GHz grade for margin on the port-fed root clock-gate
enables, with release 1.1's function, outline and pins, on ``signoff/lovat_rwl_1_2_1.toml``. The
plan is the Lovat-RWL specification, Release 1.2.1. It was committed (0abc6a2) after the first two
layout runs below, 017a and 017b, had been started, and before their results were read.

The release run of commit bb51609 (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with
an empty build folder and an empty ``HOME``) rebuilt releases 1.0 and 1.1 byte for byte and the
layout of record (DEF md5 48891b18) and ended::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 476 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lovat_rwl_1_2_1: run once with --record, and commit it
   SIGNOFF FAIL lovat_rwl_1_2_1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The configuration needs a row in ``runs/signoff.csv`` from a run with ``--record``, which was not
made, so release 1.2.1 is not signed off and the make command stopped before the project's checks,
the DRC deck on every window and the goals script. Its sign-off figures: setup +8.5 ps in ``func``
at SS aged, hold +4.7 ps at FF aged, 68,088 cells, 10,435.4 um2, IR drop 1.54%, skew 32.4 ps,
mutants 93.3%, control mutants 90%.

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
port path into a root gate enable           at least +20 ps                  none left; enables at least
                                                                             +100 ps (017e)
worst setup, ``func`` SS aged               at least +5 ps                   +8.5 ps (017i), +11.4 ps (017j)
core scan budget                            416.5 ps                         416.5 ps on all 30 core ports
hold at FF, fresh and aged                  met                              +4.7 and +8.6 ps (017i)
cells                                       at most 76,000                   68,088 (017i)
standard-cell area                          at most 10,573 um2               10,435.4 um2 (017i)
hold buffers                                at most 5,000                    4,129 (017i), 4,320 (017j)
SLVT share                                  at most 20%                      8.9% (017i, flow's count)
idle over full load                         at most 0.15                     not measured: the release run
                                                                             did not reach the power check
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
they lose on the wire.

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

Function of the patched copy
----------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the copy with both patches passed:
bench 16 of 16 items, lines 99.38%, branches 97.80%, mutants 90% (27 of 30) and control mutants 90%
(18 of 20). The survivors are listed in the design review, case H10. ``make bench-ungated`` on the
copy with the first patch passed all 12 runs.

Other runs of this session
--------------------------

``make signoff-release-1.2`` passed every step in 81 minutes, with the grade's DEF rebuilt byte for
byte (26b73220) and the deck on every window passing with GATE.S.1 stock by the list alone.
Release 1.0's and 1.1's DEFs came out byte for byte (e4d14f18, 3ffbf528) after every change of the
shared scripts. ``.ci/run`` in a fresh clone of bb51609 with an empty ``HOME`` passed in 15 min
51 s while the release run used the other cores. ``make signoff-release-1.1`` and
``make signoff-release-1.0`` were not run.
