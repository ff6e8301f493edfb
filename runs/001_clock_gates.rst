Fine clock gates in synthesis
=============================

Synthesis barred every ICG cell, so each register enable below a unit's root gate was built as a
hold multiplexer. The netlist had 58,876 cells for 14,127 registers. The plan asks for the fine
gates to be inferred below the root gates.

Synthesis now names ICGx1 in RVT as its clock gate. With no lower bound on the bits that share an
enable it made 2,009 gates for 11,622 bits, an average of under six registers a gate, each of
which the clock tree would have to balance. A bound of 16 bits leaves 804 gates, which drive 11 to
16 registers each, and the netlist is smaller still, because enables of fewer bits keep a
multiplexer instead of a gate and its leaf net. At 16 bits, 37 bits in small sets and 25 with a
late or untimed enable keep their multiplexers.

======================== ============ ============ ============ ============ ============
least bits a gate        none barred  any          8            16           32
======================== ============ ============ ============ ============ ============
cells                    58,876       43,183       42,432       42,044       41,671
fine clock gates         0            2,009        1,511        804          447
cell and SRAM area, um2  18,985       17,874       17,732       17,564       17,472
======================== ============ ============ ============ ============ ============

Synthesis ties the test enable of each inferred gate low. The scan swap after the floorplan now
joins every one of them to ``test_mode``, as the root gates already are, so that scan shift
reaches every flop; the swap reports 804 test enables joined. The check of the
placed design follows each clock gate's test enable back through buffers and pairs of inverters
to ``test_mode``, and each scan flop's to ``scan_en``. On a copy of the placed database with the
test enable of ``clockgate$_106`` moved to an open net it failed as it should, with three faults,
among them ``clockgate$_106/SE comes from logic or nothing, not test_mode``.

The equivalence check of the placed netlist uses the hints that synthesis writes for the gates,
and now holds ``test_mode`` at 0 beside ``scan_en``, because the opened gates are not in the RTL.
It passed in 11 s. Test mode itself is therefore left out of the equivalence check and left to the
scan shift simulation. The choice of 16 bits was judged on synthesis figures alone; the timing of
the enables into the gates was judged later, after the clock tree.
