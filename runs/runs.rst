Layout runs
===========

Each row is one run of the flow that decided something. Setup is the worst slack at the slow
corner and hold the worst at the fast corner. Rows up to the first routed design come from the
flow's own stage report; the sign-off rows give the sign-off command's figures for the functional
mode, and the shift mode where it failed. Overflow counts gcell edges that global routing left over
their capacity with no free track. DRC is the router's violation count. Area is the standard-cell
area without filler and tap cells.

==== ======================== ================================ =============== =============== ========== ======== ======= =========
run  commit                   stage reached                    setup WNS       setup TNS       worst hold overflow DRC     area, um2
==== ======================== ================================ =============== =============== ========== ======== ======= =========
000  dda391f                  synthesis                        met (estimate)  not read        not run    not run  not run 7,304
001  work tree before cd5e881 detailed placement, ideal clocks +45.0 ps        not read        -13.6 ps   not run  not run 9,840
002a work tree before cd5e881 clock tree                       -164.6 ps       -1,358 ps       +9.1 ps    not run  not run not read
002b work tree before cd5e881 clock tree                       +24.0 ps        0               +9.9 ps    not run  not run 10,446
003  work tree before cd5e881 GDS                              +37.3 ps        0               +5.5 ps    0        1       10,625
004a 05581c3                  GDS, sign-off slack              -748 ps (shift) -748 ps (shift) +4.5 ps    0        0       10,625
004b 27131c2                  GDS, sign-off slack              +33.2 ps        0               +7.0 ps    0        0       10,715
004c 0daddb5                  GDS, sign-off slack              +83.5 ps        0               +5.7 ps    0        0       10,539
005a 44408c3                  GDS, whole sign-off, 5 failed    passed          0               passed     0        0       10,539
005b 150056e                  GDS, whole sign-off, PASS        +92.7 ps        0               +5.8 ps    0        0       10,539
006  e5a839b                  bench, coverage, mutants passed  not run         not run         not run    not run  not run not run
007a 460f309                  global route, E0 as built        +75.9 ps        0               +10.1 ps   0        not run 10,539
007b 460f309                  global route, E1 density 0.45    +19.1 ps        0               +10.1 ps   0        not run 10,762
007c 460f309                  global route, E2 regions         -14.6 ps        -21.1 ps        +7.0 ps    0 (1)    not run 11,227
007d 460f309                  global route, E3, stopped        not reached     not reached     not run    0 (2)    not run not read
007e 460f309                  global route, E4 mirrored south  +14.9 ps        0               +10.0 ps   0        not run 10,489
008  a2c4b9a                  GDS, decap cells                 +89.4 ps        0               +6.9 ps    0        0       10,539
009  777a005                  placed netlist proved equal      not run         not run         not run    not run  not run not run
010  a63bdf8                  GDS, drc alone on 10 seeds       not run         not run         not run    not run  0       10,539
011  a63bdf8                  GDS, whole sign-off, PASS        +92.7 ps        0               +5.8 ps    0        0       10,539
012  d3f6a19                  GDS, release sign-off, PASS      +92.7 ps        0               +5.8 ps    0        0       10,539
013  2c88630                  ECO of release 1.1, sign-off,    +92.7 ps        0               +5.8 ps    0        0       10,542
                              faults failed
014  302ca0b                  ECO of release 1.1, release      +92.7 ps        0               +5.8 ps    0        0       10,542
                              sign-off, PASS
015a work tree before 7d22962 1.2 GHz grade, GDS, sign-off     passed          0               +9.1 ps    0        0       10,409
                              slack passed, electrical failed
015b 9e76b90                  1.2 GHz grade, GDS, whole        +0.7 ps         0               +9.1 ps    0        0       10,409
                              sign-off, PASS
015c work tree before 7d22962 1.2 GHz grade, GDS, scan half    -1.7 ps (flow)  -1.7 ps (flow)  +3.9 ps    0        0       10,460
                              period unrounded
015d work tree before 7d22962 1.2 GHz grade, global route,     -24.0 ps (flow) not read        +1.3 ps    not read not run 10,294
                              repair margin 20 ps, stopped                                      (CTS)                      (CTS)
015e work tree before 7d22962 1.2 GHz grade, clock tree, port  -50.5 ps (flow) -519.4 ps       +2.9 ps    not run  not run 10,314
                              nets held, stopped                               (flow)                                      (CTS)
015f work tree before 7d22962 1.2 GHz grade, GDS, ECO margin   -19.6 ps (flow) -2,218 ps       +6.2 ps    0        0       10,460
                              10 ps                                            (flow)
015g work tree before d6ff3ea 1.2 GHz grade, GDS, ECO in       -1.7 ps (flow)  -1.7 ps (flow)  +3.9 ps    0        0       10,460
                              rounds
016  22ee979                  1.2 GHz grade, release           +0.7 ps         0               +9.1 ps    0        0       10,409
                              sign-off, PASS
017a work tree before 0abc6a2 1.2.1, GDS, no patch             -1.7 ps (flow)  -1.7 ps (flow)  +3.9 ps    0        0       10,460
017b work tree before 0abc6a2 1.2.1, global route, root gate   -41.0 ps (flow) not read        +0.9 ps    not read not run 10,326
                              copies, stopped                                                   (CTS)                      (CTS)
017c work tree before de2e0ec 1.2.1, GDS, root gate patch      +9.4 ps         0               not read   0        0       10,625
017d work tree before b747324 1.2.1, GDS, balance step 22 ps   +4.3 ps (flow)  0               +2.3 ps    0        0       10,617
017e work tree before b747324 1.2.1, GDS, hold margin 5 ps     +8.0 ps         0               +5.9 ps    0        0       10,530
017f work tree before b747324 017e at density 0.63             -0.4 ps         -0.4 ps         not read   0        0       10,476
017i work tree before 8b1a356 1.2.1, GDS, slice patch          +8.5 ps         0               +4.7 ps    0        0       10,435
017j work tree before 8b1a356 017i at density 0.63             +11.4 ps        0               +6.3 ps    0        0       10,434
017k a02740c                  1.2.1, GDS, whole sign-off with  +8.5 ps         0               +4.7 ps    0        0       10,435
                              --record, PASS
017l 0f99f59                  1.2.1, release sign-off, PASS    +8.5 ps         0               +4.7 ps    0        0       10,435
018a 8dc4074                  1.2.2, whole sign-off with       +8.5 ps         0               +4.7 ps    0        0       10,435
                              --record, PASS
018b 9aa3be8                  1.2.2, release sign-off, PASS;   +8.5 ps         0               +4.7 ps    0        0       10,435
                              make stopped at the view check's
                              bad inputs
018c 011736d                  1.2.2, release sign-off, PASS    +8.5 ps         0               +4.7 ps    0        0       10,435
019a 58478ed                  1.2.3, 1.0 GHz part, sign-off    not read        not read        not read   0        0       10,516
                              stopped, 14 bench runs
019b 4ae1967                  1.2.3, 1.0 GHz part, whole       +89.6 ps        0               +8.2 ps    0        0       10,516
                              sign-off with --record, PASS
019c 4ae1967                  1.2.3, grade, sign-off stopped,  +6.9 ps         0               +0.8 ps    0        0       10,719
                              bench failed after compaction
019d 5cfad17                  1.2.3, grade, sign-off stopped   not read        not read        not read   0        0       10,719
019e 8eedc82                  1.2.3, make signoff from a clean not run         not run         not run    0        0       not read
                              clone, stopped at sign-off
019f fb1a7e0                  1.2.3, grade, whole sign-off     +6.9 ps         0               +0.8 ps    0        0       10,719
                              with --record, faults failed
019g d2b0ee9                  1.2.3, 1.0 GHz part, second      +41.2 ps        0               +0.8 ps    0        0       10,514
                              layout, whole sign-off with
                              --record, PASS
019h work tree of 5cf01c1     1.2.3, grade, second layout,     +14.7 ps        0               +0.6 ps    0        0       10,495
                              whole sign-off with --record,
                              faults failed (copy rebuilt
                              during the run)
019i 8cb6ea9                  1.2.3, release sign-off of both  +41.2 ps,       0               +0.8 ps,   0        0       10,514,
                              parts, PASS                      +14.7 ps                        +0.6 ps                     10,494
020a 24898de                  1.0 GHz part as released (DEF    +41.2 ps        0               +0.8 ps    0        0       10,514
                              dd7d339d), slack and electrical
020b work tree before 5e46935 1.0 GHz part, clock-trunk ECO,   +36.7 ps        0               +5.9 ps    0        0       10,556
                              slack and electrical
020c work tree before 5e46935 1.2.3, grade (DEF 97fee8a5),     +14.7 ps        0               +0.6 ps    0        0       10,494
                              slack and electrical
020d a5f27ae                  1.0 GHz part after the ECO,      +36.7 ps        0               +5.9 ps    0        0       10,556
                              whole sign-off with --record,
                              PASS
==== ======================== ================================ =============== =============== ========== ======== ======= =========

(1) 1,600 gcell edges over their capacity, each with a free track. (2) 926 edges over their capacity
when the run was stopped during global routing.

Records: 000 in ``000_trial_synthesis.rst``, 001 in ``001_clock_gates.rst``, 002a and 002b in
``002_clock_tree.rst``, 003 in ``003_routing.rst``, 004a to 004c in ``004_signoff_slack.rst``, 005a
and 005b in ``005_signoff.rst``, 006 in ``006_mutants_and_counters.rst``, 007a to 007e in
``007_placement_by_unit.rst``, 008 in ``008_decap.rst``, 009 in ``009_crc_once.rst``, 010 in
``010_drc_sample.rst``, 011 in ``011_signoff.rst``, 012 in ``012_release.rst``, 013 in
``013_eco_release_1_1.rst``, 014 in ``014_release_1_1.rst`` and 015a to 015g in
``015_grade_1200.rst`` and 016 in ``016_release_1_2.rst``, and 017a to 017l in ``017_release_1_2_1.rst``, and 018a to 018c in ``018_release_1_2_2.rst``, and 019a to 019i in ``019_release_1_2_3.rst``, and 020a to 020d in ``020_clock_trunk_slew.rst``. Rows 007a to 007e,
008 and those of 015 marked "flow" come from the flow's stage report, rows 005b, 011 to 014,
015a, 015b, 016, 017c, 017e, 017f, 017i to 017l, 018a to 018c and 020a to 020d from the sign-off command. Runs
018a to 018c judge release 1.2.1's layout again, with release 1.2.2's configuration.
