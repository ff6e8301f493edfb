Clock trunk, gates and branch balance
=====================================

The first tree followed the stock recipe: a trunk of three RVT BUFx16f buffers from the port to
a hub, the six root gates where placement had left them, and the tree builder on the gated clock
of every root gate and every inferred gate. The builder balanced each net on its own and put two
levels of buffers behind every inferred gate, even for twelve registers. With placement wires the
late clock at the slow corner reached 581 ps at ``u_index.overflow_hit``, the late arrivals at the
registers of clk spread over 350 ps, and hold repair then inserted 12,398 buffers.

The clock script now builds the trunk itself and lets the tree builder make only the trees of the
root gates, the register file's core half and the fabric clock. Each root gate stands at the mean
position of its loads. Each inferred gate is sized to ICGx5 in SLVT and drives its registers
directly, as one sink of its root gate's tree, so the builder counts the gate's own delay when it
balances. Where a gate's registers lie more than 35 um apart, each close group gets a BUFx6f amid
it and an ICGx8DC drives the group buffers; in the first try without them 217 register clock pins
had edges of up to 86 ps. At the hub one trunk buffer drives the wire out to each root gate and
to the register file's branch, and after the tree is built BUFx2 cells ahead of the early
branches bring every branch's mean arrival to within about 10 ps of the latest. All clock cells
are SLVT, since the insertion limit holds at the slow corner with the aged derate on every clock
cell.

======================================= ============ ============ ============ ============
after the tree, placement parasitics    stock trees  gates as     wide gates   groups and
                                                     sinks        and trees    hub drivers
======================================= ============ ============ ============ ============
latest clock at SS, ps                  581          300          345          312
spread of late arrivals at SS, ps       351          42           88           35
farthest port register from mean, ps                 15           12           16
largest clock edge at a register, ps                 86           70           40
hold buffers                            12,398       2,815        2,905        3,595
setup WNS after repair, ps              -164.6       -76.7        +19.1        +24.0
======================================= ============ ============ ============ ============

The third column tried ICGx8DC alone for gates with spread registers and a builder tree below the
widest; that tree came 70 ps later than its neighbours, which is why the groups got buffers of
the script's own instead.

The setup misses of the first two columns ran from ``rst_n`` and ``hresetn`` through the reset
synchronizers' test-mode bypass, which the flow's constraints bounded at 1 ns in every mode. That
bypass exists only in test mode, so outside the functional modes those paths now get half the
shift period, and the bound to the synchronizers' first stages stays at 1 ns. The figures here come from the flow's own stage report,
which takes the late arrival of every register and macro clock pin of clk at each corner. Its
skew is the spread of late arrivals, not the sign-off command's pairwise skew. The routed design
is in the run table.
