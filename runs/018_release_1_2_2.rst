Release 1.2.2
=============

This record covers release 1.2.2: Liberty models of both current parts that a chip times as they
are, a check that holds them to flat timing, and a test or a proof attempt for each surviving
mutant, with no layout change. The parts are the 1.0 GHz part on release 1.1's layout and the
1.2 GHz grade on release 1.2.1's layout. Release 1.2.2's sign-off configuration,
``signoff/lovat_rwl_1_2_2.toml``, judges release 1.2.1's netlist, DEF and GDS with the design
taken from release 1.2.2's own copy of the sources (``build/release_1_2_2/src``), which carries no
patch, and plants the named survivors as faults (``signoff/lovat_rwl_1_2_2.mutants.toml``).

Release 1.2.2 is commit 011736d. Its release run, 018c, was ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of 011736d with ``build/`` linked to an empty folder and an empty ``HOME``. It
rebuilt release 1.0, release 1.1 and release 1.2.1's layout, and the DEF md5 step found each DEF
with its committed md5 (e4d14f18, 3ffbf528, 48891b18). The sign-off command ran at ``-j 8`` for 47
minutes (2,232 s to its last timing check, then 569 s of faults) and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  frozen       4 of 4 items passed, 216 s
   PASS  slack        60 of 60 items passed, 372 s
   PASS  rtl          7 of 7 items passed, 826 s
           note: not a full proof: 314 of 43299 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1436 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1563 s
   PASS  clocks       26 of 26 items passed, 2230 s
   PASS  sdc          43 of 43 items passed, 2232 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 569 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lovat_rwl_1_2_2: 31 passed; not applicable: antenna, rebuilt, levels

(the lines of the other checks, all PASS, are left out). The figures line::

   setup_slack_ns=0.008524 hold_slack_ns=0.004728 period_ns=0.833 cell_area_um2=10435
   bench_cycles_per_record=129 bench_read_check_cycles=5 power_mw=67.855 synth_cells=41640

After it, in the same run, the project's seven checks passed (skew 53.0 ps and insertion 296.0 ps,
SLVT 8.86%, idle ratio 0.135, scan chains 811 to 861 flops, utilization 53.65%), as did the
floorplan check, the LEF comparison (1,611 pins as release 1.1's), the timing table, the view
comparison of release 1.2.1's views, the path classes on sign-off's extraction and the
synchronizers' settling time (632.1 ps on clk, 3,840.6 ps on hclk), the DRC deck on all 425
windows (no marker beyond the stock rules), the goals and the goals script's bad input. Then
``make eco-parasitics``, the views of both parts, the view check of both (``view check PENDING``,
with the two listed bounds and the same figures as in 018b), its three bad-input cases, each
failing as expected, and the idle-window check, which passed on the copy and caught all five
planted survivors. make ended with status 0 after 6,891 s (1 h 55 min).

The first release run, 018b, of 9aa3be8 in the same way, passed every step up to the view check's
bad inputs with the same sign-off lines and figures (the sign-off command's ``record`` check passed
24 of 24 against 018a's rows). There the check of today's views stopped with ``sign-off report
build/signoff/lovat_rwl_eco/report.json is missing``: the make step gave the view check the
1.0 GHz part's parasitics run but not its bad inputs, and a clean build has no release 1.1
sign-off run. The check failed as it must when it cannot run. Commit 011736d passes the bad inputs
the same runs, and on 018b's build the bad inputs then failed as expected.

Record run
----------

Run 018a, ``signoff run signoff/lovat_rwl_1_2_2.toml -j 8 --record`` in the work tree at
8dc4074, on the layouts that ``make`` had built there, wrote the ``runs/signoff.csv`` rows
of ``lovat_rwl_1_2_2`` and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  slack        60 of 60 items passed, 407 s
   PASS  bench        16 of 16 items passed, 749 s
   PASS  rtl          7 of 7 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  mutants      2 of 2 items passed, 1580 s
   PASS  clocks       26 of 26 items passed, 2315 s
   PASS  sdc          43 of 43 items passed, 2317 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 553 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovat_rwl_1_2_2: 30 passed; not applicable: antenna, rebuilt, levels, record

(the other checks' lines, all PASS, are left out). It took 50 minutes at ``-j 8``, beside the
views stage and the view check at five sessions. Its figures are release 1.2.1's (setup +8.5 ps,
hold +4.7 ps, 10,435 um2, 67.855 mW), since the netlist, layout and RTL are release 1.2.1's. The
mutants check drew the same survivors as release 1.2.1's release run (1, 14, 103 and 105), and
the faults check passed 16 faults: release 1.2.1's eleven and the five planted survivors, each
failing ``make check-idle-window-as-is`` with its message.

Plan against what was done
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - done
     - where
   * - models for every mode and corner, late and early, with every arc derated as sign-off
       derates it, read with no instance derate
     - twenty models a part on Liberty copies scaled by the analysis's cell derate (Method)
     - ``flow/hand_off.mk``, ``flow/hand_off.tcl``
   * - one extraction: sign-off's, for the models, the SPEF views and the comparison
     - the parasitics of the sign-off run that judged each layout; the 1.0 GHz part's from
       ``make eco-parasitics``, which runs release 1.1's configuration with ``--only
       parasitics`` and whose SPEF equals release 1.1's sign-off extraction but for its date line
     - ``release_1_2_2/release.mk``
   * - accuracy: 2 ps optimism, 10 and 40 ps pessimism, every timed port, reasons for ports
       without an arc
     - met but for two bounds, listed in ``signoff/pending`` with their best figures
     - View check before and after
   * - pins of the Liberty, LEF, netlist and SDC views
     - checked by the view check; no mismatch
     - ``flow/view_check.py``
   * - the view comparison becomes a check, seen to fail on two bad inputs
     - ``make view-check-faults``: today's underated models and a model with ``mv_tlast`` dropped
     - ``tests/cases/README.rst``
   * - path classes on sign-off's extraction
     - ``func`` at FF now lists ``crq_ready`` at +4.7 ps, as sign-off's slack check has
     - ``flow/grade.mk``, ``flow/path_classes.py``
   * - tests for the surviving mutants, planted one by one
     - five of six caught by the idle-window check; survivor 18 open
     - Mutants
   * - proofs of release 1.0's survivors
     - every proof undecided within its budget; no counterexample changes a block output
     - Proofs
   * - own folder and copy; release 1.2.1 runs as signed off
     - ``release_1_2_2/``, ``build/release_1_2_2/src``; ``respin/`` unchanged
     - ``make release-1.2.2-source``
   * - layout unchanged, held by md5
     - ``make def-md5-RELEASE`` in every ``make signoff*`` target; bad input ``def_md5_row_moved``
     - ``signoff/def_md5.csv``
   * - README of about 150 lines, history in the release note
     - done
     - ``README.rst``, Lovat-RWL releases

Method
------

The model writer takes a model's setup and hold arcs from the session's slacks, with every derate
that the session holds, but writes each clock-to-output arc as the path's delay with none. Each
attempt below was made on the 1.0 GHz part in ``func`` at SS on sign-off's extraction, where
flat timing gives ``rc_req_ready`` 631.7 ps at most and 445.5 ps at least.

.. list-table::
   :header-rows: 1
   :widths: 5 35 20 40

   * - #
     - attempt
     - ``rc_req_ready`` max / min, ps
     - what it taught
   * - 0
     - the views of releases 1.0 to 1.2.1, written with the grade's derates
     - 564.9 / 468.8
     - 66.8 ps short and 23.3 ps long against flat timing
   * - 1
     - every derate unset
     - 564.8 / 469.0
     - the clock-to-output arc is exactly the path's delay without derate, while setup arcs do
       take the derates (``host_tdata[0]`` moves from -15.1 to -39.6 ps without them)
   * - 2
     - the cell and net derates restated with ``-clock`` and ``-data``; on every instance; on
       every library cell; a net derate on every net; another scene or corner argument; a scene on
       a mode of its own; the on-chip-variation analysis type
     - unchanged in each
     - no form of derate reaches the clock-to-output arcs
   * - 3
     - Liberty copies whose ``cell_rise`` and ``cell_fall`` tables are scaled by the analysis's
       cell derate (1.1235 late, 0.95 early; the SRAMs 1.23585 and 0.855), with each derate of the
       constraints divided by its copy's scale
     - 631.8 / 446.4
     - works; setup arcs stay within 0.5 ps
   * - 4
     - at FF in the aged modes, late: data cells at 1.05 and the 1,386 clock-network cells moved
       in the session onto a clock copy at 1.1235
     - 360.7 against 362.1 at FF
     - the remaining 1.4 ps is the 5% net derate on the wires, which no copy carries
   * - 5
     - the models written in the open timer from the routed DEF, with the same copies
     - every arc kind over 2 ps optimistic, up to 85 ps
     - the open timer's model writer drops every derate, setup and hold included, and adds
       supply pins that the netlist lacks; not used

The AHB-Lite inputs' pessimism (up to 31 ps on sign-off's extraction in the views of releases 1.0
to 1.2.1, 23.1 ps in release 1.2.2's) comes from the layout tool's timer, which writes the
models. On the path from ``hsize[0]`` its stages agree with sign-off's timer within 0.06 ps but for
three complex cells (``OA332x1``, ``OA331x2``, ``AO32x1``), where it adds a delay for inputs that
switch together, 10.8 ps on one arc before the derate. Flat timing in the layout tool gives the
model's figure to 0.01 ps, so the difference is the timer's and not the layout's. The same term
makes the grade's ``rc_req_valid`` hold at FF 10.4 ps pessimistic. The timer has no setting for
it, and the open timer's model writer is worse (attempt 5).

View check before and after
---------------------------

Before: the views of releases 1.1 and 1.2.1 as their release runs built them (``func`` at SS, TT
and FF, one model a corner on the views' own SPEF), judged by the view check on sign-off's
extraction, which is ``make view-check-faults``'s first bad input. Figures in ps; optimism is
what a model promises the chip beyond the routed block, pessimism the reverse, and a negative
figure means that no arc of the row leans that way. The 1.0 GHz part::

   =======================
   
   The views in ``build/lead_vc/faults/underated_lovat_rwl/views`` are set against flat timing of ``build/eco/final.def`` on sign-off's extraction in ``build/signoff/lovat_rwl_eco/parasitics``, in every mode and corner of the manifest. Both sides have zero input and output delays on each port's own clock, a 10 fF load, no driving cell and the mode's case analysis. The flat design reads the kit libraries as sign-off reads them, 3 files of each corner from the run's own copies, and takes the derates of its sign-off. The models take no derate. Optimism is the amount by which a model promises the chip more than the routed block gives (a smaller setup or hold requirement, a shorter maximum or a longer minimum), and pessimism the reverse, so a negative pessimism means that every arc of its row is optimistic. The bounds are 2 ps of optimism, and 10 ps of pessimism at a core-clock port and 40 ps at a fabric-clock port.
   
   ==== ====== ==================== ==== ============ =================== ============= ===============
   mode corner arc                  arcs optimism, ps at                  pessimism, ps at
   ==== ====== ==================== ==== ============ =================== ============= ===============

The grade::

   ============================
   
   The views in ``build/lead_vc/faults/underated_lovat_rwl_1200/views`` are set against flat timing of ``build/respin/final.def`` on sign-off's extraction in ``build/signoff/lovat_rwl_1_2_1/parasitics``, in every mode and corner of the manifest. Both sides have zero input and output delays on each port's own clock, a 10 fF load, no driving cell and the mode's case analysis. The flat design reads the kit libraries as sign-off reads them, 3 files of each corner from the run's own copies, and takes the derates of its sign-off. The models take no derate. Optimism is the amount by which a model promises the chip more than the routed block gives (a smaller setup or hold requirement, a shorter maximum or a longer minimum), and pessimism the reverse, so a negative pessimism means that every arc of its row is optimistic. The bounds are 2 ps of optimism, and 10 ps of pessimism at a core-clock port and 40 ps at a fabric-clock port.
   
   ==== ====== ==================== ==== ============ ===================== ============= ================
   mode corner arc                  arcs optimism, ps at                    pessimism, ps at
   ==== ====== ==================== ==== ============ ===================== ============= ================

Both fail on every clock-to-output row, up to 68.0 ps at ``rc_req_ready`` at SS, on the hold arcs
at every corner (11.3 ps at ``host_tdata[182]`` at SS), and on core-clock setup pessimism (16.1 ps at ``rc_req_page[11]`` on the 1.0 GHz
part); the check also lists their seven missing conditions and their SPEF, which is not
sign-off's extraction.

After: release 1.2.2's views in the release run, with the same check. The 1.0 GHz part::

   =======================
   
   The views in ``build/release_1_2_2/views/lovat_rwl`` are set against flat timing of ``build/eco/final.def`` on sign-off's extraction in ``build/signoff/eco_parasitics/parasitics``, in every mode and corner of the manifest. Both sides have zero input and output delays on each port's own clock, a 10 fF load, no driving cell and the mode's case analysis. The flat design reads the kit libraries as sign-off reads them, 3 files of each corner from the run's own copies, and takes the derates of its sign-off. The models take no derate. Optimism is the amount by which a model promises the chip more than the routed block gives (a smaller setup or hold requirement, a shorter maximum or a longer minimum), and pessimism the reverse, so a negative pessimism means that every arc of its row is optimistic. The bounds are 2 ps of optimism, and 10 ps of pessimism at a core-clock port and 40 ps at a fabric-clock port.
   
   =========== ====== ==================== ==== ============ ========================= ============= =========================
   mode        corner arc                  arcs optimism, ps at                        pessimism, ps at
   =========== ====== ==================== ==== ============ ========================= ============= =========================

The grade::

   ============================
   
   The views in ``build/release_1_2_2/views/lovat_rwl_1200`` are set against flat timing of ``build/respin/final.def`` on sign-off's extraction in ``build/signoff/lovat_rwl_1_2_2/parasitics``, in every mode and corner of the manifest. Both sides have zero input and output delays on each port's own clock, a 10 fF load, no driving cell and the mode's case analysis. The flat design reads the kit libraries as sign-off reads them, 3 files of each corner from the run's own copies, and takes the derates of its sign-off. The models take no derate. Optimism is the amount by which a model promises the chip more than the routed block gives (a smaller setup or hold requirement, a shorter maximum or a longer minimum), and pessimism the reverse, so a negative pessimism means that every arc of its row is optimistic. The bounds are 2 ps of optimism, and 10 ps of pessimism at a core-clock port and 40 ps at a fabric-clock port.
   
   =========== ====== ==================== ==== ============ ========================= ============= =========================
   mode        corner arc                  arcs optimism, ps at                        pessimism, ps at
   =========== ====== ==================== ==== ============ ========================= ============= =========================

Every port that flat timing times is compared: 789 inputs and 769 outputs in each condition, and
the port-to-port arc from ``rst_n`` to ``rc_req_ready`` in the shift modes. No port differs between
the Liberty, LEF and netlist views, every object of the four SDC views matches the netlist view,
and each SPEF view is sign-off's file but for its date line. The ports without an arc on either
side are the fifteen unread inputs (``[[allow]]`` ``unread_input``), ``scan_en`` and
``test_mode`` under case analysis, and the hold of ``rst_n`` and ``hresetn``, a false path in every
mode's constraints. Two bounds are still missed, each listed in ``signoff/pending`` with its best
figure: 2.1 ps of optimism at ``scan_out[10]`` (1.0 GHz part) and ``scan_out[8]`` and ``[12]``
(grade) at FF, and 10.4 ps of pessimism at the grade's ``rc_req_valid`` hold at FF. The check
passes with both open (``view check PENDING``), and fails on any miss beyond those figures.

``make view-check-faults`` failed as it must on its two bad inputs: the views above
(``func SS clock to output, max: 769 arcs over 2 ps optimistic, 68.0 ps at rc_req_ready``) and
release 1.2.2's first model of the 1.0 GHz part without ``mv_tlast`` (``pins: Liberty view
lovat_rwl_func_SS_late.lib lacks port mv_tlast``).

Mutants
-------

Sign-off draws its mutants afresh in each run, so the survivors named in release 1.2.1's records
are planted by patches of their own (``tests/cases/mutant_*.patch``) and judged on their own.
Release 1.2.2's configuration plants the five that a check catches as faults of its sign-off run,
whose faults check in run 018a caught each with the check's message. None of the six changes a
block output from reset, so no port test can catch them and release 1.2.2's copy carries no
testbench patch. For 103 and 105 that rests on reading the RTL and on the bench's twelve runs in
the simulator on each mutated copy, which gave the unmutated copy's signature, not on a proof.

.. list-table:: Survivors of releases 1.0 to 1.2.1
   :header-rows: 1
   :widths: 22 26 26 26

   * - mutant and patch
     - what it changes
     - test or proof
     - result
   * - tracker ``busy`` reset to 1 (release 1.0's survivor 2, release 1.2.1's 1),
       ``mutant_tracker_busy_reset.patch``
     - the tracker's clock request stays high one cycle longer after the core reset
     - idle-window check: the tracker's root gate must be closed from the first clk edge after
       the core reset; equivalence proof of the tracker behind its own root gate from reset
     - caught: ``fault: tracker gate enable still high 1 edge after the core reset, at most 0``.
       Proof undecided (exit 2) on releases 1.0 and 1.2.1 within 450 s and 280 s
   * - low staging macro's write enable stuck at 1 (survivor 14 of both runs),
       ``mutant_staging_write_enable_stuck.patch``
     - the low staging macro also writes in every re-append read, a word that is never read
     - idle-window check over the whole workload run: each staging macro's write enable against
       the mover's stored beats; equivalence proof of ``lovat_mover`` with its SRAM models
     - caught: ``fault: u_mover.u_staging_low write enable asserted in 4077 cycles, 2285 of them
       storing no returned beat``, against 1792 and 1792 on the copy. Proof undecided (exit 2)
       within 373 s and 420 s: 20,861 registers of the golden stayed unpaired
   * - ``page_state_q`` of page 1 never takes the default branch (release 1.0's survivor 18),
       ``mutant_page_state_default_stuck.patch``
     - the unused state code 7 would hold instead of returning to free; no reset or transition
       reaches it
     - equivalence proof of ``lovat_mover`` from reset
     - open: undecided (exit 2) within 468 s and 420 s; the checker did not show code 7
       unreachable. No simulation can reach it. Listed
   * - control 103: the mirror completion offset loads in every cycle,
       ``mutant_completion_offset_every_cycle.patch``
     - the ungated register follows ``cpl_mir_offset`` while ``cpl_mir_valid`` is low; every
       reader of it is masked by the valid or used only after a load with it
     - idle-window check: ungated registers hold while every input valid is low and the data lines
       change in each cycle
     - caught: ``fault: u_tracker.mirror_port_offset changed on 1997 edges of the idle window with
       every input valid low``
   * - control 105: the ingress slice's ``slice_early_last`` read inverted,
       ``mutant_slice_early_last_inverted.patch``
     - the flag's register is read only in cycles with no accepted beat, where ``host_tready`` is
       already low
     - idle-window check, as above
     - caught: ``fault: u_append.slice_early_last changed on 1999 edges of the idle window with
       every input valid low``
   * - the output slices' ``busy_next`` stuck at 1 (function run of release 1.2.1's copy),
       ``mutant_output_slice_busy_stuck.patch``
     - the append unit's clock stays on
     - idle-window check: each root gate closes within 16 cycles of the last transfer; equivalence
       proof of the append unit behind its root gate
     - caught: ``fault: append gate enable high on 1999 edges of the idle window, the last 1999
       cycles after its start, at most 16``. Proof undecided (exit 2) within 404 s

Proofs
------

``make mutant-proofs`` runs the equivalence checker from reset (20 core-clock cycles of reset,
registers without a reset alike in both designs) with the SRAM models of ``rtl/models/`` in place
of the macros, on release 1.0's ``rtl/`` and on release 1.2.1's copy, each mutated copy against
the unchanged one. The mover's mutants are proved at ``lovat_mover`` with its SRAM wrappers. The
tracker's and the output slice's change only a clock request, so their units are proved behind a
root gate of their own that the clock request enables, as in the top, with the tracker's
``alloc_valid`` formed as the index forms it. The budgets were 280 to 470 s on 2 threads.

==================================== ======= ====== ==== ==================================================
mutant                               release exit   s    cause
==================================== ======= ====== ==== ==================================================
tracker ``busy`` reset to 1          1.0     2      450  budget spent; the busy register differs under a
                                                         guessed pairing, and no run showed it at a port
tracker ``busy`` reset to 1          1.2.1   2      280  the same
low staging write enable stuck at 1  1.0     2      373  the pairing breaks at the staging macro's memory;
                                                         20,861 registers of the golden stayed unknown
low staging write enable stuck at 1  1.2.1   2      420  budget spent
``page_state_q`` default stuck       1.0     2      468  the unused code 7 was not shown unreachable
``page_state_q`` default stuck       1.2.1   2      420  budget spent
output slices' ``busy_next`` at 1    1.2.1   2      404  the busy register differs under a guessed
                                                         pairing, and no run showed it at a port
bad input: tracker at its own ports  1.0     1      1    difference at ``clock_request`` in frame 41, as
                                                         expected
==================================== ======= ====== ==== ==================================================

No proof passed, and none gave a counterexample at a block output. The first tracker job, without
the rule on ``alloc_valid``, found a difference at ``trk_count[0]`` from ``alloc_valid`` high with
``alloc_pending`` low in the first cycle after reset, which the block cannot produce, since the
index forms ``alloc_valid`` from ``alloc_pending``. Replayed in the simulator on the two copies,
the bad input's counterexample changed ``clock_request`` alone, which is no block output.

Path classes on sign-off's extraction
-------------------------------------

``make respin-classes`` on release 1.2.1's layout with the extraction of its sign-off run lists,
in ``func`` at FF, one hold endpoint within 5 ps, ``crq_ready`` to ``u_mover.crq_fire_q`` at
+4.7 ps, as sign-off's slack check has; on the flow's own extraction it had listed none. In
``func`` at SS it lists 601 endpoints within 50 ps of setup, the worst ``rc_req_valid`` to
``u_read_check.queue_count[1]`` at +8.5 ps, and in ``func_fresh`` at SS 103, the worst at +36.4 ps.

Times and other steps
---------------------

In release run 018c at ``-j 8`` for the sign-off command and 8 sessions for the views:

=================================================== ===========================================
step                                                time
=================================================== ===========================================
``make eco-parasitics``: sign-off's parasitics      528 s (the SPEF is written within the
check on release 1.1's layout                       first half minute; the rest times every
                                                    mode and corner)
views stage, 1.0 GHz part                           132 s
views stage, grade                                  127 s
view check, 1.0 GHz part, sessions                  187 s
view check, grade, sessions                         181 s
=================================================== ===========================================

In the work tree, the SPEF that ``make eco-parasitics`` wrote equalled that of release 1.1's
whole sign-off run byte for byte but for its date line. ``make def-md5-1.2.2`` found releases 1.0, 1.1 and 1.2.1's DEFs with
their committed md5s, and ``make def-md5-fault`` saw the step fail on release 1.2.1's DEF with the
origin of its first row moved by 1 nm (``def md5 FAIL: release 1.2.1: build/def_md5_fault/final.def
has md5 b6a74e58...``).

On commit 9aa3be8, ``.ci/run`` in a fresh clone with an empty ``HOME`` passed in 882 s on 15
cores, beside the release run, with release 1.2.2's function run as the fifth run side by side.

