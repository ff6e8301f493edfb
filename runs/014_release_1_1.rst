Release 1.1 sign-off
====================

This run signs off release 1.1, commit 302ca0b, on the ECO's configuration
``signoff/lovat_rwl_eco.toml`` with the release bars and the frozen check applied. Since run 013
the commit adds the mended power ratio check, timing table and view comparison, the slack report at
the ECO's registers, the ECO's picture, the bench's first-cycle write of IRQ_ENABLE bit 3 and the
documents.

The checkout was a fresh clone of 302ca0b with ``build/`` linked to an empty folder and an empty
``HOME``, and the command was::

   make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0 to GDS, whose DEF came out byte-identical to release 1.0's release run (md5
e4d14f181f423b90627c5dfb5f182dc6), then the ECO stage (29 s), whose DEF came out byte-identical to
run 013's (md5 3ffbf5286c4b24227125b255d151fab6), the ECO's views (27 s), the patched copy's
synthesis (8 s) and the proof of the ECO's netlist against the patched RTL, which ended
equivalent. The sign-off command ran at ``-j 8`` in about 40 minutes (1,907 s to its last timing
check, then 494 s of faults) and ended::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 188 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  bench        16 of 16 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 914 s
           note: not a full proof: 318 of 43287 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1160 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  clocks       26 of 26 items passed, 1906 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       10 of 10 items passed, 494 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lovat_rwl_eco: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check counted 28 cells added, 0 removed, resized or moved, and 68 nets rerouted, within
the goals. The record check compared the run's figures with ``runs/signoff.csv`` (rows of
``lovat_rwl_eco``, written by run 013) and passed, so the file is unchanged.

The project's checks on the same layout, with the run's extraction::

   scan_shift PASS: 16 chains, 13721 flops, lengths 811 to 861 (5.8% apart), chain 15 (811 flops)
       shifted by hclk alone and the others by clk alone
   reset_unknown PASS: 15 control outputs known in every sample, 1480 clk cycles from 20.0 ns to
       1500.0 ns
   utilization PASS: core 161.568 x 241.920 um, aspect 1.4973, utilization 53.92% (69204 cells
       10542.0 um2, 9 macros 10533.6 um2)
   clock_tree PASS: clk at the slow corner, aged: skew 44.8 ps, insertion 282.4 ps over 12986
       register and 9 SRAM clock pins
   slvt_share PASS: SLVT 4.57% of 69204 standard-cell instances (RVT 62578, LVT 3460, SLVT 3166)
   power_ratio PASS: 0.111 of full load, idle 1.387 mW over full load 12.537 mW of standard-cell
       power, at most 0.15; typical corner, macros excluded
   clock_layers PASS: trunk on M5 to M7 beyond pin access; 14 trunk nets from clk to 6 root gates
       (um: M5 8, M6 169, M7 258)

The reports::

   timing_table: 10 modes and corners, worst setup +92.7 ps (func SS), worst hold +5.8 ps
       (func FF), least TNS 0 ps
   view_compare: SS largest -68.0 ps (clock to output, max at rc_req_ready), TT largest -22.8 ps,
       FF largest -27.2 ps, each at rc_req_ready
   eco paths: least setup slack 1,088.5 ps at SS and least hold slack 10.2 ps at FF over the
       10 inputs of the ECO's registers; from hwdata[3] 1,739.3 ps and 19.5 ps
   decap: 20,920 cells, 77.94 pF at TT and 67.64 pF at SS before the ECO; 20,918 cells, 77.89 pF
       and 67.60 pF after
   drc_full PASS: no marker beyond the stock rules; 425 of 425 windows judged with the deck's 258
       rules but ACTIVE.LUP.1, which marked 92 windows and judges none; 131416 markers in 14 rules
       that sign-off counted as stock, 108 inside kit cells whose own layout breaks their rule

The whole command took 76 minutes. Every figure equals run 013's, and the DRC deck's counts by rule
are the same file: the timing table by mode and corner, the before-and-after tables, the decap
cells removed and the capacitance lost are those of the run record ECO of release 1.1, whose
figures this run confirms.

Not run or not judged
---------------------

``make check-faults`` and ``make eco-bench-faults`` were not part of the release run; the sign-off
faults check planted its ten faults, and CI runs the bench's bad copies. Sign-off's DRC sample
judged 85 of 425 windows, so ``drc_sample`` stays in ``signoff/pending`` as a limit of the command,
with ``make eco-drc-full`` as its stand-in. The whole of release 1.0's configuration (``make
signoff-release-1.0``) was not run on this commit; its layout is the DEF above, byte for byte, and
in the working tree of commit 4b8ac67 ``signoff run signoff/lovat_rwl.toml --only
placement,routing,grid,slack`` passed all four on it in 8 minutes (setup +92.7 ps, hold +5.8 ps),
beside CI's function checks of that configuration.

CI
--

The same commit passed ``.ci/run`` in a fresh clone with an empty environment and ``HOME`` in 22
minutes 36 seconds: sign-off's lock (not applicable there, with no lock beside the clone), design,
bench, coverage and mutant checks on release 1.0's sources and on the patched copy, the patched
bench on its five bad copies (all caught), the backdoor counter-carry runs, and release 1.0's flow
through detailed placement with its layout checks, the floorplan and scan check, the equivalence
of the placed netlist and the early sign-off of the placed DEF.
