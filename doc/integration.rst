Lovat-RWL integration notes
===========================

Lovat-RWL is a hard block, ``lovat_rwl``, for the NIC's memory-disaggregation path. It takes
evicted pages from host DMA on its west edge, sends each as a record to the primary and mirror
replicas of the RDMA transport on its east edge, and is configured over AHB-Lite on its south edge.
It is one flat level on ASAP7 with nine SRAM macros, a 1.0 GHz core clock ``clk`` and a 250 MHz
fabric clock ``hclk``, signed off at the aged grade. The ports and registers are specified in the
Lovat-RWL interface, and the behaviour behind them in the Lovat-RWL specification.

Figures that come from sign-off are those of the release run of release 1.0, |run of record|,
which ended with every check passed or not applicable under the release bars. They are defined
once, in `Figures of record`_. Release 1.1 changes them only where `Release 1.1`_ says so. None
of them applies to the 1.2 GHz grade of release 1.2, whose own figures are in `1.2 GHz grade`_,
or to its respin, release 1.2.1, whose figures are in `Release 1.2.1`_.

Release 1.2.3 lays out both parts again, the 1.0 GHz part and the 1.2 GHz grade (`Release
1.2.3`_), and both are signed off by its release run. Release 1.2.3's hand-off views are made as
release 1.2.2 made its views (`Release 1.2.2`_). The views of releases 1.0 to 1.2.2 are described
below as the record of those releases.


Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's routed block, and the chip sees three changes.

- Registers: IRQ_STATUS bit 3 is set by every moved record that the horizon drops and cleared by
  writing 1; IRQ_ENABLE bit 3 enables it into ``irq``. ``irq`` follows at most 2 clk and 6 hclk
  cycles (26 ns) after the engine registers a drop that finds no earlier drop crossing. ID reads
  32'h4C52_0110. Both bits reset to 0 with the fabric reset and are kept through a core reset
  (Lovat-RWL interface, Registers).
- Pins: the outline, every pin's place, layer and order, and the supply pins are release 1.0's.
  ``hwdata[3]``, unread in release 1.0, now feeds an input buffer at x = 86.1 um, y = 37.0 um,
  and the chip must drive it as AHB-Lite requires.
- Views: the LEF abstract is byte for byte release 1.0's, so the chip's floorplan and routing
  need no change. The GDS, netlist, SPEF and Liberty views change, and the SDC of each mode is
  release 1.0's byte for byte. In the Liberty views ``hwdata[3]`` gains setup and hold arcs to
  ``hclk`` and 5.78 fF of input capacitance at SS (0.0095 fF before, as a pin with no load;
  ``hwdata[2]`` has 0.77 fF). Its tables ask for 184.0 to 231.4 ps of setup and up to 54.3 ps of
  hold at SS, and 66.2 to 93.5 ps of setup and 14.6 to 45.5 ps of hold at FF, within the range of
  the other ``hwdata`` bits (up to 529.3 ps of setup at SS and 53.5 ps of hold at FF). Inside the
  block, under the constraints' port budget, the path from ``hwdata[3]`` has 19.5 ps of hold slack
  at FF and 1,739.3 ps of setup slack at SS in the ``func`` mode.

Every worst slack by mode and corner, the clock tree's skew and insertion within 0.1 ps, the static
IR drop, the workload power and the idle power ratio of release 1.1's release run (run 014 on
commit 302ca0b) equal release 1.0's; the run record ECO of release 1.1, in ``runs/``, sets them
side by side, with the 28 cells
that the ECO added, the 20 decap cells it took out (40 fF of 67.64 pF at SS) and the chains of 811
to 861 flops.

.. figure:: images/lovat_rwl_eco_area.png
   :width: 320
   :alt: the ECO's cells in the register file's rows

   The register file's rows from x = 66 to 94 um and y = 30 to 56 um in release 1.1, with the 28
   cells of the ECO highlighted and the wiring hidden (``make eco-picture``).


1.2 GHz grade
-------------

Release 1.2 is a second grade of release 1.1. It has the same function, registers, ID and 50 tracker
entries, and runs ``clk`` at 0.833 ns (1.2 GHz) in the functional modes. It keeps release 1.1's
outline, pins and pin order, so a chip can put it in release 1.1's place (Lovat-RWL interface,
1.2 GHz grade).

Budgets
~~~~~~~

Every core-clock port keeps the 1.0 GHz part's budget in ps, as `Port timing`_ gives it, because the
chip's wires to the same pins do not get shorter with the clock. Against the 0.833 ns period the
budgets take 48% to 66% of the cycle, where they took 40% to 55% at 1.0 ns, so the paths inside the
block lose the whole 167 ps of the shorter cycle. ``hclk`` stays at 4.0 ns (250 MHz) with the
AHB-Lite budget of 1.8 ns, and scan shift stays at 10 ns (100 MHz) on both clocks with half the
period on every port, so the test controller's obligations in `Scan`_ do not change.

Three figures follow the core period. The bound on the reset wires inside the block is 0.833 ns
where `Resets`_ gives 1.0 ns, the bound on each crossing between ``clk`` and ``hclk`` is 0.833 ns
where `Clocks`_ gives 1.0 ns, and the scan ports' budget in the functional modes on ``clk`` is half
of 0.833 ns where `Port timing`_ gives 500 ps. The minimum reset lengths of `Resets`_ hold in
cycles, and their times at 1.0 ns are longer than the grade needs, so a reset sequence made for the
1.0 GHz part also serves the grade.

Views
~~~~~

``make grade-views`` writes the grade's views into ``build/grade_1200/views/`` as ``make
flow-views`` does for release 1.0: the GDS, the LEF abstract, the netlist, the SPEF, a Liberty
model for each of SS, TT and FF, each from a session with that corner alone, and the SDC of each
mode. The LEF abstract is release 1.1's byte for byte, so its outline, pins, layers and
obstructions are unchanged and a chip floorplan made for release 1.1 takes the grade as it is
(``make grade-lef-compare`` holds the outline and pins). Every other view is the grade's own. The
SDC of ``func`` and ``func_fresh`` defines ``clk`` at 833 ps and bounds the crossings and the
reset wires at 833 ps; its port budgets are release 1.1's in ps, taken against the grade's own
reference register. In every mode the budgets count from
the grade's own reference register, and the crossing bounds and the reset wires' bound to their
synchronizers follow the functional period, in the shift modes too.

The Liberty models carry the grade's derates in their setup and hold arcs but not in their
clock-to-output arcs, as release 1.1's do. Set against flat timing of the routed grade in ``func``
(``make grade-reports``, on the release run's extraction), the largest differences of the models as
written are -54.3 ps at SS, on the clock-to-output arc of ``mv_tready``, +20.6 ps at TT and
-23.4 ps at FF. The views of releases 1.0 to 1.2.1 needed a derate on the block's instance for
that reason, and release 1.2.2's views replace them.

Timing and power
~~~~~~~~~~~~~~~~

============================================ ===================================================
figure                                       1.2 GHz grade, release run
============================================ ===================================================
setup slack, ``func`` at SS, aged and fresh  +0.7 ps and +19.1 ps
hold slack, ``func`` at FF, aged and fresh   +9.1 ps and +9.1 ps
clock skew and insertion of clk at SS        47.1 ps and 284.4 ps (own check), 40.8 ps sign-off
port registers from the mean arrival         17.9 ps, within 41.6 ps (5% of 833 ps)
idle over full-load standard-cell power      0.115 (1.725 over 15.037 mW at TT)
static IR drop, worst rail                   1.39% (9.7 mV)
standard-cell instances and area             68,297 and 10,408.7 um2 (53.58%)
============================================ ===================================================

The worst setup path runs from ``crt_tvalid`` into the enable of the mover's root-level clock
gate, whose clock arrives earlier than the registers' from which the port budget counts. The chip
must therefore hold the compaction return's budget of 500 ps for ``crt_tvalid`` exactly; the other
return ports, ``cpl_*`` and ``mv_tvalid``, feed root gates in the same way with a few ps more.

Rate against round trip
~~~~~~~~~~~~~~~~~~~~~~~

The transport's round trip obligation (`Transport obligations`_) stays in cycles, so in time it is
shorter at the grade than at 1.0 ns. The testbench's runs keep the round trip at 6,191 cycles and
therefore measure the 129 cycles a record at each grade's own period. A transport that meets the
obligation in time at 1.0 ns but not at 0.833 ns can lower the grade's rate without harm. The
round trip in microseconds up to which each grade sustains 129 cycles a record, and the rate of each
at the 1.0 GHz part's round trip, are given in the Lovat-RWL interface, Sustained rate. They are
derived from the tracker entry's lifetime in the Lovat-RWL specification, Sizes and margins, which
counts the cycles from an entry's free to its next allocation and whose steps are read from the
RTL. The testbench's runs do not measure them.


Release 1.2.1
-------------

Release 1.2.1 is a new layout of the 1.2 GHz grade with the same function, registers, ID
32'h4C52_0110, outline and pins as releases 1.1 and 1.2, and ``clk`` at 0.833 ns in the functional
modes (Lovat-RWL specification, Release 1.2.1). A chip that takes release 1.2 takes release 1.2.1
in the same place, with the same floorplan, pins, clocks, resets and obligations. Everything that
`1.2 GHz grade`_ says holds for it but the figures below and the scan ports' functional budget.

Inside the block, the registers that take a port's first presentation on ``crt_*``, ``mv_*``,
``cpl_*``, ``host_*`` and ``rc_req_*`` run on the ungated core clock, so no port reaches a root
clock gate's enable, and the output slices keep two entries, so ``pri_tready`` and ``mir_tready``
reach only the slices' pointers and valid bits. Seen from the pins the behaviour is release 1.1's:
the locked testbench, which compares every port with the reference model, passes on the patched
sources (run record Release 1.2.1).

Views
~~~~~

``make respin-views`` writes the views into ``build/respin/views/`` as ``make grade-views`` does
for the grade.

========================= ===========================================================================
view                      against release 1.2
========================= ===========================================================================
LEF abstract              byte for byte release 1.1's and release 1.2's (md5 5b745c31): the same
                          outline, pins, layers and obstructions; ``make respin-lef-compare`` holds
                          the outline and the 1,611 pins shape for shape
SDC of ``func`` and       ``scan_en``, ``test_mode`` and the 15 core chains' ``scan_in`` and
``func_fresh``            ``scan_out`` are budgeted 416.5 ps, the exact half of 833 ps, where
                          release 1.2 has 416 ps (32 lines); every budget refers to the respin's
                          own reference register
SDC of ``shift`` and      as release 1.2's but for the reference register
``shift_fresh``
Liberty, SS, TT and FF    the respin's own, each written in a session with its corner alone; the
                          arcs follow the new layout, and no pin is added or removed
GDS, netlist, SPEF        the respin's own
========================= ===========================================================================

The Liberty models carry the derates in their setup and hold arcs but not in their clock-to-output
arcs, as release 1.2's do. Set against flat timing of the routed block in ``func`` (``make
respin-reports``, on the release run's extraction), the largest differences of the models as
written are -53.5 ps at SS and -23.1 ps at FF, both on the clock-to-output arc of
``rc_req_ready``, and +18.6 ps at TT, on ``mv_tready``. The views of releases 1.0 to 1.2.1 needed a
derate on the block's instance for that reason, and release 1.2.2's views replace them.

Timing and power
~~~~~~~~~~~~~~~~

============================================ ====================== ======================
figure, release run                          release 1.2            release 1.2.1
============================================ ====================== ======================
setup slack, ``func`` at SS, aged and fresh  +0.7 ps and +19.1 ps   +8.5 ps and +36.4 ps
hold slack, ``func`` at FF, aged and fresh   +9.1 ps and +9.1 ps    +4.7 ps and +8.6 ps
worst port path into a root gate enable      +0.7 ps, crt_tvalid    none; enables +100.3 ps
clock skew and insertion of clk at SS (own   47.1 ps and 284.4 ps   53.0 ps and 296.0 ps
check)
port registers from the mean arrival, SS     17.9 ps                17.6 ps, within 41.6 ps
idle over full-load standard-cell power, TT  0.115 (1.725 over      0.135 (2.176 over
                                             15.037 mW)             16.102 mW)
static IR drop, worst rail                   1.39% (9.7 mV)         1.54% (10.8 mV)
standard-cell instances and area             68,297 and 10,408.7    68,088 and 10,435.4
                                             um2                    um2
============================================ ====================== ======================

The worst setup path of release 1.2.1 runs from ``rc_req_valid`` into the read check's queue
count, and ``crt_tdata`` into the mover's data register stands at the same +8.5 ps, so the chip must
hold those ports' budgets of 450 and 500 ps. The worst hold path at FF runs from ``crq_ready`` into
the mover, at +4.7 ps against the minimum input delay of 0 ps that `Port timing`_ states, so an input that
changes no earlier than the mean arrival there meets it with 4.7 ps to spare. The idle ratio rose by
two points because the registers on the ungated clock toggle their clock pins while the units
sleep.


Release 1.2.2
-------------

Release 1.2.2 changes no layout, pin, RTL or constraint of either part. Every routed DEF is its
release's byte for byte (release 1.1's md5 3ffbf528, release 1.2.1's 48891b18), so the floorplan,
pins, clocks, resets, budgets and obligations of each part hold as the sections above give them.
The release replaces the hand-off views of both parts with views that a chip times as they are.

Views
~~~~~

``make hand-off-views-lovat_rwl`` and ``make hand-off-views-lovat_rwl_1200`` write the views of each
part from its routed database, with the extraction and the Liberty of the sign-off run that judged
its layout. Both folders hold the same file names.

.. list-table:: Parts
   :header-rows: 1
   :widths: 16 34 20 30

   * - part
     - folder
     - layout
     - extraction
   * - 1.0 GHz part
     - ``build/release_1_2_2/views/lovat_rwl``
     - release 1.1, ``build/eco/``
     - sign-off's parasitics check on release 1.1's configuration (``make eco-parasitics``)
   * - 1.2 GHz grade
     - ``build/release_1_2_2/views/lovat_rwl_1200``
     - release 1.2.1, ``build/respin/``
     - release 1.2.2's sign-off run

Each condition of the sign-off timing table has two Liberty models. The late model holds the setup
arc of every timed input and the maximum clock-to-output arc of every output, and the early model
the hold arcs and the minimum clock-to-output arcs.

.. list-table:: Liberty models of each part
   :header-rows: 1
   :widths: 12 7 27 27 17 10

   * - mode
     - corner
     - late model
     - early model
     - late cell derate
     - early cell derate
   * - ``func``
     - SS
     - ``lovat_rwl_func_SS_late.lib``
     - ``lovat_rwl_func_SS_early.lib``
     - 1.1235
     - 0.95
   * - ``func``
     - TT
     - ``lovat_rwl_func_TT_late.lib``
     - ``lovat_rwl_func_TT_early.lib``
     - 1.05
     - 0.95
   * - ``func``
     - FF
     - ``lovat_rwl_func_FF_late.lib``
     - ``lovat_rwl_func_FF_early.lib``
     - 1.1235 on clock-network cells, 1.05 on the others
     - 0.95
   * - ``func_fresh``
     - SS
     - ``lovat_rwl_func_fresh_SS_late.lib``
     - ``lovat_rwl_func_fresh_SS_early.lib``
     - 1.05
     - 0.95
   * - ``func_fresh``
     - FF
     - ``lovat_rwl_func_fresh_FF_late.lib``
     - ``lovat_rwl_func_fresh_FF_early.lib``
     - 1.05
     - 0.95
   * - ``shift``
     - SS
     - ``lovat_rwl_shift_SS_late.lib``
     - ``lovat_rwl_shift_SS_early.lib``
     - 1.1235
     - 0.95
   * - ``shift``
     - TT
     - ``lovat_rwl_shift_TT_late.lib``
     - ``lovat_rwl_shift_TT_early.lib``
     - 1.05
     - 0.95
   * - ``shift``
     - FF
     - ``lovat_rwl_shift_FF_late.lib``
     - ``lovat_rwl_shift_FF_early.lib``
     - 1.1235 on clock-network cells, 1.05 on the others
     - 0.95
   * - ``shift_fresh``
     - SS
     - ``lovat_rwl_shift_fresh_SS_late.lib``
     - ``lovat_rwl_shift_fresh_SS_early.lib``
     - 1.05
     - 0.95
   * - ``shift_fresh``
     - FF
     - ``lovat_rwl_shift_fresh_FF_late.lib``
     - ``lovat_rwl_shift_fresh_FF_early.lib``
     - 1.05
     - 0.95

In every condition the nets take 1.05 late and 0.95 early, and the SRAMs a further 10% on their cell
derates (Lovat-RWL specification, Modes and the aged grade). The functional modes run ``clk`` at
1.0 ns on the 1.0 GHz part and at 0.833 ns on the grade, and ``hclk`` at 4.0 ns, with ``scan_en``
and ``test_mode`` held at 0. The shift modes run both clocks at 10 ns with both held at 1. There
test mode passes ``rst_n`` to the ready outputs through logic, so the shift models also hold a
port-to-port arc from ``rst_n`` to ``rc_req_ready``.

.. list-table:: Other views of each part
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``lovat_rwl_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction of the part's layout at the corner, as the sign-off run wrote it. The
       kit has one set of RC rules, so the three files hold the same parasitics
   * - ``lovat_rwl.v``
     - the routed netlist without filler, tap and decap cells and without supply ports, with the
       scan flops stitched
   * - ``lovat_rwl.lef``
     - the abstract: size, signal pins, supply pins and the obstruction of M1 to M9, with release
       1.1's outline and pins on both parts
   * - ``lovat_rwl.gds``
     - the part's routed layout, with the nine SRAMs as empty cells
   * - ``lovat_rwl_func.sdc``, ``lovat_rwl_func_fresh.sdc``, ``lovat_rwl_shift.sdc``,
       ``lovat_rwl_shift_fresh.sdc``
     - the constraints of the mode as the slow corner reads them on sign-off's extraction, as
       `Modes and hand-off views`_ describes them
   * - ``views.csv``
     - the models by mode, corner and analysis, which the view check reads

Derates and extraction
~~~~~~~~~~~~~~~~~~~~~~

Every arc of a model holds the derates of its condition as the block's own sign-off applies them.
That covers the setup and hold arcs, the maximum and minimum clock-to-output arcs and the
port-to-port arc. The chip applies no derate to the block's instance, and its own derates reach
only its own cells and wires. The timer writes every figure of a model from the routed layout, on
copies of the kit's Liberty whose cell delays carry the condition's cell derate for the model's
analysis. Where a condition derates clock-network cells apart from the others, as at FF in the
aged modes, those cells take a copy of their own at the clock derate. No figure of a written model
is edited afterwards (run record Release 1.2.2, Method). As in release 1.0, the models come from
the constraints without the board's driving cell, so the chip applies its own drivers and loads to
them (`Port timing`_).

The models, the SPEF views and the view check all read the extraction of the sign-off run that
judged the part's layout, one file for each corner. The view check holds each SPEF view to
sign-off's file line for line, apart from the header lines that give the date and the writing
program. Whether the chip reads the models or times the block flat, it therefore times the block
on the parasitics on which it was signed off.

Accuracy
~~~~~~~~

``make view-check-lovat_rwl`` and ``make view-check-lovat_rwl_1200`` set every model against flat
timing of the routed block on sign-off's extraction, at every port that flat timing times in each
condition, with the same port constraints on both sides: zero input and output delays on each
port's own clock, a 10 fF load, no driving cell and the mode's case analysis. Optimism is the amount
by which a model promises the chip more than the routed block gives (a smaller setup or hold
requirement, a shorter maximum or a longer minimum), and pessimism the reverse.

The check fails in the following cases:

* an arc more than 2 ps optimistic,
* an arc more than 10 ps pessimistic at a core-clock port or more than 40 ps at a fabric-clock port,
* an arc that one side times and the other does not, or a port without an arc on either side and
  without one of the reasons in `Ports without an arc`_,
* a port whose name, direction or bus range differs between the Liberty, LEF and netlist views, or
  an object of an SDC view that the netlist view lacks,
* a SPEF view that is not sign-off's extraction.

A bound still missed after three attempts at its cause stands in ``signoff/pending`` with its best
figure, and the check fails on any miss beyond that figure.

.. list-table:: Views against flat timing, worst over every condition, ps
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - arc
     - 1.0 GHz part, optimism
     - 1.0 GHz part, pessimism
     - 1.2 GHz grade, optimism
     - 1.2 GHz grade, pessimism
   * - setup
     - +0.8 (``crt_tdata[14]``)
     - +23.1 (``haddr[11]``)
     - +0.8 (``rc_req_page[2]``)
     - +19.5 (``haddr[9]``)
   * - hold
     - +0.3 (``crt_tdata[254]``)
     - +7.8 (``sum_tready``)
     - +0.3 (``crt_tdata[93]``)
     - +10.4 (``rc_req_valid``, FF)
   * - clock to output, maximum
     - +2.1 (``scan_out[10]``, FF)
     - +1.2 (``mv_tready``)
     - +2.1 (``scan_out[8]``, FF)
     - +1.1 (``scan_out[15]``)
   * - clock to output, minimum
     - +2.1 (``scan_out[10]``, FF)
     - none
     - +2.1 (``scan_out[12]``, FF)
     - +1.5 (``pri_tdata[83]``)
   * - port to port, shift modes
     - +1.0 (``rst_n`` to ``rc_req_ready``)
     - +1.0 (the same)
     - +1.7 (the same)
     - +0.1 (the same)

Each figure gives the worst arc over the ten conditions with its port, from the view check of
release 1.2.2's release run. Two causes account for the largest differences.

* The setup arcs at the AHB-Lite inputs are up to 23 ps pessimistic. The layout tool's
  timer adds a delay where several inputs of some complex cells switch together, and sign-off's
  timer does not.
* The clock-to-output arcs are up to 2.1 ps optimistic at a few ``scan_out`` bits at FF.
  The model writer leaves the 5% net derate off those arcs, and a Liberty copy can carry a cell's
  derate but not a wire's.

Reading the models
~~~~~~~~~~~~~~~~~~

A chip session reads the two models of each condition that it times, the late one for the maximum
and the early one for the minimum, and sets no derate on the block's instance. For ``func`` at SS on
the 1.0 GHz part it reads::

   read_liberty -max build/release_1_2_3/views/lovat_rwl/lovat_rwl_func_SS_late.lib
   read_liberty -min build/release_1_2_3/views/lovat_rwl/lovat_rwl_func_SS_early.lib

Both models name the cell ``lovat_rwl``, so the chip's netlist instantiates the block as it did for
the earlier releases. A session that times the block flat reads the netlist view, the SPEF view of
its corner and the SDC view of the mode in place of the models. The SDC views carry the slow
corner's derates, and `Modes and hand-off views`_ gives those that a fast-corner session takes
instead.

Ports without an arc
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Ports without an arc in the models and in flat timing
   :header-rows: 1
   :widths: 40 60

   * - ports
     - reason
   * - ``haddr[1:0]``, ``htrans[0]``, ``hburst``, ``hprot``, ``hmastlock``, ``hwdata[7:4]`` and
       ``mv_tdata[63:32]``
     - unread inputs, which connect to nothing inside the block (`Pins`_)
   * - ``scan_en``, ``test_mode``
     - held by case analysis in every mode, at 0 in the functional modes and at 1 in the shift
       modes
   * - ``rst_n``, ``hresetn``, hold only
     - both resets are asserted asynchronously and released through synchronizers inside the
       block, so their hold is a false path in every mode (`Resets`_)


Release 1.2.3
-------------

Release 1.2.3 mends two rules of the append unit, the index's segment order and the mover's
first reads, and lays out both parts again, each in release 1.1's outline with its ports, pin
shapes and pin order, so a chip takes either part in the place of its earlier layout, with the
same floorplan, pins, clocks, resets, budgets and obligations. The registers, the ID
32'h4C52_0110 and every other rule are unchanged (Lovat-RWL specification, Release 1.2.3). Both
parts are made from one copy of the sources, so the 1.0 GHz part now also carries release 1.2.1's
RTL changes (`Release 1.2.1`_), which keep the behaviour at the pins.

Four behaviours change at the ports:

* With host pages and move lists both saturated, the records go four host pages and then one moved
  record, at 129 cycles a record, where they went host and moved in turn.
* A rise of CTRL.enable loads START_OFFSET only if its segment is newer, in 24-bit modular order,
  than the segment of the engine's next offset, or if it is the first rise after a core reset
  (Lovat-RWL interface, Registers). After a plain disable or a fabric reset the engine continues
  in the segment after the one that it closed, so software that wants a segment of its own writes
  one newer than SNAP_NEXT_OFFSET shows.
* Any number of such starts is allowed. The index and the move checks order segments by their
  distance behind the segment of the next offset, so a start far ahead leaves every page appended
  and every live record re-appended. A move whose stamp lies 2^23 - 1 or more segments behind that
  segment is dropped by the horizon, with a drop report.
* The outputs carry one record every 129 cycles whenever a host page or a staged moved record
  waits, except that a moved record behind a moved record starts 136 cycles after the start of
  that record. ``crt_tready`` also falls after the mover offers a staged record until its first
  two beats are read, and from the append unit's choice of it rather than from its take.

Views
~~~~~

``make release-1.2.3-hand-off-views-PART`` writes each part's views into
``build/release_1_2_3/views/PART/`` by the method of `Release 1.2.2`_, from the part's routed
database and the extraction and Liberty of its own sign-off run, ``build/signoff/lovat_rwl_1_2_3/``
for the 1.0 GHz part and ``build/signoff/lovat_rwl_1200_1_2_3/`` for the grade. Both parts' LEF
abstracts are release 1.1's byte for byte (md5 5b745c31), and ``make release-1.2.3-PART-lef-compare``
holds their outline and 1,611 pins shape for shape. The view check of each part gives these worst
arcs over its ten conditions:

============================================ ============================ ============================
arc, worst of the ten conditions             1.0 GHz part                 1.2 GHz grade
============================================ ============================ ============================
optimism, any arc                            2.2 ps, ``crq_offset[17]``   2.6 ps, ``scan_out[7]``
                                             clock to output, min, at FF  clock to output, max, fresh,
                                                                          FF
pessimism at a core-clock port               17.7 ps, ``rc_req_valid``    14.8 ps, ``rst_n`` setup in
                                             hold at SS                   shift at SS
pessimism at a fabric-clock port             26.6 ps, ``haddr[5]`` setup  14.7 ps, ``haddr[9]`` hold at
                                             at SS                        SS
============================================ ============================ ============================

The optimism has the cause that `Release 1.2.2`_ gives. The pessimism at ``rc_req_valid`` comes
from the timer that writes the models, which gives two complex cells on the path into the read
check less minimum delay than sign-off's timer (run record Release 1.2.3). Both misses stand in
``signoff/pending`` with their figures.

Timing and power
~~~~~~~~~~~~~~~~

============================================ ============================ ============================
figure                                       1.0 GHz part                 1.2 GHz grade
============================================ ============================ ============================
setup slack, ``func`` at SS, aged and fresh  +36.7 ps and +77.7 ps        +14.7 ps and +45.6 ps
hold slack, ``func`` at FF, aged and fresh   +5.9 ps and +9.6 ps          +0.6 ps and +6.8 ps
clock skew and insertion of clk at SS (own   63.4 ps and 309.9 ps         49.0 ps and 290.5 ps
check)
port registers from the mean arrival, SS     14.6 ps, within 50 ps        11.1 ps, within 41.6 ps
idle over full-load standard-cell power, TT  0.139 (1.824 over 13.103     0.127 (2.154 over 16.983
                                             mW)                          mW)
static IR drop, worst rail                   0.95% (6.6 mV)               1.34% (9.3 mV)
standard-cell instances and area             68,005 and 10,555.9 um2      67,314 and 10,494.5 um2
============================================ ============================ ============================

The grade's figures come from release 1.2.3's release run and from the project's checks in the
same run (run record Release 1.2.3, run 019i). The 1.0 GHz part's come from the whole sign-off of
its layout after the clock-trunk ECO below and from the project's checks on it (run record Clock
trunk slew and fast-counter tests, run 020d). The 1.0 GHz part's worst hold path at FF runs from
``hwdata[22]`` into the register file's start segment, and the grade's from ``crq_ready`` into the
compaction request's fire flag, each against the minimum input delay of 0 ps that `Port timing`_
states.

Clock trunk ECO of the 1.0 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As released at 8cb6ea9, the 1.0 GHz part's clock net from the trunk's root buffer to its hub
gives 51.75 ps at ``clock_trunk_hub/A`` at SS in every mode, over the 50 ps limit on clock nets
(Lovat-RWL specification, Modes and the aged grade). The layout after the release places a
repeater halfway along that net. Its outline, pins, LEF abstract and function are unchanged, but
every ``clk`` register's clock arrives about 15 ps later at SS and 8 ps at FF, so the part's
timing views change with it: a chip that took release 1.2.3's views of this part takes the views
of the new layout (``make release-1.2.3-hand-off-views-lovat_rwl``) and balances its tree to the
new mean arrivals of ``clk``, 258.6 ps at SS, 193.8 ps at TT and 168.6 ps at FF in ``func`` (run
020d). The new layout is signed off (run 020d) and not yet released.


Outline
-------

.. table:: Outline

   ====== ============================== ====================================
   item   corners, um                    size
   ====== ============================== ====================================
   die    (0, 0) to (165.888, 246.240)   165.888 x 246.240 um, 40,848.3 um2
   core   (2.160, 2.160) to              161.568 x 241.920 um, aspect 1.497
          (163.728, 244.080)
   ====== ============================== ====================================

The abstract's origin is the lower left corner of the die, and its size is the die. A margin of one
row height, 2.16 um, lies between the die edge and the core on every side and holds no cell rows.
The block needs no keep-out outside its outline. Inside it, every macro has a placement keep-out of
2 um on each side.

The four 256x128 index macros stand in a row along the north core edge, and the south band holds
the two 256x64 summary buffers stacked at the west edge, the 256x64 move queue beside them and the
two 256x128 staging macros at the south-east, every macro in orientation N or FN with its pin edge
facing a channel of its own logic (Lovat-RWL specification, Floorplan and clocking).

.. figure:: images/lovat_rwl_routed.png
   :width: 320
   :alt: routed layout of lovat_rwl

   The routed layout of the run of record (``make flow-picture-final``), with the wiring above M1
   and the supply nets hidden. The index ways stand along the north edge, the datapath and its
   decap cells fill the central band, and the summary buffers, the move queue and the staging pair
   stand in the south band.


Pins
----

The 1,609 signal pins lie on the west, east and south edges, and none on the north edge. On the
west and east edges they are horizontal M4 and M6 shapes in the central band, between the keep-outs
of the north and south macros, so that no bus enters behind a macro. On the south edge they are
vertical M5 shapes in the gap between the south-west and south-east macros. An M4 pin is 0.024 um
wide and reaches 0.084 um into the block, an M6 pin is 0.032 um wide and 0.069 um deep, and an M5
pin is 0.024 um wide and 0.084 um deep. Pins on one layer stand at least 0.096 um apart on M4 and
M5 and 0.128 um apart on M6, every second track, and every pin sits on a routing track of its layer
(M4 and M5 at a 0.048 um pitch from an offset of 0.012 um, M6 at 0.064 um from 0.016 um).

The pin script shares each free stretch of edge among its interfaces in proportion to their pin
counts. Each interface's pins start at the south end of its share on the west and east edges and at
the west end on the south edge. Positions are measured from the die's lower left corner, as y on the
west and east edges and as x on the south edge.

.. list-table:: Pin map
   :header-rows: 1
   :widths: 18 22 8 16 18 7 11

   * - interface
     - ports
     - edge
     - share of the edge, um
     - pins in the abstract, um
     - pins
     - M4 / M6
   * - read check
     - ``rc_``
     - west
     - 147.8 to 158.1
     - 147.852 to 153.616
     - 74
     - 44 / 30
   * - host ingress
     - ``host_``
     - west
     - 106.9 to 147.8
     - 106.860 to 146.704
     - 295
     - 169 / 126
   * - move list
     - ``mv_``
     - west
     - 97.6 to 106.9
     - 97.644 to 106.768
     - 67
     - 38 / 29
   * - segment summary
     - ``sum_``
     - west
     - 88.3 to 97.6
     - 88.332 to 91.920
     - 67
     - 38 / 29
   * - primary replica
     - ``pri_``
     - east
     - 137.2 to 158.1
     - 137.232 to 153.132
     - 291
     - 166 / 125
   * - completions
     - ``cpl_``
     - east
     - 132.5 to 137.2
     - 132.492 to 136.044
     - 66
     - 38 / 28
   * - mirror replica
     - ``mir_``
     - east
     - 111.6 to 132.5
     - 111.632 to 132.396
     - 291
     - 167 / 124
   * - compaction request
     - ``crq_``
     - east
     - 109.1 to 111.6
     - 109.164 to 110.988
     - 34
     - 20 / 14
   * - compaction return
     - ``crt_``
     - east
     - 88.3 to 109.1
     - 88.332 to 109.072
     - 291
     - 167 / 124
   * - test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - 57.6 to 69.2
     - 57.612 to 69.132
     - 34
     - M5
   * - clocks and resets
     - ``hclk``, ``hresetn``, ``rst_n``, ``clk``
     - south
     - 69.2 to 71.9
     - 69.228 to 69.516
     - 4
     - M5
   * - AHB-Lite
     - ``h*``, ``irq``
     - south
     - 71.9 to 104.3
     - 71.916 to 104.268
     - 95
     - M5

The west edge holds 503 pins, the east edge 973 and the south edge 133. The clock and reset pins
stand at x = 69.228 (``hclk``), 69.324 (``hresetn``), 69.420 (``rst_n``) and 69.516 um (``clk``),
at the south centre where both clock trees start. The 16 AHB-Lite inputs that the block does not
read (``haddr[1:0]``, ``htrans[0]``, ``hburst``, ``hprot``, ``hmastlock`` and ``hwdata[7:3]``)
stand apart at the east end of their group, from x = 100.908 to 104.268 um. They and the reserved
``mv_tdata[63:32]`` connect to nothing inside the block, so the chip may drive them with any value.
Release 1.1 reads ``hwdata[3]``, which keeps its pin, so 15 of those inputs stay unread there and
the chip must now drive ``hwdata[3]`` as AHB-Lite requires.


Supply pins and grid
--------------------

The block has one supply, ``VDD`` and ``VSS``, with no power switch. Its supply pins are its top
straps on M9.

.. table:: Supply pins

   ======= ====== ========= ====== ======= ======= ============================ ================
   net     layer  direction straps width   pitch   left edges of the straps, um extent in y, um
   ======= ====== ========= ====== ======= ======= ============================ ================
   ``VDD`` M9     vertical  8      1.6 um  21.6 um 8.56 + 21.6 k, k = 0 to 7    2.151 to 244.089
   ``VSS`` M9     vertical  8      1.6 um  21.6 um 5.36 + 21.6 k, k = 0 to 7    2.151 to 244.560
   ======= ====== ========= ====== ======= ======= ============================ ================

Each ``VSS`` strap has a ``VDD`` strap 1.6 um to its east. The block's own grid continues the
straps down to the cell rails and the macros.

.. list-table:: Grid of the block
   :header-rows: 1
   :widths: 10 14 28 12 12 12 12

   * - layer
     - direction
     - use
     - width, um
     - spacing, um
     - pitch, um
     - offset, um
   * - M1
     - horizontal
     - rails on the cell rows
     - 0.018
     -
     - 0.54
     - 0
   * - M2
     - horizontal
     - rails on the cell rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - vertical
     - mesh
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - mesh
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - straps
     - 0.544
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - horizontal
     - top straps
     - 1.6
     - 1.6
     - 21.6
     - 4.0
   * - M9
     - vertical
     - top straps and supply pins
     - 1.6
     - 1.6
     - 21.6
     - 4.0

The pitch holds one strap of each net, the spacing lies between the two, and the offset counts
from the core's lower left corner. Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7 (cut pitch
0.078 um), M7 to M8 and M8 to M9 (cut pitch 0.114 um). The macros' supply pins are horizontal M4
bars, which the M5 straps that pass over them join.

The chip's grid must connect to all 16 straps, along their length. The abstract obstructs every
layer from M1 to M9 over the whole outline, so the pin shapes are the only places where the chip
can connect. The chip can continue its own M9 straps over the block exactly on the block's strap
positions and widths, or land V9 vias on the straps from the Pad layer above. The static drop in
`Power`_ was computed with each net held ideal over its eight pin shapes, so the chip's drop up to
each shape adds to it.

The block leaves no routing layer to the chip over it. Signals inside the block use M2 to M7, and M8
and M9 carry only the supply straps, but the abstract obstructs M1 to M9 over the whole outline, so
chip signals must route around the block. An abstract that opens M8 or M9 between the straps is not
among the hand-off views.


Clocks
------

.. table:: Clocks at the block's pins

   ========= ============ ============ ======================= ===================================
   clock     functional   scan shift   uncertainty, setup and  sinks
                                       hold
   ========= ============ ============ ======================= ===================================
   ``clk``   1.0 ns       10 ns        30 ps, 10 ps            every unit but the register file's
                                                               fabric half
   ``hclk``  4.0 ns       10 ns        120 ps, 10 ps           the register file's fabric half
   ========= ============ ============ ======================= ===================================

Both trees start at the south centre. The ``clk`` trunk runs from the root to six root-level clock
gates, one for each core unit, on M5 to M7, and leaf trees serve the registers and macros below the
gates.

.. list-table:: Clock trees in the run of record
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ``clk``
     - ``hclk``
     - limit
   * - mean arrival at the registers, func at SS (aged)
     - |clk arrival SS|
     - |hclk arrival SS|
     -
   * - mean arrival, func at TT
     - |clk arrival TT|
     - |hclk arrival TT|
     -
   * - mean arrival, func at FF
     - |clk arrival FF|
     - |hclk arrival FF|
     -
   * - mean arrival, func_fresh at SS and FF
     - |clk arrival fresh|
     - |hclk arrival fresh|
     -
   * - port registers from the mean arrival, func at SS, TT and FF
     - |clk port skew|
     - |hclk port skew|
     - 50 ps and 200 ps
   * - skew at SS, sign-off
     - |clk skew|
     -
     - 80 ps
   * - latest arrival over every register and SRAM clock pin, SS, aged
     - |clk latest arrival|
     -
     - 350 ps
   * - skew over the same pins, latest less earliest arrival
     - |clk tree skew|
     -
     - 80 ps
   * - largest clock transition at a register, TT
     - |clock transition|
     -
     - 50 ps

The latest arrival and the skew over every register and SRAM clock pin come from the project's
clock tree check on the layout of record, and the other rows from sign-off.

Port budgets count from the mean arrival of the port's clock at the block's registers, not from the
clock pin. The chip's clock tree should therefore treat the ``clk`` and ``hclk`` pins as sinks with
the mean arrivals above as their insertion delays, corner by corner, so that the chip's interface
registers and the block's registers see one edge.

The two clocks are asynchronous inside the block. Every crossing bit passes a two-flop synchronizer,
except the snapshot copy, which is held steady and taken on ``hclk`` after its synchronized
acknowledge (Lovat-RWL specification, Register file and crossings). Each crossing is bounded by a
maximum delay of 1.0 ns without clock latency, and its hold check is false. The chip may derive
``hclk`` from ``clk``, but it must deliver it to the ``hclk`` pin as a clock of its own, and its
constraints must treat the two clocks as asynchronous at the block.

Both clocks must run while either reset is asserted, because every flop has a synchronous reset.


Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low, asserted
asynchronously and released through two-flop synchronizers inside the block. ``rst_n`` is also the
ARESETn of every clk-domain stream, so the host DMA and transport interfaces of the block must be
reset with it. The block tolerates completions and compaction returns that the transport still
sends from before a core reset.

.. table:: Minimum reset lengths

   ============ ============================ ===========================
   reset        cycles                       at 1.0 ns clk, 4.0 ns hclk
   ============ ============================ ===========================
   ``rst_n``    6 clk and 3 hclk             18 ns
   ``hresetn``  6 hclk and 3 clk             27 ns
   power-on     both low together, 6 hclk    27 ns
                and 3 clk
   ============ ============================ ===========================

The lengths are derived in the Lovat-RWL specification, Resets. In cycles they hold for slower
clocks. The specification sets no order for the release of the two resets.

After ``rst_n`` rises, the core reset falls two to three ``clk`` edges later, and the index then
sweeps its macros for 256 cycles. The sweep ends at most 259 ``clk`` edges after the rise of
``rst_n``. From the next edge on ``rc_req_ready`` is high and completions are taken, and
``mv_tready`` and ``crt_tready`` rise one cycle later (Lovat-RWL interface, Resets at the ports).
The engine then stays disabled until software sets CTRL.enable, with START_OFFSET as
`Host obligations`_ require. A core reset abandons every record in flight and every undelivered
summary, and the host must treat their pages as not logged.

A fabric reset returns the registers to their defaults and disables the engine at its next record
boundary, without touching records in flight. Software sets the configuration again afterwards.
The AHB-Lite master must be idle while ``hresetn`` is low. A transfer sampled on the first two or
three ``hclk`` edges after ``hresetn`` rises ends with ERROR and has no effect, so the first access
should come no earlier than the fourth edge. With the bus idle the block drives ``hreadyout`` high
and ``hresp`` OKAY from the second ``hclk`` edge after power-on, whatever its start state.

In the functional modes the reset pins are sampled only by the block's reset synchronizers. They
have a 1.0 ns bound on their wires inside the block and no clocked budget, so the chip owes them no
timing relation to either clock. In test mode they also pass the synchronizers and reach the
flops and the ready outputs through logic. In the shift modes those paths are bounded by 5 ns to
the flops, 1.0 ns to the synchronizers' first flops and 10 ns to the outputs, of which the outputs'
own budget takes half.


Port timing
-----------

Every functional port is registered at the block edge. The budget is the share of the period that
the chip may use outside the block, as the maximum input or output delay against the mean arrival
of the port's clock at the block's registers. The minimum delay is 0 on every port, so an input may
change as early as that arrival, and the chip's own paths must cover the hold time of its registers
at the block's outputs.

.. list-table:: Budgets outside the block
   :header-rows: 1
   :widths: 20 30 30 8 12

   * - interface
     - inputs
     - outputs
     - clock
     - budget
   * - host ingress
     - ``host_tdata``, ``host_tuser``, ``host_tlast``, ``host_tvalid``
     - ``host_tready``
     - clk
     - 400 ps
   * - move list
     - ``mv_tdata``, ``mv_tlast``, ``mv_tvalid``
     - ``mv_tready``
     - clk
     - 400 ps
   * - segment summary
     - ``sum_tready``
     - ``sum_tdata``, ``sum_tlast``, ``sum_tvalid``
     - clk
     - 400 ps
   * - read check
     - ``rc_req_valid``, ``rc_req_page``, ``rc_rsp_ready``
     - ``rc_req_ready``, ``rc_rsp_valid``, ``rc_rsp_status``, ``rc_rsp_offset``
     - clk
     - 450 ps
   * - completions
     - ``cpl_pri_valid``, ``cpl_pri_offset``, ``cpl_mir_valid``, ``cpl_mir_offset``
     -
     - clk
     - 500 ps
   * - compaction return
     - ``crt_tdata``, ``crt_tuser``, ``crt_tlast``, ``crt_tvalid``
     - ``crt_tready``
     - clk
     - 500 ps
   * - primary and mirror replicas
     - ``pri_tready``, ``mir_tready``
     - ``pri_tdata``, ``pri_tuser``, ``pri_tlast``, ``pri_tvalid`` and the same of ``mir_``
     - clk
     - 550 ps
   * - compaction request
     - ``crq_ready``
     - ``crq_valid``, ``crq_offset``
     - clk
     - 550 ps
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hmastlock``, ``hwdata``, ``hready``
     - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - hclk
     - 1.8 ns
   * - scan chains 0 to 14
     - ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - clk
     - 50% of the period
   * - scan chain 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - hclk
     - 50% of the period
   * - test controls
     - ``scan_en``, ``test_mode``
     -
     - clk
     - 50% of the period
   * - resets
     - ``rst_n``, ``hresetn``
     -
     -
     - 1.0 ns wire bound

In the shift modes every port's budget is 50% of the 10 ns period, 5 ns. The scan ports keep their
budget of half the period in the functional modes too, 500 ps on ``clk`` and 2.0 ns on ``hclk``. The
sign-off modes hold ``scan_en`` and ``test_mode`` constant, so their budget binds only in layout.

The block's figures assume a ``BUFx2_ASAP7_75t_R`` driving each input and a 10 fF load on each
output, in every mode. The Liberty views were written from the constraints without that driving
cell, whose delay would otherwise enter every input arc, so a chip timing run with the views applies
its own drivers to them. The grade's maximum transition, 90 ps on signals and 50 ps on clocks,
holds inside the block with the assumed driver.

With the budgets met outside it, the block's own margins at the ports in the run of record are
|port setup|, and |port hold|. The worst hold slack of the whole block is the path from
``scan_in[15]``, so the chip's source of that pin needs hold margin of its own.


Modes and hand-off views
------------------------

.. list-table:: Sign-off modes
   :header-rows: 1
   :widths: 14 18 20 36 12

   * - mode
     - clocks
     - held by case analysis
     - derates
     - corners
   * - ``func``
     - ``clk`` 1.0 ns, ``hclk`` 4.0 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - aged: late cell derate +12.35% on every cell at SS and on clock-network cells at FF, +5% on
       the other cells at FF and on every cell at TT, early cell derate -5%, nets +5% and -5%
     - SS, TT, FF
   * - ``func_fresh``
     - as ``func``
     - as ``func``
     - fresh: +5% and -5% on cells and nets
     - SS, FF
   * - ``shift``
     - both 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - aged, as ``func``
     - SS, TT, FF
   * - ``shift_fresh``
     - both 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - fresh, as ``func_fresh``
     - SS, FF

The SRAMs have typical views only and take a further 10% on their late and early derates at every
corner. The corners are the kit's SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V
and 0 C. Sign-off timed setup and hold in every mode at each of its corners (Lovat-RWL
specification, Modes and the aged grade).

A chip takes release 1.2.3's views, whose models cover every mode and corner above (`Release
1.2.3`_). The views of release 1.0 follow as its record.

.. list-table:: Release 1.0's hand-off views in ``build/flow/views/``
   :header-rows: 1
   :widths: 26 14 14 46

   * - file
     - mode
     - corner
     - content
   * - ``lovat_rwl.gds``
     -
     -
     - the routed layout, the flow's final GDS. The nine SRAMs are empty cells
       (``fakeram_256x128``, ``fakeram_256x64``), because the kit gives them as abstracts only.
       Pin shapes are on datatype 251 and labels on datatype 2 of their metal
   * - ``lovat_rwl.lef``
     -
     -
     - the abstract: size, signal pins, supply pins and the obstruction of M1 to M9
   * - ``lovat_rwl.v``
     -
     -
     - the routed netlist without filler, tap and decap cells and without supply ports, with the
       scan flops stitched
   * - ``lovat_rwl.spef``
     -
     - one for all
     - the views' own extraction of the routed layout
   * - ``lovat_rwl_SS.lib``
     - ``func``
     - SS
     - timing model, aged derate on every cell
   * - ``lovat_rwl_TT.lib``
     - ``func``
     - TT
     - timing model, 5% derate
   * - ``lovat_rwl_FF.lib``
     - ``func``
     - FF
     - timing model, aged derate on clock-network cells
   * - ``lovat_rwl_func.sdc``, ``lovat_rwl_func_fresh.sdc``, ``lovat_rwl_shift.sdc``,
       ``lovat_rwl_shift_fresh.sdc``
     - one each
     - SS
     - constraints of the mode as written at the slow corner

These are release 1.0's views, and releases 1.1 to 1.2.1 made theirs in the same way. Every view
comes from the final database of the layout of record, the one that sign-off judged. The Liberty
views model the ``func`` mode only. Each was written in its own session with the routed layout,
the views' SPEF and that corner's cells, so that it holds its own corner's delays. A model leaves out path exceptions given with ``-through`` or ``-to``. In
the ``func`` mode these are only the bounds between ``clk`` and ``hclk``, which join registers
inside the block. Timing of the shift modes at chip level takes the netlist, the SPEF and the shift
constraints.

The models' setup and hold arcs at the inputs carry the grade's derates of their corner, but their
clock-to-output arcs carry none. ``make flow-view-compare`` set the views against flat timing of the
routed design at each corner in the ``func`` mode, with the same port constraints on both sides, at
53 ports that cover every interface. On the views' own SPEF the input figures agree within
|view input difference|, while the clock-to-output figures are the flat ones without the derate, so
the maximum comes out up to |view output max difference| short at SS and the minimum up to
|view output min difference| long, both optimistic. With the grade's cell derates of each corner
on the model's instance, the clock-to-output figures agreed with flat timing within
|view output graded difference| at SS and TT and |view output graded difference FF| at FF, where
the grade's aged late derate falls on the block's clock cells alone (Lovat-RWL run record Release
1.0 sign-off). The views of releases 1.0 to 1.2.1 needed that derate on the block's instance, and
release 1.2.2's views replace them. The differences between the views' SPEF and the sign-off
extraction move the flat figures by at most |view extraction difference|.

Each SDC view holds its mode's clocks, case analysis, budgets, exceptions and limits as the slow
corner reads them. The clocks are propagated, and every port budget refers to a register clock pin
at the mean arrival, against the clock tree as built. The board's driving cell and load stay in. The
derates are those of the slow corner, so a fast-corner session of ``func`` or ``shift`` must take
the grade's fast-corner derates instead, which put the aged 12.35% on clock-network cells alone
(Lovat-RWL specification, Modes and the aged grade).

The SPEF is the views' own extraction with the kit's extraction rules, one for every corner, and it
is not the sign-off extraction, which sign-off makes afresh in its own run. The two were not
compared net by net. The views' SPEF holds 71,057 nets with 87.8 pF of net capacitance, coupling
included, while the sign-off extraction counted |wire capacitance| of wire capacitance over its
loaded nets.


Transport obligations
---------------------

* Completions of each output arrive in the order in which that output sent its records, at most one
  a cycle on each, and never before the record's header beat has been taken.
* The round trip of each output, from the edge on which a record's header beat is taken at the
  block's pins to the edge on which its completion is sampled at the block's pins, is at most 48 x
  129 - 1 = 6,191 cycles. Longer round trips lower the rate without harm.
* Each compaction return has 129 beats, the record as written, with TLAST on the header beat, and
  carries the requested offset on ``crt_tuser`` on every beat.
* Returns come in the order of their requests.
* The transport writes all 129 beats of a record at the record's offset, and maps offsets to pool
  addresses.


Host obligations
----------------

* Each page is 128 beats with TLAST on the last, and its page number is on ``host_tuser`` with the
  first beat.
* The host sends a move list only after it has applied every summary delivered before the list's
  first beat, and a list never names a record that those summaries show overtaken.
* A drop report on the summary stream names a move that the horizon dropped. The host resends that
  move in a later list before it reclaims the record's segment.
* The host tells summaries from drop reports by bit 63 of a packet's first beat.
* After a core reset, software enables the engine at a start segment newer, in 24-bit modular
  order, than every segment used before the reset.


Scan
----

The block has 16 scan chains with 13,719 scan flops. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 hold the ``clk`` flops, cut into fifteen strips of equal count from
west to east, and chain 15 holds the ``hclk`` flops. Each chain runs up the west half of its strip
and down the east half, so that it starts and ends near the scan pins. The 104 flops of the
synchronizers and reset synchronizers and the nine macros are outside the chains.

.. table:: Scan chains

   ==================================== ======== ============ ==================================
   chains                               clock    flops each   ``scan_out`` after a full shift
   ==================================== ======== ============ ==================================
   0, 3, 6, 9, 12                       ``clk``  860          the bits shifted in
   1, 2, 4, 5, 7, 8, 10, 11, 13, 14     ``clk``  861          their complements
   15                                   ``hclk`` 809          their complements
   ==================================== ======== ============ ==================================

The kit's scan flop has an inverting output (QN) only, and the scan input of each flop takes the QN
of the flop before it, so every stage inverts. The flop at position p, counted from 0 at
``scan_in``, captures a bit shifted in inverted p times, and a chain of L flops delivers it at
``scan_out`` inverted L times. On unload, the state of position p reaches ``scan_out`` inverted L -
p times. Patterns must apply this inversion position by position. The order of each chain is the
flow's chain list, ``build/flow/scan_chains.txt``, one line per flop with its chain and instance
name from ``scan_in`` to ``scan_out``, which is not among the hand-off views. The project's scan
shift check shifts every chain of the routed netlist with this inversion, each clock alone, and
passed on the layout of record.

.. table:: Test modes

   ============= =========== ============= ===================================================
   mode          ``scan_en`` ``test_mode`` behaviour
   ============= =========== ============= ===================================================
   functional    0           0             normal operation
   scan shift    1           1             both clocks at up to 100 MHz, chains shift, every
                                           clock gate open, resets follow their pins directly
   capture       0           1             flops take their functional inputs, every clock
                                           gate open, resets follow their pins directly
   ============= =========== ============= ===================================================

``test_mode`` opens every clock gate, the six root gates and the 804 inferred gates below them, and
makes the outputs of both reset synchronizers follow ``rst_n`` and ``hresetn`` directly, so that the
test controller controls every flop. Shift is signed off in the ``shift`` and ``shift_fresh`` modes.
Capture is not a sign-off mode.

The test controller must:

* hold ``test_mode`` at 1 through the test, and ``scan_en`` at 1 while shifting,
* shift at 100 MHz or slower, chains 0 to 14 on ``clk`` and chain 15 on ``hclk``. No chain crosses
  between the clocks, and sign-off timed both at 10 ns in one mode,
* drive ``scan_in`` and sample ``scan_out`` within half the shift period of the chain's clock,
* hold ``rst_n`` and ``hresetn`` high while shifting, as the scan shift check does, since in test
  mode they act on the flops directly,
* change ``scan_en`` and ``test_mode`` only while the clocks are stopped or at least one shift
  period before the next clock edge. Sign-off holds both constant, and only layout bounded their
  paths, to 10 ns,
* mask the synchronizer flops and the SRAMs, which the chains neither load nor observe, and
* after test, return ``scan_en`` and ``test_mode`` to 0 and apply the power-on reset of `Resets`_
  before functional use, because test leaves the flops and the SRAM contents in any state.


Power
-----

The block runs from one supply at the kit's 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. Each unit
of the core runs on its own root-level clock gate, which closes while the unit is idle.

.. list-table:: Power in the run of record
   :header-rows: 1
   :widths: 44 16 40

   * - figure
     - value
     - conditions
   * - total, sustained workload
     - |workload power|
     - TT, ``func``, the sustained part of the testbench's workload run, sign-off's power check
   * - of which the nine SRAMs
     - |macro power|
     - the typical Liberty views and 5 mW in each 256x128 and 3 mW in each 256x64 macro, an
       estimate
   * - standard cells, sustained workload
     - |full power|
     - TT, the project's power ratio check, SRAMs excluded
   * - standard cells, idle with clocks running
     - |idle power|
     - as above, with no traffic
   * - idle over full load
     - |idle ratio|
     - at most 15%

The static IR drop in the run of record was |drop VDD| on ``VDD`` and |drop VSS| on ``VSS``,
against the block's limit of 2.5% of the supply on each rail. It was computed at the TT supply of
0.70 V with the sustained workload's |workload power|, each net held ideal over its eight M9 pin
shapes, and 5 mW in each of the six 256x128 macros and 3 mW in each of the three 256x64 macros.

The drops of the chip and the block add. The block's 2.5% on each rail is measured from its M9 pins,
so the chip's own share is what the chip's total allows after 2.5% for the block, on each rail. The
block's measured drop is lower, but it rests on the estimated SRAM currents, so the chip should
leave the whole 2.5% to the block.

The block carries 20,920 RVT decap cells in the free rows of its central band and of its clock
root's area, 77.9 pF between ``VDD`` and ``VSS`` at TT and 67.6 pF at SS, from ngspice runs of the
kit's cell netlists (run record Decap cells before detailed routing). No dynamic drop was
analysed and the decaps are not sized against a droop target, so the chip's decoupling plan should
not count on more than this figure.


What was not analysed or rests on an estimate
---------------------------------------------

* The SRAMs have typical-only Liberty views. Every timing figure through a macro pin is an estimate,
  which the grade covers with a further 10% on the macros' derates at every corner, and so are the
  SRAM power in `Power`_ and the IR drop through them.
* The SRAM supply currents, 5 mW in each 256x128 and 3 mW in each 256x64 macro, 39 mW in all, are
  the specification's figures and not the kit's.
* The SRAMs are black boxes in the GDS, taken as their abstract pins by DRC and LVS. LVS traced the
  GDS's metal and vias to the cells' pins without extracting devices, because the kit has no LVS
  deck.
* Sign-off's DRC judges a sample of windows of about 10 um. The run of record judged
  |drc windows| with no violation. On the same layout, the whole run's draw and ten further seeds
  judged 236 of the 425 windows (55.5%), and the windows over macros and in the filler-only
  channels stayed unjudged (run record DRC sample over further draws).
* The flow's DRC deck on every window of the die (``make drc-full``) stands in for the windows
  that sign-off did not draw. It judged |whole die DRC|. Its windows carry 1 um of layout around
  them, so ACTIVE.LUP.1, which looks for a substrate tap within 30 um of every device, is judged by
  neither run. A run of that rule alone on the whole die had not ended after 13 minutes and was
  stopped.
* |stock markers| of the 14 rules that stock blocks break too are not judged by sign-off's sample,
  nor are those rules on the other windows: V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2,
  V7.M8.AUX.2, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, LIG.S.4-5 and GATE.S.1.
* The IR drop is static. Dynamic drop was not analysed.
* The decap cells' leakage, 0.36 uA at TT from the ngspice runs, is in no power figure, since
  their Liberty gives them none.
* Power activity comes from simulations without cell delays, so glitch power is left out.
* Electromigration was not judged, because ASAP7's technology LEF has no current limits. The IR
  analysis found at most |grid current| in one resistor of the grid.
* Antenna effects were not judged. Sign-off reported its antenna check not applicable because the
  kit has no antenna rules, and the router's antenna step, without rules, found no violation.
* One set of RC rules serves every corner, so the extraction is the same at SS, TT and FF.
* |surviving mutants| The survivors are shown equivalent by reasoning and by simulations of RTL
  copies, which is no formal proof (run record Mutant survivors, counter carry and the host's
  resend).
* In the RTL equivalence, |random compare points| (the append unit's stored CRC terms). Both
  equivalence checks compare the design with ``scan_en`` and ``test_mode`` at 0 and leave out
  ``scan_out``. Shift rests on the project's scan shift check.
* The crossing check judges structure only. Pulse widths and the stability of held data rest on
  the testbench, and the shift modes were not searched.
* The 64-bit statistics counters carry across bit 32 only in a testbench top that preloads them,
  outside the sign-off bench, mutant and netlist runs.
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed, the switching of ``scan_en``
  and ``test_mode`` is not signed off, and no test patterns or fault coverage exist.
* Neither the Liberty views nor the constraints limit fanout.
* Hold at FF is thin, |hold FF| aged.
* The routed design holds 69,176 standard cells against the plan's 50,000, at 53.9% utilization by
  the project's utilization check against the 52% that the outline is sized for (Lovat-RWL
  specification, Size).


Rebuilding the views
--------------------

Every target runs from the project's root and writes below ``build/``, which is best a link to a
folder outside the checkout. The flow and the views run at 8 threads.

.. list-table:: Build targets
   :header-rows: 1
   :widths: 22 36 42

   * - target
     - builds
     - outputs and time
   * - ``make flow-final``
     - synthesis to GDS, stage by stage, from ``rtl/``, ``constraints/``, the scripts and settings
       in ``flow/`` and the tool scripts in ``tools/``. Each stage is redone only when the content
       of its inputs changes
     - ``build/flow/final.odb``, ``final.def``, ``final.v``, ``final.gds`` and
       ``scan_chains.txt``, in about 3 minutes at 8 threads after synthesis
   * - ``make flow-views``
     - ``make flow-final``, then every hand-off view (``flow/views.mk``, ``flow/views.tcl``)
     - ``build/flow/views/`` with a log beside each view, in under 2 minutes (22 s for the views
       of the layout of record)
   * - ``make flow-picture-final``
     - the picture of the routed layout
     - ``build/flow/final.png`` and the copy in the documents
   * - ``make eco-views``
     - release 1.1: ``make flow-final``, the ECO on its database (``make eco-layout``), then every
       hand-off view of the ECO's layout, made as release 1.0's are
     - ``build/eco/views/``, in about 30 s after the ECO's 30 s
   * - ``make grade-views``
     - release 1.2: the grade from synthesis to GDS on the ECO's routed DEF's pins, then every
       hand-off view of its layout
     - ``build/grade_1200/views/``
   * - ``make respin-views``
     - release 1.2.1: its patched copy, its layout from synthesis to GDS on the same pins, then
       every hand-off view
     - ``build/respin/views/``; synthesis, layout and views took about 3 minutes in release 1.2.1's
       release run
   * - ``make eco-parasitics``
     - sign-off's parasitics check alone on release 1.1's configuration and layout
     - ``build/signoff/eco_parasitics/parasitics/``, one SPEF for each of SS, TT and FF, which the
       1.0 GHz part's views and view check read
   * - ``make release-1.2.3-PART-STAGE``
     - release 1.2.3's patched copy laid out as PART, ``1000`` for the 1.0 GHz part or ``1200``
       for the grade, up to STAGE (``final``, ``views``, ``equivalence``, ``check-all`` and the
       other grade targets), with the part's own settings, constraints and sign-off run
     - ``build/release_1_2_3/part_1000/`` and ``build/release_1_2_3/part_1200/``
   * - ``make release-1.2.3-hand-off-views-PART``
     - release 1.2.3's views of PART, ``lovat_rwl`` for the 1.0 GHz part or ``lovat_rwl_1200`` for
       the grade, from its routed database and its sign-off run (``flow/hand_off.mk``,
       ``flow/hand_off.tcl``). The views are made afresh when the layout, the run's extraction or
       Liberty, the constraints, the grade file or the scripts change, and kept otherwise. ``make
       hand-off-views-PART`` makes release 1.2.2's views of the earlier layouts in the same way
     - ``build/release_1_2_3/views/PART/``
   * - ``make release-1.2.3-view-check-PART``
     - PART's views against flat timing of its routed block on sign-off's extraction, in every mode
       and corner, with the pins of every view (``flow/view_check.py``, ``flow/view_check.tcl``);
       ``make view-check-PART`` checks release 1.2.2's views
     - ``build/release_1_2_3/view_check/PART/view_check.rst``, with the worst arcs of each
       condition, the ports without an arc and a verdict of PASS, PENDING or FAIL
   * - ``make release-1.2.3-view-check-faults``
     - the view check on its bad inputs: each part's views from the flow's own views stage, whose
       clock-to-output arcs carry no derate, and the 1.0 GHz part's views with the pin ``mv_tlast``
       dropped from one model. Each must fail with its message
     - ``build/release_1_2_3/view_check/faults/``
   * - ``make release-1.2.3-check-idle-window-as-is``
     - the idle-window check on release 1.2.3's copy (``checks/idle_window.py``): the root gates'
       enables after the core reset and in the workload run's idle window, the ungated registers
       while the ports are idle and the staging macros' writes against stored beats; ``make
       release-1.2.3-check-idle-window-faults`` runs it on each of the six planted survivors,
       which must fail it. ``make check-idle-window`` does both on release 1.2.2's copy
     - ``build/release_1_2_3/idle_window/``
   * - ``make release-1.2.3-bench-faults``
     - release 1.2.3's testbench patches on eight bad copies of its RTL, four without one of the
       release's RTL patches and four with one part of a mend undone; each must fail its run
     - ``build/release_1_2_3/bench_faults/``
   * - ``make def-md5-RELEASE``
     - each DEF that the sign-off target of RELEASE (1.0, 1.1, 1.2, 1.2.1, 1.2.2 or 1.2.3)
       rebuilds, against its md5 in ``signoff/def_md5.csv``; ``make def-md5-fault`` gives it a DEF
       with one row moved, which must fail
     - a line for each DEF; every ``make signoff*`` target runs it
   * - ``make mutant-proofs``
     - the equivalence proof of each planted survivor, the mutated copy against the unmutated RTL
       from reset with the project's SRAM models, on each release that it applies to, and a bad
       input that must end in a difference. An undecided proof fails it. It is not part of ``make
       signoff``
     - ``build/mutant_proofs/``, a folder for each proof with its log and verdict
   * - ``make signoff``
     - release 1.2.3: releases 1.0 and 1.1 as the source of the frozen pins, both parts' layouts,
       flow views and proofs, the DEF md5 step and its bad input, the whole sign-off runs of
       ``signoff/lovat_rwl_1_2_3.toml`` (with the planted survivors) and
       ``signoff/lovat_rwl_1200_1_2_3.toml`` at 8 jobs, one after the other, each part's checks and
       reports on its own run (the project's own checks, the floorplan check, the LEF comparison,
       the timing table, the synchronizers' settling time and the DRC deck on every window, with
       the path classes and release 1.2.1's goals on the grade), then the views of both parts,
       their view check and its bad inputs, and the idle-window check
     - ``build/signoff/lovat_rwl_1_2_3/report.json`` and
       ``build/signoff/lovat_rwl_1200_1_2_3/report.json`` with the runs' figures, and
       ``build/release_1_2_3/``
   * - ``make signoff-release-1.2.2``
     - release 1.2.2 as it was signed off: release 1.2.1's layout on ``signoff/lovat_rwl_1_2_2.toml``,
       its checks and reports, ``make eco-parasitics``, the views of the two earlier layouts, their
       check and the idle-window check on release 1.2.2's copy
     - ``build/signoff/lovat_rwl_1_2_2/report.json`` and ``build/release_1_2_2/``
   * - ``make signoff-release-1.2.1``
     - release 1.2.1 as it was signed off: ``make signoff-release-1.2`` on ``build/respin/`` and
       ``signoff/lovat_rwl_1_2_1.toml``, then the goals and their bad input
     - ``build/signoff/lovat_rwl_1_2_1/report.json`` and ``build/respin/``. The release run of
       release 1.2.1 took 91 minutes
   * - ``make signoff-release-1.2``
     - release 1.2 on ``build/grade_1200/`` and ``signoff/lovat_rwl_1200.toml``: the grade, its
       views and proof, the DEF md5 step, the whole sign-off run at 8 jobs, the project's own
       checks, the floorplan check, the LEF comparison, the timing table, the views against flat
       timing, the path classes, the synchronizers' settling time and the DRC deck on every window
     - ``build/signoff/lovat_rwl_1200/report.json``; 81 minutes in its last run
   * - ``make signoff-release-1.1``
     - release 1.1: ``make flow-final``, the ECO, ``make eco-views``, the ECO's proof, the DEF md5
       step, the whole sign-off run of ``signoff/lovat_rwl_eco.toml`` at 8 jobs, the project's own
       checks, the timing table, the views against flat timing, the slack at the ECO's registers,
       the decap capacitance and the DRC deck on every window
     - ``build/signoff/lovat_rwl_eco/report.json`` with the run's figures and ``build/eco/``. The
       release run of release 1.1 took 76 minutes
   * - ``make signoff-release-1.0``
     - the same for release 1.0 on ``build/flow/`` and ``signoff/lovat_rwl.toml``
     - ``build/signoff/lovat_rwl/report.json``, ``build/checks/``, ``build/reports/`` and
       ``build/drc_full/``. Release 1.0's release run took 66 minutes, 38 of them in the sign-off
       command

.. list-table:: Release 1.0's views and their inputs
   :header-rows: 1
   :widths: 30 70

   * - view
     - made from
   * - ``lovat_rwl.gds``
     - a copy of ``build/flow/final.gds``
   * - ``lovat_rwl.lef``, ``lovat_rwl.v``
     - ``build/flow/final.odb`` and the kit's slow-corner Liberty
   * - ``lovat_rwl.spef``
     - ``build/flow/final.odb`` and the kit's extraction rules
   * - ``lovat_rwl_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``build/flow/final.odb``, the views' SPEF, the kit's Liberty of the corner and the
       constraints with the ``set_driving_cell`` lines removed, in the ``func`` mode, one session a
       corner
   * - ``lovat_rwl_MODE.sdc``
     - ``build/flow/final.odb``, the views' SPEF, the slow-corner Liberty, the constraints and the
       grade file, one session a mode

Release 1.0's views are a stage of the flow. They are all made afresh when the content of the
final stage, of ``flow/views.tcl``, ``flow/views.mk``, the constraints or the grade file changes,
and kept otherwise, whatever the files' dates. Release 1.2.2's views stage of each part follows the
same rule on its own inputs.


Figures of record
-----------------

Each figure below is defined once here and used wherever it appears above, and the table shows the
values in use.

.. |run of record| replace:: run 012 on commit d3f6a19 (run record Release 1.0 sign-off)
.. |clk arrival SS| replace:: 235.6 ps
.. |clk arrival TT| replace:: 177.1 ps
.. |clk arrival FF| replace:: 154.2 ps
.. |clk arrival fresh| replace:: 228.3 ps and 149.8 ps
.. |hclk arrival SS| replace:: 110.2 ps
.. |hclk arrival TT| replace:: 81.3 ps
.. |hclk arrival FF| replace:: 69.4 ps
.. |hclk arrival fresh| replace:: 106.9 ps and 67.5 ps
.. |clk port skew| replace:: 20.8, 14.3 and 12.3 ps
.. |hclk port skew| replace:: 1.6, 1.8 and 2.0 ps
.. |clk skew| replace:: 38.4 ps
.. |clk latest arrival| replace:: 282.5 ps
.. |clk tree skew| replace:: 44.8 ps
.. |clock transition| replace:: 26.9 ps
.. |setup SS| replace:: +92.7 ps
.. |setup fresh SS| replace:: +120.1 ps
.. |hold FF| replace:: +5.8 ps
.. |hold fresh FF| replace:: +9.6 ps
.. |port setup| replace:: +92.7 ps of setup from ``pri_tready`` and +132.4 ps to ``rc_req_ready``
   at SS
.. |port hold| replace:: +5.8 ps of hold from ``scan_in[15]`` and +46.8 ps to ``rc_rsp_offset[15]``
   at FF
.. |wire capacitance| replace:: 80.29 pF
.. |workload power| replace:: 55.89 mW
.. |macro power| replace:: 43.33 mW
.. |full power| replace:: 12.536 mW
.. |idle power| replace:: 1.387 mW
.. |idle ratio| replace:: 11.1%
.. |drop VDD| replace:: 0.926% (6.48 mV)
.. |drop VSS| replace:: 1.019% (7.13 mV)
.. |grid current| replace:: 1.23 mA on ``VDD`` and 1.49 mA on ``VSS``
.. |drc windows| replace:: 85 of the die's 425 windows
.. |view input difference| replace:: 19.1 ps of setup and 7.5 ps of hold at SS, with the model the
   more pessimistic
.. |view output max difference| replace:: 66.8 ps (``rc_req_ready``)
.. |view output min difference| replace:: 23.2 ps (``mv_tready``)
.. |view output graded difference| replace:: 3.6 ps
.. |view output graded difference FF| replace:: 8.3 ps short on the maximum and 0.2 ps on the
   minimum
.. |view extraction difference| replace:: 8.1 ps (setup at ``hsize[0]``, SS)
.. |whole die DRC| replace:: 425 of the 425 windows and found no marker beyond the rules that
   sign-off counts as stock, and 108 markers of LIG.LISD.S.7 inside the kit's
   ``TIELOx1_ASAP7_75t_L`` cells, whose layout breaks that rule when placed alone
.. |stock markers| replace:: 58,154 markers
.. |surviving mutants| replace:: Three mutants survive, 27 of 30 being caught and 20 of 20 in
   control logic.
.. |random compare points| replace:: 321 of 43,281 compare points rest on 20,000 random cycles
   rather than a proof

.. list-table:: Figures of record
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - run
     - |run of record|
   * - setup slack, ``func`` at SS, aged and fresh
     - |setup SS|, |setup fresh SS|
   * - hold slack, ``func`` at FF, aged and fresh
     - |hold FF|, |hold fresh FF|
   * - port margins, ``func``
     - |port setup|, |port hold|
   * - mean arrival of ``clk``, ``func`` at SS, TT and FF
     - |clk arrival SS|, |clk arrival TT|, |clk arrival FF|
   * - mean arrival of ``clk``, ``func_fresh`` at SS and FF
     - |clk arrival fresh|
   * - mean arrival of ``hclk``, ``func`` at SS, TT and FF
     - |hclk arrival SS|, |hclk arrival TT|, |hclk arrival FF|
   * - mean arrival of ``hclk``, ``func_fresh`` at SS and FF
     - |hclk arrival fresh|
   * - port registers from the mean arrival, ``clk`` and ``hclk``
     - |clk port skew|, |hclk port skew|
   * - skew of ``clk`` at SS, sign-off
     - |clk skew|
   * - latest arrival and skew of ``clk`` at SS, the project's check
     - |clk latest arrival|, |clk tree skew|
   * - largest clock transition, TT
     - |clock transition|
   * - wire capacitance of the sign-off extraction
     - |wire capacitance|
   * - power, sustained workload at TT, and the SRAMs' part
     - |workload power|, |macro power|
   * - standard-cell power, full load and idle, and their ratio
     - |full power|, |idle power|, |idle ratio|
   * - static drop, ``VDD`` and ``VSS``
     - |drop VDD|, |drop VSS|
   * - largest current in a grid resistor
     - |grid current|
   * - DRC windows judged
     - |drc windows|
   * - Liberty views against flat timing, inputs, on the views' SPEF
     - |view input difference|
   * - Liberty views against flat timing, clock to output, as written, on the views' SPEF
     - |view output max difference| short, |view output min difference| long
   * - Liberty views against flat timing, clock to output, with the model's instance derated
     - |view output graded difference| at SS and TT, |view output graded difference FF| at FF
   * - views' SPEF against the sign-off extraction, flat figures
     - |view extraction difference|
   * - whole-die DRC
     - |whole die DRC|
   * - stock DRC markers, not judged
     - |stock markers|
   * - mutants
     - |surviving mutants|
   * - RTL equivalence
     - |random compare points|
