Whole sign-off of the routed design
===================================

The first whole sign-off run, on commit 44408c3 (RTL 2b306f7), failed five checks and
passed the rest::

   FAIL  structure    4 of 6 items passed, 36 s
           fail unread_input: 48 unread inputs not listed under [[allow]] what = "unread_input"
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  crossings    2 of 4 items passed, 140 s
           fail unlisted/func: 321 crossings with no [[crossing]] entry
   FAIL  equiv        5 of 6 items passed, 298 s
           fail macros: 1 of 1059 macro inputs differ from the synthesised netlist: u_mover.u_move_queue.u_macro/wd_in[63]
   FAIL  rtl          4 of 6 items passed, 563 s
   ERROR record       0 of 1 items passed, 0 s

Synthesis had tied the move queue's constant ``wd_in[63]`` and ``scan_out[0]`` to one net. The scan
stitching took the port for chain 0, but the tie net kept the name ``scan_out[0]``, which read as a
second driver of the port and paired the macro pin with the chain's output in both equivalence
checks. The stitching now renames such a net. The 48 unread inputs (AHB-Lite burst, protection and
lock, ``htrans[0]``, ``haddr[1:0]``, ``hwdata[7:3]`` and the reserved move-list bits 63 to 32) and
the crossings between clk and hclk are listed in the configuration with their reasons. The record
check had no ``runs/signoff.csv`` yet.

A run of those four checks alone passed, and the second whole run, on commit 150056e with
``--record``, gave::

   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  bench        15 of 15 items passed, 310 s
   PASS  crossings    10 of 10 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  slack        60 of 60 items passed, 517 s
   PASS  rtl          7 of 7 items passed, 639 s
           note: not a full proof: 321 of 43281 compare points rest on 20000 random cycles
   PASS  gatesim      22 of 22 items passed, 775 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  routing      6 of 6 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1176 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  clocks       26 of 26 items passed, 2052 s
   SIGNOFF PASS lovat_rwl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================== ==================== ====================
figure                                         first run            second run
============================================== ==================== ====================
failed checks                                  5                    0
setup slack, func at SS (aged)                 passed, not read     +92.7 ps
hold slack, func at FF (aged)                  passed, not read     +5.8 ps
clock skew / latency of clk at SS              passed, not read     38.4 ps / 235.6 ps
port registers from the mean arrival           passed, not read     20.8 ps
static drop                                    passed, not read     1.02% (7.1 mV)
router violations, DRC violations              0, 0                 0, 0
============================================== ==================== ====================

The project's own checks ran on the same layout with the second run's extraction
(``make check-all``, all seven pass): scan shift through 16 chains of 809 to 861 flops, no unknown
control output after reset, core 161.568 x 241.920 um at 53.91% routed utilization, skew 44.8 ps
and insertion 282.5 ps over every register and SRAM clock pin of clk at the slow corner, SLVT 4.58%,
idle power 0.111 of full load and the clock trunk on M5 to M7.

What these runs leave out: the DRC deck judged 85 of 425 windows, and 58,154 markers of 14 rules
that stock blocks break too are not judged; the SRAMs are black boxes with typical-only timing, so
paths and power that touch them are estimates; 321 compare points of the RTL check (the append
unit's stored CRC terms) rest on random cycles, not on a proof; the drop is static, fed at the
block's M9 pins. The hold slack of 5.8 ps at FF is thin, and the routed utilization is 1.9 points
over the 52% that the floorplan is sized for.
