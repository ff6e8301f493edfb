ECO of release 1.1
==================

This run makes release 1.1 as an ECO on release 1.0's routed database and signs it off on the
ECO's own configuration, ``signoff/lovat_rwl_eco.toml``. The change is that of the Lovat-RWL
specification, Release 1.1: IRQ_STATUS and IRQ_ENABLE bit 3 for the horizon drops, and the ID
32'h4C52_0110. The plan is the specification's ECO plan, written before the first layout run.

The checkout was commit 2c88630 with ``build/`` linked to an empty folder on a new machine. The
command was::

   make signoff SIGNOFF_FLAGS=--record

It rebuilt release 1.0 to GDS (2 minutes 23 seconds at 8 threads; its DEF came out byte-identical
to release 1.0's release run, md5 e4d14f181f423b90627c5dfb5f182dc6), then the ECO stage (38 s),
the ECO's views (31 s), the synthesis of the patched copy (8 s) and the proof of the ECO's netlist
against the patched RTL, and ran the sign-off command at ``-j 8`` in 45 minutes. The command ended::

   PASS  frozen       7 of 7 items passed, 230 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 946 s
           note: not a full proof: 318 of 43287 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR faults       9 of 10 items passed, 99 s
           error power_ratio_open_root_gates: the command fails without the fault: power_ratio
           ERROR: the workload run fails on the netlist
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lovat_rwl_eco (not signed off): 29 passed; failed: faults; not applicable:
   antenna, rebuilt, levels, record

The power ratio check read the testbench's files from the design description's folder, which for
the patched copy under ``build/eco/src`` doubled the path. Sign-off counts those paths from the
project's root, and so does the check since commit 5742c35. On that commit ``signoff run
signoff/lovat_rwl_eco.toml --only faults`` passed 10 of 10 (602 s), ``make eco-check-all`` passed
all seven checks, and the timing table and view comparison, which could not read the configuration
now that it includes two files and the run now that it lists two DEFs, were mended and run. Every
figure below is from this run's layout and extraction; the release run of release 1.1 is the one
of record.

Plan against what was done
--------------------------

========================================= =============================== ===============================
item                                      plan                            done
========================================= =============================== ===============================
cells added                               28, of the masters listed       28, the same masters
cells of release 1.0 removed, resized,    none                            none (frozen check: 0, 0, 0)
moved
placement of new cells                    free stretches within the       x 73.1 to 86.1 um, y 36.7 to
                                          register file's flops, x 31.9   49.7 um; each 0.02 to 2.05 um
                                          to 90.8 um, y 37.3 to 74.5 um   from its pins' centre
filler and decap cells                    removed only under a new cell,  66 removed (20 decap, 46
                                          gaps filled again               filler), 46 placed again (18
                                                                          decap, 28 filler)
nets rerouted                             65 touched, at most 72          65 lost their wires; the
                                                                          frozen check counts 68 (40
                                                                          changed, 28 new)
routing                                   touched nets only               0 violations after detailed
                                                                          routing (5 after its first
                                                                          pass), 0 antenna violations
new flops                                 scan flops on fabric chain 15,  both on chain 15 after
                                          after ``irq_status_q[2]``       ``irq_status_q[2]``, clock on
                                                                          ``clknet_leaf_17_hclk``
chains                                    within 10%                      811 to 861 flops, 5.8% apart
frozen kinds                              ports, pins, pin order,         all unchanged; clock tree
                                          outline, placement, clock tree  changed only by the two sinks
                                                                          named under ``except``
========================================= =============================== ===============================

The placement window of the plan is the register file's flop box with y from 37.3 um; five read
cells and the ``hwdata[3]`` buffer stand in the row at y = 36.99 um and one inverter at 36.72 um,
just below it, since their pins' centres lie at the box's south edge where the AHB-Lite inputs
arrive. The frozen check does not judge the window.

Before and after
----------------

Release 1.0's figures are those of its release run (run 012); release 1.1's are this run's.

.. table:: Worst slack by mode and corner, ps

   =========== ====== ============ ============ =========== ===========
   mode        corner setup, 1.0   setup, 1.1   hold, 1.0   hold, 1.1
   =========== ====== ============ ============ =========== ===========
   func        SS     +92.7        +92.7        +28.0       +28.0
   func        TT     +205.5       +205.5       +16.1       +16.1
   func        FF     +239.3       +239.3       +5.8        +5.8
   func_fresh  SS     +120.1       +120.1       +28.0       +28.0
   func_fresh  FF     +248.6       +248.6       +9.6        +9.6
   shift       SS     +646.4       +646.4       +28.0       +28.0
   shift       TT     +747.4       +747.4       +16.1       +16.1
   shift       FF     +785.2       +785.2       +5.8        +5.8
   shift_fresh SS     +662.4       +662.4       +28.0       +28.0
   shift_fresh FF     +794.5       +794.5       +9.6        +9.6
   =========== ====== ============ ============ =========== ===========

The worst paths are release 1.0's and none of them passes an ECO cell. ``make eco-paths``
(``eco/eco_paths.tcl``) times the inputs of the registers that the ECO adds or feeds anew in the
``func`` mode on this run's extraction. The least setup slack there at SS is 1,088.5 ps (to
``hrdata[3]`` from ``haddr[6]``, an hclk path), and the least hold slack at FF is 10.2 ps (to
``hrdata[3]`` from ``haddr[4]``); from ``hwdata[3]`` they are 1,739.3 ps and 19.5 ps.

.. table:: Other figures

   ======================================= ============================== ==============================
   figure                                  release 1.0                    release 1.1
   ======================================= ============================== ==============================
   standard-cell instances                 69,176                         69,204
   cell area                               10,538.6 um2                   10,542.0 um2
   utilization, routed (own check)         53.91%                         53.92%
   scan chains                             16, 13,719 flops, 809 to 861   16, 13,721 flops, 811 to 861
                                           (6.0% apart)                   (5.8% apart)
   clk skew and insertion at SS (own)      44.8 ps, 282.5 ps              44.8 ps, 282.4 ps
   SLVT share                              4.58%                          4.57%
   idle over full-load cell power          0.111 (1.387 / 12.536 mW)      0.111 (1.387 / 12.537 mW)
   workload power at TT, with macros       55.89 mW                       55.89 mW
   static IR drop, VDD and VSS             0.926% and 1.019%              0.926% and 1.019%
   decap cells                             20,920                         20,918
   decap capacitance at TT and SS          77.94 pF and 67.64 pF          77.89 pF and 67.60 pF
   wire length                             526,498 um                     527,228 um
   router and sign-off DRC violations      0 and 0                        0 and 0
   synthesized cells                       41,554                         41,577 (patched copy)
   ======================================= ============================== ==============================

``make eco-reports`` on this run gave the same timing table, path for path, as run 012 gave for
release 1.0, and the ECO's Liberty views set against flat timing of the ECO's layout gave the same
largest differences as release 1.0's: -68.0 ps at SS, -22.8 ps at TT and -27.2 ps at FF, each the
clock-to-output arc of ``rc_req_ready`` without the grade's derate. The comparison times 53 ports,
and ``hwdata[3]`` is not among them.

Decap cells removed and capacitance lost
----------------------------------------

The new cells stand in the clock root's decap band. The ECO script removed the filler and decap
cells under each new cell and filled the gaps again (``build/eco/eco_cells.txt`` lists each cell).
``make eco-decap-capacitance`` gives each decap cell's capacitance from the kit's netlists at TT
and SS (Decap cells before detailed routing has the method):

=========== ======= ======== ===================== =====================
cell        removed replaced capacitance lost, TT  capacitance lost, SS
=========== ======= ======== ===================== =====================
DECAPx10    12      1        58.95 fF              51.12 fF
DECAPx6     3       4        -3.25 fF              -2.82 fF
DECAPx4     1       3        -4.38 fF              -3.81 fF
DECAPx2     3       6        -3.40 fF              -2.97 fF
DECAPx1     1       4        -1.68 fF              -1.47 fF
total       20      18       46.2 fF               40.0 fF
=========== ======= ======== ===================== =====================

The layout lost 46.2 fF of its 77.94 pF at TT (0.06%), and the totals of the script agree: 77.94 to
77.89 pF at TT and 67.64 to 67.60 pF at SS. Static IR drop did not move at the shown precision.

Equivalence and function
------------------------

The ECO's netlist was proved equal to the patched RTL by the equivalence step of the flow with the
patched copy's synthesis hints; with release 1.0's hints the proof had ended undecided, and release
1.0's netlist against the patched RTL ends different, at bit 4 of ``hrdata`` (the ID). Sign-off's
equiv and rtl checks passed against the patched copy and its synthesis, its gatesim check ran the
patched bench on the ECO's netlist (24 of 24), and its bench check passed 16 of 16 runs, the new
``test=irq_horizon`` among them: bit 3 set by horizon drops, cleared by writing 1, 24 clearing
writes against a drop's arrival (17 after, 4 on and 3 before the arrival edge), IRQ_ENABLE gating,
a fabric reset and a core reset, the ID, and a worst latency of 19.87 ns from the drop report's
first edge to ``irq``. Coverage stayed at 99.4% of lines and 97.8% of branches. The mutant check
caught 27 of 30 and 20 of 20 in control logic; the three survivors are the mutants that survive on release 1.0, whose
equivalence the run record Mutant survivors, counter carry and the host's resend argues, and no
drawn mutant touched the new bit's logic. ``make
eco-bench-faults`` ran the patched bench on five bad copies of the patched RTL and caught each
(release 1.0's RTL, bit 3 from the overtaken drops, a clear that ignores bit 3, a clear that beats
a drop in its cycle, and bit 3 set one hclk cycle late).

What failed on the way
----------------------

- The first RTL patch set bit 3 from slow event 2, the overtaken drops, which stands next to the
  horizon drops in the crossing; it was found by reading the event order before any layout run and
  fixed in commit 46051f1.
- The script's first runs stopped on object queries: ``haddr[10]`` and ``haddr[11]`` drive an
  inverter, not a buffer, as timing repair left them, so the script takes the kind of the port's
  single load from its caller and stops when a query does not match exactly one object. A netlist
  reader refuses a cell and a net of one name, so the new cells are named ``u_eco_*`` and their
  nets ``eco_*``. The logs of those runs were not kept.
- A make target that set the patched sources on a target with flow prerequisites once rebuilt
  release 1.0's flow from the patched RTL; the variable was moved to the ECO's own targets, and
  ``make flow-final`` again makes release 1.0's DEF byte for byte.
- The proof with release 1.0's hints ended undecided (about 58,000 points); the ECO's proof now
  takes the patched copy's hints.
- In this run: the power ratio check's doubled path (above), and the timing table and view
  comparison, which read only one included file and expected one DEF among the run's inputs.

DRC on every window
-------------------

Sign-off's drc check judged its 85 windows with no violation. ``make eco-drc-full`` ran the flow's
deck on all 425 windows of the ECO's GDS, as run 012 did on release 1.0's, and passed: no marker
beyond the rules that sign-off counts as stock, 131,416 markers in those rules against 131,289 on
release 1.0, and the 108 markers of LIG.LISD.S.7 inside ``TIELOx1_ASAP7_75t_L`` as before. The
rules whose counts changed:

============ ============= ============= ======================
rule         release 1.0   release 1.1   windows, 1.0 and 1.1
============ ============= ============= ======================
LIG.S.4-5    13,823        13,825        202, 202
M1.S.2       14,009        14,011        205, 205
M4.S.4       51            53            30, 31
M4.S.5       4,134         4,136         209, 209
V5.M6.AUX.2  8,662         8,669         95, 95
V6.M7.AUX.2  27,490        27,602        314, 315
============ ============= ============= ======================

The 127 further markers all lie in stock rules and were not traced to single cells or nets; the
layout differs from release 1.0's only by the ECO's cells, fill and rerouted nets. The latch-up rule
ACTIVE.LUP.1 stays unjudged, as on release 1.0.

Not run or not judged
---------------------

The timing of a drop that queues behind earlier drops in the crossing is not checked against a time
(design review, case list of release 1.1). The sign-off DRC sample judged 85 of the die's 425
windows, as on release 1.0; the row ``drc_sample`` stays in ``signoff/pending`` with a reason that
starts with ``tool:``, and ``make drc-full`` stands in for it.
