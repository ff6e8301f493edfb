Decap cells before detailed routing
===================================

The routed design of 005b was believed to carry no decap cells, after an earlier attempt to fill
with decaps after routing broke M1 spacing. Its GDS in fact held 3,641 decap cells, all LVT and
SLVT (``DECAPx1`` to ``DECAPx10``). The platform appends its filler and decap cells of every Vt but
the first to the filler list, and the filler step after detailed routing placed them where the
router had left room, unseen by it. Their DRC passed in 005b's sample, by chance of where they fell.

The flow now places decap cells on purpose and before the router runs. ``flow/decap.tcl``, the
pre-detailed-routing hook, finds the central band between the north and south macros' keep-outs and
the clock root's area between the south-west and south-east macros, and fills each gap in their
rows with RVT decaps, widest first, keeping four free sites at each end of a gap. The filler list
is set in full in the flow's settings, with the filler cells of the three Vts and no decap, so the
filler step after routing adds none. The ECO stage removed every spacer cell before its repairs,
decaps included, and put back only fillers; it now removes the filler cells alone.

The capacitance comes from ``flow/decap_capacitance.py``, which runs each decap cell's netlist from
the kit in ngspice (ngspice-45 with the kit's BSIM-CMG models) with the supply at its DC level and a
1 V AC source, and takes C = Im(Y) / (2 pi f) at 1 GHz. The figure holds within 0.02% from 10 MHz to
1 GHz. A bias point that settles away from the rails, a missing cell, an unparsed result or a
capacitance that is not positive fails the script; a cell name missing from the kit's netlist was
tried and failed with ``decap_capacitance FAIL: the kit netlist has no subcircuit
DECAPx3_ASAP7_75t_R``. The model cards are written for BSIM-CMG version 107, and ngspice warns that
it ignores some of their version parameters.

Run
---

``make flow-final`` at 8 threads on the committed flow with the decap hook, then
``make flow-decap-capacitance``::

   decap: 20920 cells, 4828.9 um2 (11367 DECAPx10_ASAP7_75t_R, 2608 DECAPx6_ASAP7_75t_R,
          2152 DECAPx1_ASAP7_75t_R, 2981 DECAPx2_ASAP7_75t_R, 1812 DECAPx4_ASAP7_75t_R)
   route: 13 s
   router violations 0
   eco: setup WNS 89.4 ps, hold WNS 6.9 ps, 0 limit violations
   eco: nothing to repair
   decap total at TT: 20920 cells, 77.94 pF
   decap total at SS: 20920 cells, 67.64 pF

=============================== ================== ==================
figure                          005b               with decap
=============================== ================== ==================
decap cells in the GDS          3,641 (L, SL),     20,920 (R), placed
                                after routing      before routing
decap area                      not counted        4,829 um2
decap capacitance, TT           not counted        77.9 pF
router violations               0                  0
setup WNS, slow, flow report    +89.4 ps           +89.4 ps
hold WNS, fast, flow report     +6.9 ps            +6.9 ps
standard cells (no fill, tap,   69,176             69,176
decap)
=============================== ================== ==================

The placement and routing of signal nets do not change: the decaps go into rows that the placer
left free, and the router took 13 s as before. ``signoff run --only drc,lvs`` on a layout with these
decaps (and, from the earlier filler list, 2,959 further LVT and SLVT decaps after routing) passed
both: LVS 7 of 7 items, DRC with no violation on its default draw of 85 windows and the 58,154
markers of stock rules that are not judged. The DRC sample of the final layout over several draws
is in the DRC sample record, and the whole sign-off run judges the final layout again.

Not done: the decaps are not sized against a droop target, since the flow has no dynamic drop
analysis, and their leakage (0.36 uA at TT from the same ngspice runs) is not in the power figures,
which come from Liberty, where the decap cells have no entry.
