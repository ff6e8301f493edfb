DRC sample over further draws
=============================

Sign-off's drc check runs the flow's KLayout deck on a draw of the die's windows: 85 of the 425
windows of about 10 um (17 columns of 9.76 um and 25 rows of 9.85 um on the 165.888 x 246.240 um
die), with ``--seed`` drawing others. The whole run 005b judged 85. To see more of the die, the check
ran alone on the final layout with ten further seeds, each with its own output folder::

   signoff run signoff/lovat_rwl.toml --only drc --seed N -j 3 --out build/drc_sample/seed_N

for N from 1 to 10 (seeds 1 to 4 at ``-j 3`` side by side, 936 to 976 s each, seeds 5 to 10 at
``-j 2``, 1,581 to 1,649 s each; ``make drc-sample`` repeats them). The layout was the one of
commit a63bdf8, built in the working tree at 8 threads; the whole run of record 011 rebuilt it from
a clean checkout, and its GDS compared equal to this one in KLayout's layout diff (the DEF files are
byte-identical).

``flow/drc_windows.py`` places each judged window on that grid from the window's GDS (the grid cell,
widened by 0.8 um, that holds at least 90% of the window's small shapes) and counts the union. It
fails when two windows of one run fall into one cell, when a window fits no cell, or when a run's
drc check did not pass.

Results
-------

Every draw passed, with no violation. The stock markers are those of the 14 rules that stock blocks
break too, which the check counts and does not judge.

================= ========= ========== ============== ==========================
draw              windows   violations stock markers  judged at least once
================= ========= ========== ============== ==========================
whole run         85        0          58,154         85 (20.0%)
seed 1            85        0          57,789         137 (32.2%)
seed 2            85        0          57,131         169 (39.8%)
seed 3            85        0          57,626         192 (45.2%)
seed 4            85        0          57,029         208 (48.9%)
seed 5            85        0          56,916         217 (51.1%)
seed 6            85        0          55,730         225 (52.9%)
seed 7            85        0          56,797         229 (53.9%)
seed 8            85        0          58,212         232 (54.6%)
seed 9            85        0          59,492         234 (55.1%)
seed 10           85        0          56,037         236 (55.5%)
================= ========= ========== ============== ==========================

The union stops near 55%, well short of nine windows in ten, and the last five seeds added two to
eight windows each. Independent draws of 85 windows out of 425 would have judged 91% after eleven
draws, so the draw is not uniform: it favours windows with cells. Every window of the central band
was judged, while these were never drawn:

=================================================== ========== =============
windows                                             judged     never judged
=================================================== ========== =============
90% or more over a macro                            8          51
10% to 90% over a macro                             29         64
free of macros (channels, die edges, clock root)    199        74
=================================================== ========== =============

The unjudged windows hold the macros, which are black boxes taken as their LEF pins, filler and tap
cells, the supply straps, decap cells at the edges of the central band, and the sparse logic and
wires of the north channels. The same cell masters, straps and via arrays occur in the judged
windows, but their arrangement next to macro pins and at the die's edges was judged only where a
draw happened to fall there.

Open
----

The sample stays at 236 of 425 windows, 55.5%. More seeds add under one window in a hundred each,
and neither the check nor its settings offer a draw of chosen windows, so the item stands in
``signoff/pending`` under the project's key ``drc_sample`` with that figure, and
``make drc-sample``, whose bar is 88% of the windows, fails on it.
