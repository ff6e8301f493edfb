Sign-off timing of the routed design
====================================

The first routed design (commit 05581c3) went through the sign-off command's slack, electrical and clocks checks
(``signoff run signoff/lovat_rwl.toml --only slack,electrical,clocks --out
build/signoff/layout_slack -j 8``, 29 minutes). Electrical and clocks passed. Slack failed in the
shift modes alone, on one path::

   fail output_setup/shift/SS: -0.74842 ns (at least 0), rst_n to rc_req_ready; 1 of 769 endpoints
   miss, by 0.7484 ns in all

In test mode ``rst_n`` passes the reset synchronizer and holds the readies low, so it reaches
``rc_req_ready`` through logic alone. The constraints bounded every path from the reset pins at
half the shift period, 5 ns, and the output's own budget in shift is also 5 ns, which left no time
for the path at all. Outside the functional modes the paths from the reset pins to the outputs are
now bounded by the whole shift period, so the output budget takes one half and the path the other.
The bound of 1 ns to the synchronizers' first stages and that of the functional modes are as
before. The second run (commit 27131c2) passed all three checks.

=========================== ============ ============ ============
figure                      first run    second run   third run
=========================== ============ ============ ============
setup, func, SS, ns         +0.042       +0.033       +0.084
setup, shift, SS, ns        -0.748       +0.661       +0.677
hold, func, FF, ns          +0.0045      +0.0070      +0.0057
hold, func_fresh, FF, ns    +0.0083      +0.0094      +0.0095
clock_skew_ns               0.037        0.029        0.045
port_skew_ns                0.019        0.014        0.024
clock_slew_ps (TT)          26.0         25.9         27.3
mean clk arrival, SS, ns    0.218        0.217        0.205
=========================== ============ ============ ============

The third run (commit 0daddb5) is of the floorplan with the summary buffers parted, described in
the routing record. Its worst hold at FF is a scan input path into the register file,
``scan_in[15]`` to ``u_regs.u_fabric.event_arrival_q[0]/SI``, with 5.7 ps to spare.

The worst setup path in func at SS runs from ``u_index.horizon[2]`` to
``u_index.stamp_behind_horizon``, and the worst hold at FF is a scan shift path inside the tracker,
``entry_page[7][19]`` to ``entry_page[4][18]/SI``, with 7 ps to spare. The flow's own figure for
the same database was 9.3 ps, so the two agree to about 2 ps.
Figures that touch the SRAMs rest on their typical-only views and are estimates. Only slack,
electrical and clocks were run; the other checks of a whole sign-off, DRC and LVS among them,
were not.
