Trial synthesis and the tracker size
====================================

The first synthesis of the whole RTL, with every register kept and the hold multiplexers of its
enables mapped as plain logic, gave 61,413 cells and 14,480 registers at the package's starting
value of 56 tracker entries. The tracker was the largest unit, because each stored bit cost a flop,
an inverter on the flop's inverted output and a hold multiplexer. With fine clock gates inferred
below the root gates, as the plan intends, the same RTL gave the counts below, all with the
functional constraints and the synthesis estimate of layout.

================== ======== ========== =================================
TRACKER_ENTRIES    cells    registers  clock estimate at 1.0 ns
================== ======== ========== =================================
50                 42,614   14,061     met, 1 ps to spare
56                 44,195   14,445     met, 1 ps to spare
64                 45,726   15,161     met, 3 ps to spare
================== ======== ========== =================================

An entry costs about 260 cells. The size plan counts 9,000 cells of clock gates, buffers and scan
on top of the synthesized logic, so 50 entries comes nearest the planned 50,000 instances, and 50
is also the throughput floor of ceil(6,324 / 129). TRACKER_ENTRIES is therefore 50. The later
synthesis of the committed flow (16 or more bits a fine gate, commit 05581c3 onwards) gives 41,563
cells and 13,823 registers.

Registers by unit in that netlist:

=============== ========== =========== ============
unit            registers  plan        clock
=============== ========== =========== ============
tracker         4,260      3,750       clk
append unit     4,177      2,600       clk
register file   1,473      700         hclk and clk
mover           1,405      1,500       clk
index           1,369      1,700       clk
summary         701        300         clk
read check      434        with index  clk
=============== ========== =========== ============

The scan split was checked on the same netlist. The fabric clock first held 575 scan flops against
about 860 on each of the fifteen core chains, 67% of a core chain where the target asks for 90%.
Counting the snapshot's synchronizer stages did not help, since they are not scanned. The
register file's slow-event statistics counters then became 64 bits wide, because a 32-bit count
of records wraps in about nine minutes at one record per 129 ns, and the fabric clock now holds
809 scan flops against 860 and 861 on the core chains (6.0% apart).

What was not run here: the per-unit counts of combinational cells, which flat synthesis does not
keep apart. The figures of the routed design are in the layout records.
