Release 1.0 sign-off
====================

This run signs off release 1.0, commit d3f6a19. Since run 011 the commit adds the reports that the
hand-off needs: the timing table by mode and corner, the power of each window by group, the clock
nets' layers by class, the hand-off Liberty views against flat timing, and the flow's DRC deck on
every window of the die. The layout is that of run 011; its DEF came out byte-identical.

The checkout was a fresh clone of d3f6a19 with ``build/`` linked to an empty folder and an empty
``HOME``, and the command was::

   make signoff SIGNOFF_FLAGS=--release

It ran synthesis to GDS (about 2 minutes at 8 threads), the views (20 s), the whole sign-off run at
``-j 8`` with the release bars, ``make check-all``, ``make flow-timing-table``, ``make
flow-view-compare`` and ``make drc-full``, in 66 minutes in all. The sign-off command ended::

   PASS  rtl          7 of 7 items passed, 625 s
           note: not a full proof: 321 of 43281 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1124 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  clocks       26 of 26 items passed, 1751 s
   PASS  faults       10 of 10 items passed, 507 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS lovat_rwl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with ``runs/signoff.csv`` and passed, so the file is
unchanged. ``make check-all`` then passed all seven checks on the same layout with the run's
extraction, with the lines of run 011 but for the two reports that follow.

Timing by mode and corner
-------------------------

``make flow-timing-table`` (``flow/timing_table.py``, ``flow/timing_session.tcl``) takes the worst
slacks and paths from the sign-off run's reports and the total negative slack from one timing
session for each mode and corner on the run's extraction. The aged modes are ``func`` and
``shift``, the fresh ones ``func_fresh`` and ``shift_fresh``. The worst ``func`` hold paths end on
the scan inputs of scan flops, whose hold checks do not depend on ``scan_en``, so ``func`` and
``shift`` share their hold figures.

   =========== ====== =============== ============= ================ ==================================================== ============== ============ ========================================= ==============================================
   mode        corner setup slack, ps setup TNS, ps setup path start setup path end                                       hold slack, ps hold TNS, ps hold path start                           hold path end
   =========== ====== =============== ============= ================ ==================================================== ============== ============ ========================================= ==============================================
   func        SS     +92.7           0             ``pri_tready``   ``u_append.u_primary_slice.out_data[103]$_DFFE_PP_`` +28.0          0            ``u_tracker.search_key[0][14]$_DFFE_PP_`` ``u_tracker.search_key[0][17]$_DFFE_PP_``
   func        TT     +205.5          0             ``mir_tready``   ``u_append.u_mirror_slice.out_data[242]$_DFFE_PP_``  +16.1          0            ``u_tracker.search_key[0][14]$_DFFE_PP_`` ``u_tracker.search_key[0][17]$_DFFE_PP_``
   func        FF     +239.3          0             ``pri_tready``   ``u_append.u_primary_slice.out_data[21]$_DFFE_PP_``  +5.8           0            ``scan_in[15]``                           ``u_regs.u_fabric.event_arrival_q[0]$_DFF_P_``
   func_fresh  SS     +120.1          0             ``pri_tready``   ``u_append.u_primary_slice.out_data[103]$_DFFE_PP_`` +28.0          0            ``u_tracker.search_key[0][14]$_DFFE_PP_`` ``u_tracker.search_key[0][17]$_DFFE_PP_``
   func_fresh  FF     +248.6          0             ``pri_tready``   ``u_append.u_primary_slice.out_data[21]$_DFFE_PP_``  +9.6           0            ``scan_in[15]``                           ``u_regs.u_fabric.event_arrival_q[0]$_DFF_P_``
   shift       SS     +646.4          0             ``rst_n``        ``u_core_reset_sync.first_stage$_DFF_P_``            +28.0          0            ``u_tracker.search_key[0][14]$_DFFE_PP_`` ``u_tracker.search_key[0][17]$_DFFE_PP_``
   shift       TT     +747.4          0             ``rst_n``        ``u_core_reset_sync.first_stage$_DFF_P_``            +16.1          0            ``u_tracker.search_key[0][14]$_DFFE_PP_`` ``u_tracker.search_key[0][17]$_DFFE_PP_``
   shift       FF     +785.2          0             ``rst_n``        ``u_core_reset_sync.first_stage$_DFF_P_``            +5.8           0            ``scan_in[15]``                           ``u_regs.u_fabric.event_arrival_q[0]$_DFF_P_``
   shift_fresh SS     +662.4          0             ``rst_n``        ``u_core_reset_sync.first_stage$_DFF_P_``            +28.0          0            ``u_tracker.search_key[0][14]$_DFFE_PP_`` ``u_tracker.search_key[0][17]$_DFFE_PP_``
   shift_fresh FF     +794.5          0             ``rst_n``        ``u_core_reset_sync.first_stage$_DFF_P_``            +9.6           0            ``scan_in[15]``                           ``u_regs.u_fabric.event_arrival_q[0]$_DFF_P_``
   =========== ====== =============== ============= ================ ==================================================== ============== ============ ========================================= ==============================================

Power by window and group
-------------------------

The power ratio check (``checks/power_ratio.py``, ``checks/power.tcl``) runs the testbench's
workload on the routed netlist in the simulator without delays, dumps the activity of the idle
window (377.5 to 2,377.5 ns) and of the sustained window (8,970.0 to 14,646.0 ns), and reads each
into a power session at TT with the sign-off extraction. Every one of the 248,424 pins was
annotated in both windows. The SRAM figures come from the kit's typical-only views and are
estimates::

   power, mW                      idle       full
   clock network                 0.641      2.788
   registers (sequential)        0.713      3.781
   combinational                 0.032      5.968
   standard-cell total           1.387     12.536
   SRAM macros, estimate         1.160      4.214
   pads                          0.000      0.000
   total with macros             2.547     16.750

The standard-cell power idle over full load is 0.111, against the limit of 0.15.

Clock-net layers
----------------

The clock layer check (``checks/clock_layers.tcl``) reads the routed DEF and sorts every clock net
by the nearest clock gate above its driver. The summary part of its report::

   class      nets   pins        M1        M2        M3        M4        M5        M6        M7      total
   trunk        14     34       0.0       0.4       0.3       0.4       8.1     168.5     257.7      435.4
   branch      271   2349       0.0     397.8    1055.2    1089.3    1044.8    1631.8    1395.3     6614.2
   leaf       1042  12878       0.0    3186.8    8723.1    7619.8    2281.1    2219.4    1873.5    25903.8
   ungated      36    459       0.0     143.4     265.3     154.7     132.2     112.2     156.4      964.3
   fabric       25    886       0.0     127.1     403.2     306.5     121.7     143.5     110.1     1212.1
   
   Vias by cut layer
   
   class         V1      V2      V3      V4      V5      V6    total
   trunk         29      27      25      25      22      36      164
   branch      1814    2534    1544     819     446     296     7453
   leaf       12783   14182    8689    2038     494     386    38572
   ungated      447     520     220      85      33      30     1335
   fabric       885     886     537     142      35      26     2511
   
   Classes
   
   trunk    nets on the paths through buffers and inverters from port clk to the CLK pins of the 6 root-level gates
   branch   nets from the GCLK pins of the root-level gates through buffers and inverters, with no further gate, to 787 leaf gate CLK pins, 1017 register and 9 SRAM clock pins
   leaf     nets from the GCLK pins of the 804 leaf gates through buffers to 11598 register and 0 SRAM clock pins
   ungated  nets of clk with no gate above them that reach no root-level gate, to 17 leaf gate CLK pins and 371 register clock pins
   fabric   every net from port hclk, to 837 register clock pins

The trunk stays on M5 to M7 beyond 0.2 um of pin access a pin. The ungated class is the branch
that leaves the trunk for the register file's core half.

Liberty views against flat timing
---------------------------------

``make flow-view-compare`` (``flow/view_compare.py``, ``flow/view_compare.tcl``) times 53 ports of
every interface with the same port constraints on a one-instance netlist of each Liberty view and
on the flat routed design, in the ``func`` mode at each corner. A difference is the model's figure
less the flat one, on the sign-off extraction, on the views' own SPEF, and with the model's
instance derated as the grade derates the block's cells. The largest of each corner and figure:

   ====== ==================== ====================== ================ ================================ ===========================================
   corner figure               largest difference, ps at port          model less flat on view SPEF, ps model with grade less flat on view SPEF, ps
   ====== ==================== ====================== ================ ================================ ===========================================
   SS     setup                +27.2                  ``hsize[0]``     +19.1                            +19.1
   SS     hold                 -7.4                   ``mv_tlast``     +7.5                             +7.5
   SS     clock to output, max -68.0                  ``rc_req_ready`` -66.8                            +3.6
   SS     clock to output, min +27.4                  ``mv_tready``    +23.2                            -0.4
   TT     setup                +16.2                  ``hsize[0]``     +11.5                            +11.5
   TT     hold                 -5.4                   ``mv_tlast``     +4.8                             +4.8
   TT     clock to output, max -22.8                  ``rc_req_ready`` -20.7                            +0.4
   TT     clock to output, min +18.7                  ``mv_tready``    +16.9                            -0.2
   FF     setup                +11.5                  ``haddr[2]``     +8.4                             +8.4
   FF     hold                 -4.3                   ``mv_tlast``     +2.9                             +2.9
   FF     clock to output, max -27.2                  ``rc_req_ready`` -24.8                            -8.3
   FF     clock to output, min +13.9                  ``mv_tready``    +13.3                            -0.2
   ====== ==================== ====================== ================ ================================ ===========================================

The input arcs agree with flat timing on the same SPEF within 19.1 ps and are pessimistic, mostly
at the AHB-Lite inputs, which was not traced further. The clock-to-output arcs carry no derate, so
as written they are up to 66.8 ps short at SS and 23.2 ps long for hold, both optimistic. With the
instance derated they agree within 3.6 ps at SS and TT and 8.3 ps at FF, where the grade puts the
aged derate on clock cells alone. The integration notes ask the chip's timing for that derate.

DRC on every window
-------------------

Sign-off's drc check judged its 85 windows with no violation. ``make drc-full``
(``flow/drc_full.py``) ran the flow's deck, flat and in one thread a run, on each of the 425
windows with 1 um of layout around it, 12 at a time, in 14.5 minutes, and counted the markers
inside each window::

   rule markers windows class
   GATE.S.1 66 4 stock
   LIG.LISD.S.7 108 - inside TIELOx1_ASAP7_75t_L
   LIG.S.4-5 13823 202 stock
   M1.S.2 14009 205 stock
   M4.S.3 77 42 stock
   M4.S.4 51 30 stock
   M4.S.5 4134 209 stock
   M5.S.5 746 127 stock
   V0.S.1 837 167 stock
   V1.S.4 104 14 stock
   V2.M3.AUX.2 18283 321 stock
   V4.M5.AUX.2 41521 361 stock
   V5.M6.AUX.2 8662 95 stock
   V6.M7.AUX.2 27490 314 stock
   V7.M8.AUX.2 1486 11 stock
   ACTIVE.LUP.1 186 92 not judged

Every marker lies in a rule that sign-off's drc check counted as stock in this run, but for the
108 markers of LIG.LISD.S.7, which lie inside ``TIELOx1_ASAP7_75t_L`` cells; that cell breaks the
rule when placed alone, which the run checks first. ACTIVE.LUP.1 looks for a substrate tap within
30 um of every device, beyond the windows' margin, so its 92 marked windows judge nothing. One
window rerun with 31 um of those layers around it lost its marker but took 18 minutes, and the rule
alone on the whole die had not ended after 13 minutes, so the latch-up rule stays unjudged.

Not run or not judged
---------------------

``make check-faults`` was not part of the release run. It caught all 15 bad inputs on the same
layout in the working tree, with the sign-off folder of an earlier ``--release`` run of that layout
(``signoff run --release``, ``SIGNOFF PASS lovat_rwl: 30 passed``). The DRC sample of sign-off
stays at 236 of 425 windows over eleven draws (run 010), listed in ``signoff/pending`` as a limit of
the command with this run as its stand-in.
