Lovat-RWL release 1.0
=====================

Release 1.0 of ``lovat_rwl`` is commit d3f6a19. It is the routed block on ASAP7 at a 1.0 GHz core
clock and a 250 MHz fabric clock, signed off at the aged grade in the four modes ``func``,
``func_fresh``, ``shift`` and ``shift_fresh`` at SS, TT and FF.

Contents
--------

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
reports                       ``make signoff``: the timing table by mode and corner, the power
                              ratio by group, the clock-net layers by class, the views against
                              flat timing and the DRC deck on every window
documents                     specification, interface, integration notes, design review,
                              protocol models
============================= ====================================================================

Sign-off run
------------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of d3f6a19 with an
empty build folder and an empty ``HOME``. It rebuilt the layout and the views and ended
``SIGNOFF PASS lovat_rwl: 30 passed; not applicable: frozen, antenna, rebuilt, levels``. The
project's seven checks, the timing table, the comparison of the views with flat timing and the DRC
deck on all 425 windows passed on the same layout. The run record Release 1.0 sign-off in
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
------------

* Sign-off's DRC check judges a draw of the die's 10 um windows, and eleven draws judged 236 of
  the 425. This stands in ``signoff/pending`` as ``drc_sample``, marked as a limit of the command.
  The flow's deck on every window stands in for it, but judges neither the 14 rules whose markers
  sign-off counts as a stock block's nor the latch-up rule ACTIVE.LUP.1, whose 30 um reach no
  window holds.
* The Liberty views' clock-to-output arcs carry no derate. The chip's timing must derate the
  block's instance as the integration notes say, or it reads outputs up to 66.8 ps early at SS.
* The SRAM views are typical only, so every timing, power and IR figure through the macros is an
  estimate, and the SRAM supply currents are the specification's figures.
* No dynamic IR drop, electromigration, glitch power or decap leakage was analysed, and the kit
  has no antenna rules.
* Three mutants survive, shown equivalent by reasoning and simulation without a formal proof, and
  321 of 43,281 compare points of the RTL equivalence rest on random cycles.
* The 64-bit counters carry across bit 32 only in a backdoor bench top outside sign-off.
* Capture in test mode is not timed and no test patterns exist. Hold at FF is thin (+5.8 ps on
  ``scan_in[15]``).
* The block has 69,176 standard-cell instances against the plan's 50,000, at 53.9% routed
  utilization against the 52% that the outline is sized for.
