Routing and the stacked summary buffers
=======================================

Global routing, detailed routing, filler cells, the ECO stage, the final report and the GDS merge
ran end to end for the first time on the design of the clock tree record. Global routing ended
with five gcell edges one track over their adjusted capacity, all with free tracks, around
x = 45 um and x = 104 um in the central band, and the router closed them. Detailed routing left one
violation that ten rounds did not remove: M4 metal spacing between net ``_14720_`` and the lower
summary buffer, ``u_summary.g_buffer[0]``, in the box from (18.856, 44.160) to (18.880, 44.208) um.

The two summary buffers stood abutted in their column at the west edge. The lowest pin of the
upper one, ``rd_out[0]``, lies 0.048 um above its edge, so the pin was 0.048 um from the lower
buffer's M4 obstruction, where the spacing table asks 0.072 um for wide metal. No route can mend
that. A gap of one halo (2 um) cleared it but pushed the upper buffer out of the 84 um south band,
and the floorplan check then found it outside the band and 36 ``sum_`` pins beside its back. A gap
of one M4 pitch (0.048 um) left the two obstructions themselves 0.048 um apart, which the router
flagged in turn. Two pitches (0.096 um) keep every pin on the M4 tracks and route clean. The
floorplan check now allows the south band that gap, and the pin script starts the central band
above every macro of the south half rather than only those on the core's bottom edge.

=============================== ============ ============ ============ ============
gap between summary buffers     abutted      2 um         0.048 um     0.096 um
=============================== ============ ============ ============ ============
router violations               1            0            1            0
floorplan check faults          0            38           0            0
=============================== ============ ============ ============ ============

The same design also showed that the ECO stage took the flow's hold margin of 10 ps onto the
routed parasitics: for 10 ends that met hold by under 10 ps it inserted 2,179 hold buffers and
rerouted 4,362 nets. The ECO now repairs only the kinds of violation that fail, with no margin,
and rebuilds the wires of resized cells as well as of moved ones. On the next run it found eight
slew violations on long routed nets, resized four cells, added one buffer and rerouted 13 nets,
and detailed routing closed with no violation.

The kit gives no metal fill rules, so the flow's fill step passes the routed database on, and the
rows are filled with filler cells only. The GDS was merged by KLayout through the flow; it was not
checked with the DRC deck here.
