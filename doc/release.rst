Lovat-RWL releases
==================

.. contents::
   :local:

Release 1.2.3
-------------

Release 1.2.3 of ``lovat_rwl`` mends two function bugs of the append unit, the index's segment
order and the mover's first reads in both parts, and lays each part out once more from one patched
copy of the sources, in release 1.1's outline with its ports, pin shapes and pin order, on the
part's own locked limits. The registers, the ID 32'h4C52_0110 and every other rule are unchanged.

Changes against release 1.2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==================================== ====================================
item                    release 1.2.2                        release 1.2.3
======================= ==================================== ====================================
record arbiter          chooses when the record ahead        chooses at beat 121 of the record
                        starts; with both streams            ahead and counts host records from
                        saturated, host and moved records    the last moved record: four host
                        in turn, 50% host                    records, then one moved record, 80%
                                                             host at 129 cycles a record
rise of enable          loads START_OFFSET every time, so a  loads START_OFFSET only if its
                        plain re-enable gives offsets of     segment is newer than the next
                        live records again and an older      offset's, or first after a core
                        start can stop the engine            reset; otherwise continues
segment order in the    by the sign of the segment           by distance behind the head segment;
index                   difference, so a start far ahead     a horizon 2^23 or more segments
                        makes older segments read as newer   behind is moved to 2^23 - 1 behind
moved record chosen at  starts 3 cycles after the record     starts as the record ahead ends: the
beat 121                ahead ends                           mover reads its first two beats from
                                                             the offer
1.0 GHz part            release 1.1's layout, an ECO of      release 1.2.3's layout from
                        release 1.0's                        synthesis, with release 1.0's
                                                             settings and release 1.1's pins
1.2 GHz grade           release 1.2.1's layout               release 1.2.3's layout from
                                                             synthesis, with release 1.2.1's
                                                             settings
hold repair             buffers only                         delay cells HB1 to HB4 too, at clock
                                                             tree and global routing; no margin
                                                             at global routing
RTL of the 1.0 GHz part release 1.1's                        release 1.2.1's, with this
                                                             release's patch
testbench               release 1.1's patch                  this release's two patches on top:
                                                             the arbiter's shares after the
                                                             backpressure run's test, the enable
                                                             rule after the registers run's,
                                                             far starts after the reset_phases
                                                             run's, moved records on time after
                                                             the overflow run's, and the
                                                             reference model's enable rule and
                                                             segment order
``make signoff``        signs off release 1.2.2              signs off both parts of release
                                                             1.2.3; release 1.2.2 by ``make
                                                             signoff-release-1.2.2``
======================= ==================================== ====================================

The test of each mend fails on the RTL without it and passes on release 1.2.3's. The 1.0 GHz part
carries release 1.2.1's RTL changes too, since both parts are made from one copy.

Contents
~~~~~~~~

============================= ====================================================================
item                          where
============================= ====================================================================
sources                       release 1.2.1's patched copy with ``release_1_2_3/*.patch``, made by
                              ``make release-1.2.3-source`` in ``build/release_1_2_3/src``
layouts                       ``make release-1.2.3-1000-final`` and ``make
                              release-1.2.3-1200-final`` in ``build/release_1_2_3/part_1000/``
                              and ``part_1200/``, each DEF held to ``signoff/def_md5.csv``
hand-off views                ``make release-1.2.3-hand-off-views-lovat_rwl`` and ``-lovat_rwl_1200``
                              in ``build/release_1_2_3/views/``, with their check (``make
                              release-1.2.3-view-check-PART``)
bad copies of the bench       ``make release-1.2.3-bench-faults``
sign-off configurations       ``signoff/lovat_rwl_1_2_3.toml`` (the 1.0 GHz part's locked limits and
                              the planted survivors, ``signoff/lovat_rwl_1_2_3.mutants.toml``) and
                              ``signoff/lovat_rwl_1200_1_2_3.toml`` (the grade's), each with the
                              frozen table against release 1.1's DEF
reports                       ``make signoff``: both parts' sign-off runs one after the other, each
                              part's checks and reports, the views and view check of both parts
                              and the idle-window check
============================= ====================================================================

Sign-off runs
~~~~~~~~~~~~~

Release 1.2.3 is commit 8cb6ea9. Its release run, 019i, was ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of 8cb6ea9 with an empty build folder and an empty
``HOME``. It rebuilt release 1.0, release 1.1 and both parts' layouts, each DEF with its committed
md5 (e4d14f18, 3ffbf528, dd7d339d, 97fee8a5), and the sign-off command ended ``SIGNOFF PASS
lovat_rwl_1_2_3: 30 passed`` and ``SIGNOFF PASS lovat_rwl_1200_1_2_3: 30 passed``, each with
lock, antenna, rebuilt and levels not applicable (the clean clone holds no lock, and ``signoff
lock`` passed in the work tree). Each part's checks and reports, the DRC deck on every window, the
grade's goals, the views of both parts, the view check (``PENDING`` on its two listed rows), its
bad inputs and the idle-window check with its six planted survivors passed on the same layouts,
and make ended with status 0 after 3 h 23 min. The figures of record are the whole
sign-off runs with ``--record`` before it, 019g of the 1.0 GHz part at d2b0ee9 and 019h of the
grade in the work tree of 5cf01c1, and the release run's figures lie within sign-off's 2% of them.

Known limits
~~~~~~~~~~~~

- The locked testbench alone fails its ``overflow`` run on release 1.2.3's copy, since that run
  enables the engine again at segments behind the next offset and expects them loaded, which
  gives offsets twice. Release 1.2.3's testbench patch gives the reference model the
  specification's rule; the item stands in ``signoff/pending`` (``locked_bench_enable_rule``).
- The locked bench's power-up holds both resets for less than the specification's minimum reset
  lengths, so a test that follows another in one run can see a phantom counter event. Each of the
  release's four tests runs after a locked test after which it passes at both periods (run record
  Release 1.2.3).
- Two bounds of the view check are still missed and stand in ``signoff/pending``: 2.6 ps of
  optimism on a few clock-to-output arcs, and 17.7 ps of pessimism at ``rc_req_valid``, a
  core-clock port.
- Several figures are weaker than on release 1.2.3's first layouts, each within its limit or
  pending: the 1.0 GHz part's setup slack (+41.2 ps against +89.6 ps), both parts' hold slack
  (+0.8 ps against +8.2 ps, and +0.6 ps against +0.8 ps on the grade), the 1.0 GHz part's clock
  skew, insertion and idle ratio, the grade's SLVT share, the mutants of control (85% against 90%)
  and the view check's figures above.
- The horizon's move to 2^23 - 1 segments behind the head segment has no failing test.
- ``drc_sample`` stays in ``signoff/pending``, and the DRC deck on every window stands in. Release
  1.0's survivor 18 and the undecided proofs stay open as in release 1.2.2.
- The 1.0 GHz part as released breaks the 50 ps limit on clock nets at the clock trunk's hub,
  51.75 ps at ``clock_trunk_hub/A`` at SS, which sign-off's electrical check passes:
  ``lovat_rwl_1_2_3:electrical:slew/func/SS``, ``lovat_rwl_1_2_3:electrical:slew/func_fresh/SS``,
  ``lovat_rwl_1_2_3:electrical:slew/shift/SS`` and ``lovat_rwl_1_2_3:electrical:slew/shift_fresh/SS``.
  The layout after the release mends it (below). The grade has no pin over the limit.
- Two one-line faults of the fast counters passed every test of the release: the stale-return
  event kept through a core reset, and the snapshot copy loaded in every cycle but the request's.
  The tests added after the release catch both.

Layout after the release
~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 GHz part's ECO stage now places a repeater, a ``BUFx16f`` like the root buffer, halfway
along the clock trunk's spine from the root to the hub (commit 5e46935), and the project's
``slew_limits`` check holds every clock-net pin to 50 ps on sign-off's extraction. Every ``clk``
register's clock arrives about 15 ps later at SS and 8 ps at FF, the port budgets follow it, and
the ECO's hold round added buffers on the input ports. The DEF's md5 is now 6470fea0. The whole
sign-off of the new layout with ``--record``, run 020d at a5f27ae in the work tree, ended
``SIGNOFF PASS lovat_rwl_1_2_3: 30 passed``, with setup +36.7 ps and hold +5.9 ps (run record
Clock trunk slew and fast-counter tests). No release run from a clean checkout has been made of
it, so release 1.2.3 at 8cb6ea9 stays the released layout. The grade's layout is unchanged.

Tests added after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third testbench patch, ``release_1_2_3/snapshot_stale_return_tb.patch``, adds two tests of the
fast counters, each after the locked test of a run and from the drivers' default settings. Neither
changes the RTL or the layouts.

=========================== ====================== =============================================
test                        run                    requirement checked
=========================== ====================== =============================================
``test_reset_after_return`` ``errors``             a core reset clears the fast counters, and a
                                                   stale or short return is counted on the third
                                                   clk edge after its last beat: with ``rst_n``
                                                   falling in each cycle from 3 before to 3 after
                                                   the last beat's, every fast counter reads
                                                   exactly the events after the reset
``test_snapshot_window``    ``read_check_latency`` the copy is taken 3 or 4 clk cycles after the
                                                   SNAPSHOT data phase, and a read check is
                                                   counted on the second clk edge after its
                                                   handshake: with read checks on every cycle,
                                                   each of 12 copies of SNAP_READ_CHECKS holds
                                                   one of the two counts that this allows
=========================== ====================== =============================================

The faulty copies that they catch are listed with the other bad copies of the bench
(``make release-1.2.3-bench-faults``).

Release 1.2.2
-------------

Release 1.2.2 of ``lovat_rwl`` gives both current parts hand-off views that a chip times as they
are, and gives each surviving mutant a test or a proof attempt. The parts are the 1.0 GHz part on
release 1.1's layout and the 1.2 GHz grade on release 1.2.1's layout. The release changes no
layout, RTL, testbench or constraint. Every routed DEF is its release's byte for byte (1.0
e4d14f18, 1.1 3ffbf528, 1.2 26b73220, 1.2.1 48891b18), and the grade's figures are release
1.2.1's.

Changes against release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==================================== ====================================
item                    release 1.2.1                        release 1.2.2
======================= ==================================== ====================================
Liberty models          ``func`` at SS, TT and FF, one model ten conditions of the sign-off timing
                        a corner; setup and hold arcs        table, a late and an early model
                        derated, clock-to-output arcs not,   each; every arc holds its
                        so the chip derated the block's      condition's derates, and the chip
                        instance                             applies none
extraction of the       the views' own SPEF, one for every   sign-off's extraction of the layout,
models and SPEF views   corner                               one file for each corner
parts                   the grade in ``build/respin/views``, both parts in
                        the 1.0 GHz part in                  ``build/release_1_2_2/views``
                        ``build/eco/views``
view comparison         53 ports in ``func``, differences    every timed port in every
                        reported, no bound                   condition; fails outside 2 ps of
                                                             optimism and 10 or 40 ps of
                                                             pessimism and on any pin mismatch
path classes            on the flow's extraction             on sign-off's extraction, named in
                                                             the report
layout held by          the frozen check against release     the same frozen check, and each
                        1.1's DEF                            rebuilt DEF against its committed
                                                             md5 in every ``make signoff*``
                                                             target
surviving mutants       listed as misses                     five survivors planted by patches
                                                             and caught by the idle-window
                                                             check; proofs of release 1.0's
                                                             survivors attempted
specification           —                                    clock requests after reset and
                                                             when idle, ungated registers with
                                                             idle ports, SRAM writes only of
                                                             stored words (Power and clock
                                                             gating)
``make signoff``        signs off release 1.2.1              signs off release 1.2.2; release
                                                             1.2.1 by ``make
                                                             signoff-release-1.2.1``
======================= ==================================== ====================================

No mutant needed a port test, so release 1.2.2's copy of the sources is release 1.2.1's, and the
locked files under ``tb/`` and ``eco/`` are unchanged.

Contents
~~~~~~~~

============================= ====================================================================
item                          where
============================= ====================================================================
sources                       release 1.2.1's patched copy, copied by ``make
                              release-1.2.2-source`` into ``build/release_1_2_2/src``;
                              ``release_1_2_2/`` holds the make stages and no patch
layouts                       release 1.1's in ``build/eco/`` and release 1.2.1's in
                              ``build/respin/``, each DEF held to ``signoff/def_md5.csv``
hand-off views                ``make hand-off-views-lovat_rwl`` and ``make
                              hand-off-views-lovat_rwl_1200`` (``flow/hand_off.mk``,
                              ``flow/hand_off.tcl``), in ``build/release_1_2_2/views/``
view check                    ``make view-check-lovat_rwl`` and ``make view-check-lovat_rwl_1200``
                              (``flow/view_check.py``, ``flow/view_check.tcl``), bad inputs by
                              ``make view-check-faults``
idle-window check             ``make check-idle-window`` (``checks/idle_window.py``), the planted
                              survivors in ``tests/cases/mutant_*.patch``
mutant proofs                 ``make mutant-proofs``
sign-off configuration        ``signoff/lovat_rwl_1_2_2.toml``, with the grade's locked limits,
                              the settings shared with release 1.0, release 1.2.1's frozen table
                              against release 1.1's DEF and the planted survivors
                              (``signoff/lovat_rwl_1_2_2.mutants.toml``)
reports                       ``make signoff``: release 1.2.1's checks and reports on release
                              1.2.2's sign-off run, the DEF md5 step, the views and view check of
                              both parts and the idle-window check
============================= ====================================================================

Sign-off run
~~~~~~~~~~~~

Release 1.2.2 is commit 011736d. The release run (018c) was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of 011736d with an empty build folder and an empty
``HOME``, after a ``--record`` run (018a). It rebuilt releases 1.0 and 1.1 and release 1.2.1's
layout, each DEF with its committed md5, and the sign-off command ended ``SIGNOFF PASS
lovat_rwl_1_2_2: 31 passed; not applicable: antenna, rebuilt, levels`` with the frozen check
applied and passing. The DEF md5 step and its bad input, release 1.2.1's checks and reports, the
views of both parts, the view check with its bad inputs and the idle-window check with the five
planted survivors passed on the same layouts, the view check with its two listed bounds open, and
make ended with status 0 after 1 h 55 min. An
earlier release run (018b) of 9aa3be8 passed every step up to the view check's bad inputs, which
could not find release 1.1's extraction in a clean build; 011736d passes them the same sign-off
runs as the view check. The run record Release 1.2.2 in ``runs/`` keeps the report lines, the view
check before and after, the attempts at the method and each mutant with its test or proof. The
grade's figures are those of release 1.2.1 below.

Known limits
~~~~~~~~~~~~

- Two bounds of the view check are still missed and stand in ``signoff/pending`` with their best
  figures. The clock-to-output arcs carry no net derate, so a few ``scan_out`` bits at FF are up
  to 2.1 ps optimistic against 2 ps (``view_optimism``). The layout tool's timer adds a switching
  delay that sign-off's does not, so the grade's ``rc_req_valid`` hold arc at FF is 10.4 ps
  pessimistic against 10 ps (``view_pessimism_clk``).
- The proofs of release 1.0's survivors and of ``busy_next`` stuck at 1 ended undecided, with no
  counterexample that changes a block output (design review, J5). The survivors that the
  idle-window check catches rest on that check, not on a proof.
- Release 1.0's survivor 18, ``page_state_q`` of page 1 held in its unused code, differs only in a
  state that no reset or transition reaches. Its proof is undecided on releases 1.0 and 1.2.1, and
  it stays open (design review, J14).
- ``drc_sample`` stays in ``signoff/pending``, and the DRC deck on every window stands in, as for
  release 1.0.

Release 1.2.1
-------------

Release 1.2.1 of ``lovat_rwl`` is a respin of the 1.2 GHz grade for margin: the same function,
registers, ID 32'h4C52_0110 and tracker size as releases 1.1 and 1.2, the core clock at 833 ps, and
release 1.1's outline and pins, laid out anew from synthesis (Lovat-RWL specification, Release
1.2.1). Release 1.2 stays as it was and rebuilds byte for byte.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==================================== ====================================
item                    release 1.2                          release 1.2.1
======================= ==================================== ====================================
root-level clock gate   port valids reach the enables of     every enable starts at a register;
enables                 four of the six root gates           the registers that take a port's
                                                             first presentation run on the
                                                             ungated clock
output slices           one entry, the replica's ready       two entries with read and write
                        selects the data enables             pointers; the ready moves only the
                                                             pointers and the valid bits
core scan ports'        416 ps                               416.5 ps, the exact half of 833 ps
functional budget
hold repair margin      10 ps                                5 ps
function, registers, ID release 1.1's                        release 1.1's; the locked testbench
                                                             passes on the patched sources
outline, pins, LEF      release 1.1's; LEF abstract byte for as release 1.2; LEF abstract byte
abstract                byte                                 for byte release 1.1's
SDC views               the grade's                          ``func`` and ``func_fresh``: 32
                                                             scan port lines at 416.5 ps; every
                                                             mode: the respin's own reference
                                                             register
GDS, netlist, SPEF,     the grade's own                      the respin's own
Liberty
standard cells          68,297 routed, SLVT 8.21%            68,088 routed, SLVT 8.86%
======================= ==================================== ====================================

Contents
~~~~~~~~

============================= ====================================================================
item                          where
============================= ====================================================================
sources                       release 1.1's patched copy with the patches ``respin/*.patch``,
                              ``make respin-source`` into ``build/respin/src``
constraints                   ``constraints/lovat_rwl_1_2_1.sdc``, which sets the functional
                              period and the scan ports' half and sources the shared constraints
flow                          ``flow/config_1_2_1.mk`` on the grade's ``flow/config_1200.mk``,
                              ``flow/grade.mk`` and ``respin/respin.mk``, on the project's own
                              scripts
hand-off views                ``make respin-views``, in ``build/respin/views/``
sign-off configuration        ``signoff/lovat_rwl_1_2_1.toml``, with the grade's locked limits,
                              the settings shared with release 1.0 and the frozen check
goals                         ``make respin-goals``: port paths into root gate enables, worst
                              setup and the scan ports' budget, from sign-off's extraction and
                              timing
reports                       ``make signoff-release-1.2.1`` (``make signoff`` at 0f99f59): the
                              project's checks, the floorplan check, the LEF comparison, the
                              timing table, the view comparison, the path classes, the
                              synchronizers' settling time, the DRC deck on every window and the
                              goals
============================= ====================================================================

Sign-off run
~~~~~~~~~~~~

Release 1.2.1 is commit 0f99f59. The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of 0f99f59 with an empty build folder and an empty ``HOME``. It rebuilt releases 1.0
and 1.1, whose DEFs are their release runs' byte for byte (e4d14f18, 3ffbf528), then release 1.2.1
from its patched sources to GDS, whose DEF is that of the layout of record, run 017i (md5
48891b18), its views and its proof, and ended ``SIGNOFF PASS lovat_rwl_1_2_1: 31 passed; not
applicable: antenna, rebuilt, levels`` with the release bars, the lock compared and the frozen
check applied and passing. The project's seven checks, the floorplan check, the LEF comparison,
the timing table, the view comparison, the path classes, the synchronizers' settling time, the DRC
deck on every window (GATE.S.1 stock by the committed list) and the goals passed on the same
layout, and the goals script failed on its bad input as it must. The make command ended with status
0 after 90 minutes. The commits after 0f99f59 up to release 1.2.2's work change only the documents
and the run records. The run record Release 1.2.1 in ``runs/`` keeps the report lines, the
attempts, the path classes before and after and the table against release 1.2.

The layout perturbed by one hundredth of placement density (run 017j, ``make respin-perturbed``)
kept every goal on sign-off's extraction, with +11.4 ps of setup and +6.3 ps of hold. ``.ci/run``
in a fresh clone of 0f99f59 passed in 16 minutes 6 seconds beside the release run. On the same
commits ``make signoff-release-1.2`` passed every step in the work tree once the DRC stock list was
committed, ``make signoff-release-1.1`` passed every step in the work tree at 0f99f59 with release
1.1's figures, and ``make signoff-release-1.0`` passed every step in a fresh clone of 26804b4,
which differs from 0f99f59 only in documents (run record Release 1.2.1, Other runs).

======================================= ===========================================
figure                                  release 1.2.1
======================================= ===========================================
setup slack, func at SS, aged and fresh +8.5 ps, +36.4 ps
hold slack, func at FF, aged and fresh  +4.7 ps, +8.6 ps
total negative slack, every mode        0
port path into a root gate enable       none; the enables' worst is +100.3 ps
frozen check                            ports, pins, pin order and outline of
                                        release 1.1 unchanged
clock skew and insertion of clk at SS   53.0 ps and 296.0 ps (own check)
port registers from the mean arrival    17.6 ps, within 41.6 ps
idle over full-load standard-cell power 13.5%, at most 15%
static IR drop, worst rail              1.54%, at most 2.5%
standard-cell instances and area        68,088 routed, 10,435.4 um2
hold buffers                            4,129, at most 5,000
======================================= ===========================================

Known limits
~~~~~~~~~~~~

- The hold margin at FF aged is +4.7 ps, from ``crq_ready`` into the mover, where release 1.2 had
  +9.1 ps: the layout repairs hold with a 5 ps margin so that the hold buffers stay within the
  budget of 5,000 (design review, H8).
- The margin moved from the root gates to the port registers: in the path classes on the flow's
  extraction, 759 core-clock port endpoints lie within 50 ps of setup at SS aged, against 103 in
  release 1.2, with the worst at +5.1 ps on the flow's extraction and +8.5 ps on sign-off's.
- The locked testbench leaves three mutants of the patched sources alive, and the control
  mutants caught fell from 100% to 90% (design review, H10).
- The idle ratio is 0.135 against 0.115 in release 1.2, since the port registers on the ungated
  clock toggle while the units sleep.
- Release 1.2's limits on the rate beyond a round trip of 5.25 us, on the ID that both grades
  share and on sign-off's DRC sample of 85 windows hold for release 1.2.1 as well. The DRC deck on
  every window now takes as stock the rules of the committed list ``flow/drc_stock.csv`` and of
  the given sign-off run, and passed (design review, H1). A stock rule that no passing sign-off run
  has yet counted would fail the deck, and the list grows only from such runs.

Release 1.2
-----------

Release 1.2 of ``lovat_rwl`` is the 1.2 GHz grade of release 1.1: the same function, registers,
ID and tracker size, with the core clock at 833 ps, laid out anew from synthesis in release 1.1's
outline with release 1.1's pins (Lovat-RWL specification, 1.2 GHz grade). Release 1.1 stays the
1.0 GHz part.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==================================== ====================================
item                    release 1.1                          release 1.2
======================= ==================================== ====================================
core clock, functional  1.0 ns                               0.833 ns
core-clock port budgets 400 to 550 ps                        unchanged in ps
reset and crossing      1.0 ns                               0.833 ns
bounds
function, registers, ID release 1.1's                        release 1.1's, ID 32'h4C52_0110
outline, pins, LEF      release 1.0's                        release 1.1's; LEF abstract byte for
abstract                                                     byte
standard cells          69,204 routed                        68,297 routed, SLVT 8.21%
GDS, netlist, SPEF,     from the ECO's database              the grade's own
Liberty, SDC
======================= ==================================== ====================================

Contents
~~~~~~~~

============================= ====================================================================
item                          where
============================= ====================================================================
sources                       release 1.1's patched copy, ``make eco-source``
constraints                   ``constraints/lovat_rwl_1200.sdc``, which sets the functional period
                              and sources the shared constraints
flow                          ``flow/config_1200.mk``, ``flow/grade.mk`` and the pins script
                              ``flow/pins_frozen.tcl``, on the project's own scripts
hand-off views                ``make grade-views``, in ``build/grade_1200/views/``
sign-off configuration        ``signoff/lovat_rwl_1200.toml``, with the grade's locked limits, the
                              settings shared with release 1.0, the project's checks planted as
                              faults on the grade's build and the frozen check
reports                       ``make signoff-release-1.2`` (``make signoff`` at 22ee979): the
                              project's checks, the LEF comparison, the timing table, the view
                              comparison, the path classes, the synchronizers' settling time and
                              the DRC deck on every window
============================= ====================================================================

Sign-off run
~~~~~~~~~~~~

Release 1.2 is commit 22ee979. The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of 22ee979 with an empty build folder and an empty ``HOME``. It rebuilt releases 1.0
and 1.1, whose DEFs are their release runs' byte for byte, then the grade, its views and its proof,
and ended ``SIGNOFF PASS lovat_rwl_1200: 31 passed; not applicable: antenna, rebuilt, levels`` with
the release bars, the lock compared and the frozen check applied and passing. The project's seven
checks, the floorplan check, the LEF comparison, the timing table, the view comparison, the path
classes and the synchronizers' settling time passed on the same layout. The DRC deck on every
window, the run's last step, failed on 33 GATE.S.1 markers, a rule that release 1.0's sign-off had
counted as a stock block's but that the grade's 85 sampled windows did not hold, so the make command
ended with an error. Sign-off's drc check alone with seeds 1 to 4 on the same layout counted
GATE.S.1 as stock, and the deck with those runs as stock passed on all 425 windows. The commits
after 22ee979 up to release 1.2.1's work change only the documents and the run records. Release
1.2.1's commits keep release 1.2's DEF byte for byte, and on them ``make signoff-release-1.2`` signs
off release 1.2 as ``make signoff`` did on 22ee979. The run record Release 1.2 sign-off in ``runs/``
keeps the report lines, and the run record 1.2 GHz grade the attempts and the tables against the
1.0 GHz part.

======================================= ===========================================
figure                                  release 1.2
======================================= ===========================================
setup slack, func at SS, aged and fresh +0.7 ps, +19.1 ps
hold slack, func at FF, aged and fresh  +9.1 ps, +9.1 ps
total negative slack, every mode        0
frozen check                            ports, pins, pin order and outline of
                                        release 1.1 unchanged
clock skew and insertion of clk at SS   47.1 ps and 284.4 ps (own check)
idle over full-load standard-cell power 11.5%, at most 15%
static IR drop, worst rail              1.39%, at most 2.5%
standard-cell instances                 68,297 routed
======================================= ===========================================

Known limits
~~~~~~~~~~~~

- The setup margin at SS aged is +0.7 ps, on ``crt_tvalid`` into the mover's root-level clock
  gate, whose clock arrives about 185 ps before the registers' mean arrival that the port budget
  counts from (design review, G7). Three attempts at more margin on that class each made it worse,
  and no RTL change was made. A chip must hold the compaction return's budget of 500 ps exactly.
  The layout moves by a few ps with any change of its inputs, and with the same netlist and a scan
  budget 0.5 ps different it missed by 1.7 ps (run record 1.2 GHz grade).
- The rate at a round trip longer than 5.25 us is derived, not simulated (Lovat-RWL interface,
  Sustained rate), about 151 cycles a record at the 1.0 GHz part's round trip of 6.19 us. An
  entry may be held about 5 cycles longer than the formula's lifetime counts, which the stated
  figures allow for (design review, G5 and G10). Software cannot tell the grade from release 1.1
  by its ID (G9).
- Sign-off's drc check judged 85 of 425 windows, and the flow's deck on every window stands in,
  with GATE.S.1 stock as the sign-off run above describes.
- Every known limit of release 1.1 but its timing figures holds for the grade as well.

Release 1.1
-----------

Release 1.1 of ``lovat_rwl`` adds an interrupt on horizon drops and a new revision ID, and is
made as an ECO on release 1.0's routed database (Lovat-RWL specification, Release 1.1). Release
1.0's RTL, testbench, reference model, constraints and flow scripts stay as they are, and ``make
flow-final`` still rebuilds release 1.0's DEF byte for byte. The patched copy is synthesized on its
own. The ECO stage adds 28 cells in free stretches of the register file's rows, takes out the
filler and decap cells under them and fills the rows again, reroutes only the touched nets, and
puts the two new flops on the fabric clock's leaf net and scan chain. The ECO's netlist is proved
equal to the patched RTL.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==================================== ====================================
item                    release 1.0                          release 1.1
======================= ==================================== ====================================
ID                      32'h4C52_0100                        32'h4C52_0110
IRQ_STATUS bit 3        reads 0, writes ignored              set by each horizon drop, cleared by
                                                             writing 1
IRQ_ENABLE bit 3        reads 0, writes ignored              enables bit 3 into ``irq``
``hwdata[3]``           unread                               read, by one new input buffer
standard cells          69,176                               69,204 (28 added, none removed,
                                                             resized or moved)
scan chains             809 to 861 flops (6.0% apart)        811 to 861 flops (5.8% apart)
decap cells             20,920, 67.64 pF at SS               20,918, 67.60 pF at SS
LEF abstract, SDC       —                                    unchanged, byte for byte
GDS, netlist, SPEF,     —                                    rebuilt from the ECO's database
Liberty views
======================= ==================================== ====================================

Contents
~~~~~~~~

============================= ====================================================================
item                          where
============================= ====================================================================
release 1.0's sources         unchanged, as listed for release 1.0 below
RTL and testbench change      ``eco/irq_horizon_rtl.patch`` and ``eco/irq_horizon_tb.patch``,
                              applied by ``make eco-source`` to a copy in ``build/eco/src``
ECO stage                     ``eco/irq_horizon.tcl`` and ``eco/eco.mk``, on release 1.0's final
                              database as ``make flow-final`` rebuilds it
hand-off views                ``make eco-views``, in ``build/eco/views/``
sign-off configuration        ``signoff/lovat_rwl_eco.toml``, with the locked limits, the settings
                              shared with release 1.0 and a frozen check against release 1.0's
                              DEF (ports, pins, pin order, outline, placement and clock tree, only
                              the two new flops excepted), with goals of 28 cells added, none
                              removed, resized or moved, and at most 72 nets rerouted
reports                       ``make signoff-release-1.1`` (``make signoff`` at 302ca0b): as for
                              release 1.0, and the slack at the ECO's registers and the decap
                              capacitance before and after
============================= ====================================================================

Sign-off run
~~~~~~~~~~~~

Release 1.1 is commit 302ca0b. The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of 302ca0b with an empty build folder and an empty ``HOME``. It rebuilt release
1.0's layout, whose DEF is release 1.0's byte for byte, then the ECO, its views and its proof, and
ended ``SIGNOFF PASS lovat_rwl_eco: 31 passed; not applicable: antenna, rebuilt, levels`` with the
release bars, the lock compared and the frozen check applied and passing. The project's seven
checks, the timing table, the comparison of the views with flat timing, the slack at the ECO's
registers, the decap capacitance and the DRC deck on all 425 windows passed on the same layout, in
76 minutes in all. The commits after 302ca0b up to the grade's work change only the documents and
the run records. Release 1.0's configuration stays runnable on its own database with ``make
signoff-release-1.0``. That whole run was not repeated for release 1.1, but its placement, routing,
grid and slack checks passed on the rebuilt release 1.0 layout. The run record Release 1.1 sign-off
in ``runs/`` keeps the report lines, and the run record ECO of release 1.1 the tables before and
after.

======================================= ===========================================
figure                                  release 1.1
======================================= ===========================================
setup slack, func at SS, aged and fresh +92.7 ps, +120.1 ps
hold slack, func at FF, aged and fresh  +5.8 ps, +9.6 ps
total negative slack, every mode        0
frozen check                            28 cells added, 0 removed, resized or
                                        moved, 68 nets rerouted
clock skew and insertion of clk at SS   44.8 ps and 282.4 ps (own check)
idle over full-load standard-cell power 11.1%, at most 15%
static IR drop, VDD and VSS             0.926% and 1.019%, at most 2.5%
decap capacitance at SS                 67.60 pF (40 fF less than release 1.0)
standard-cell instances                 69,204 routed
======================================= ===========================================

Known limits
~~~~~~~~~~~~

Release 1.0's known limits hold for release 1.1 with its own figures (318 of 43,287 compare points
of the RTL equivalence rest on random cycles), and one more: a horizon drop that queues behind
earlier drops in the slow-event crossing reaches ``irq`` up to 20 ns later for each of them, which
no bench run times. The bench checks bit 3 there only against the counter, not against a time.

Release 1.0
-----------

Release 1.0 of ``lovat_rwl`` is commit d3f6a19. It is the routed block on ASAP7 at a 1.0 GHz core
clock and a 250 MHz fabric clock, signed off at the aged grade in the four modes ``func``,
``func_fresh``, ``shift`` and ``shift_fresh`` at SS, TT and FF.

Contents
~~~~~~~~

============================= ====================================================================
item                          where
============================= ====================================================================
RTL and SRAM wrappers         ``rtl/``, with the SRAM models in ``rtl/models/``
testbench and reference model ``tb/``
protocol models               ``model/``, Lovat-RWL protocol models
constraints                   ``constraints/``, one file for the four modes and the grade
flow                          ``flow/``, from synthesis to GDS with the floorplan, pins, power grid,
                              scan, clock, decap, routing and ECO scripts
hand-off views                ``make flow-views``: GDS, LEF abstract, Liberty at SS (aged), TT and
                              FF, routed netlist, SPEF and the SDC of each mode, in
                              ``build/flow/views/``
sign-off configuration        ``signoff/``, with the locked limits and the pending list
reports                       ``make signoff-release-1.0`` (``make signoff`` at d3f6a19): the
                              timing table by mode and corner, the power ratio by group, the
                              clock-net layers by class, the views against flat timing and the
                              DRC deck on every window
documents                     specification, interface, integration notes, design review,
                              protocol models
============================= ====================================================================

Sign-off run
~~~~~~~~~~~~

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of d3f6a19 with an
empty build folder and an empty ``HOME``. It rebuilt the layout and the views and ended
``SIGNOFF PASS lovat_rwl: 30 passed; not applicable: frozen, antenna, rebuilt, levels``. The
project's seven checks, the timing table, the comparison of the views with flat timing and the DRC
deck on all 425 windows passed on the same layout. The commits after d3f6a19 up to release 1.1's
work change only the documents and the run records. The run record Release 1.0 sign-off in
``runs/`` keeps the report lines and the tables.

======================================= ===========================================
figure                                  release 1.0
======================================= ===========================================
setup slack, func at SS, aged and fresh +92.7 ps, +120.1 ps
hold slack, func at FF, aged and fresh  +5.8 ps, +9.6 ps
total negative slack, every mode        0
clock skew and insertion of clk at SS   44.8 ps and 282.5 ps (own check)
idle over full-load standard-cell power 11.1%, at most 15%
static IR drop, VDD and VSS             0.926% and 1.019%, at most 2.5%
die                                     165.888 x 246.240 um, 40,848 um2
standard-cell instances                 69,176 routed
======================================= ===========================================

Known limits
~~~~~~~~~~~~

* Sign-off's DRC check judges a draw of the die's 10 um windows, and eleven draws judged 236 of
  the 425. This stands in ``signoff/pending`` as ``drc_sample``, marked as a limit of the command.
  The flow's deck on every window stands in for it, but judges neither the 14 rules whose markers
  sign-off counts as a stock block's nor the latch-up rule ACTIVE.LUP.1, whose 30 um reach no
  window holds. It found no other marker but LIG.LISD.S.7 inside the kit's
  ``TIELOx1_ASAP7_75t_L``, whose own layout breaks it. The row was tried again for releases 1.1,
  1.2 and 1.2.1. Each sign-off run judged 85 of 425 windows, and the deck on every window of each
  layout found no marker beyond the stock rules.
* The Liberty views' clock-to-output arcs carry no derate, so on the views' SPEF they read outputs
  up to 66.8 ps early at SS. The views of releases 1.0 to 1.2.1 needed a derate on the block's
  instance at chip level, and release 1.2.2's views replace them.
* The SRAM views are typical only, so every timing, power and IR figure through the macros is an
  estimate, and the SRAM supply currents are the specification's figures.
* No dynamic IR drop, electromigration, glitch power or decap leakage was analysed, and the kit
  has no antenna rules.
* Three mutants survive, shown equivalent by reasoning and simulation without a formal proof, and
  321 of 43,281 compare points of the RTL equivalence rest on random cycles.
* The 64-bit counters carry across bit 32 only in a backdoor bench top, which ``make bench`` and
  ``make test`` run but the sign-off bench, mutant and netlist checks cannot.
* Capture in test mode is not timed and no test patterns exist. Hold at FF is thin (+5.8 ps on
  ``scan_in[15]``).
* The block has 69,176 standard-cell instances against the plan's 50,000. Synthesis gives 41,554
  at the throughput floor of 50 tracker entries, and layout adds the clock tree, about 3,600 hold
  buffers and repair buffering (Lovat-RWL specification, Sizes and margins).
* Utilization is 52.3% placed and 53.9% routed against the 52% that the outline is sized for. The
  floorplan check holds it to 52% within 2 points.
