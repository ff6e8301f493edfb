Lovat-RWL integration notes
===========================

Lovat-RWL is a hard block, ``lovat_rwl``, for the NIC's memory-disaggregation path. It takes
evicted pages from host DMA on its west edge, sends each as a record to the primary and mirror
replicas of the RDMA transport on its east edge, and is configured over AHB-Lite on its south edge.
These notes give what the chip team needs to place, clock, reset, test and power the block, and
what the host and the transport must guarantee. The ports and registers are specified in the
Lovat-RWL interface.


Clocks
------

.. table:: Clocks at the block's pins

   ========= ============ ============ ======================= ===============================
   clock     functional   scan shift   uncertainty, setup and  tree inside the block
                                       hold
   ========= ============ ============ ======================= ===============================
   ``clk``   1.0 ns       10 ns        30 ps, 10 ps            skew 80 ps, insertion 350 ps
   ``hclk``  4.0 ns       10 ns        120 ps, 10 ps           register file only
   ========= ============ ============ ======================= ===============================

The two clocks are asynchronous inside the block. Every crossing bit passes a two-flop
synchronizer, except the snapshot copy, which is held steady and taken on ``hclk`` after its
synchronized acknowledge (Lovat-RWL specification, Register file and crossings). If the chip
derives ``hclk`` from ``clk``, it must still deliver it to the ``hclk`` pin as a clock of its own.
The AHB-Lite ports and ``irq`` are timed against ``hclk`` at the block's pin, and every other
functional port against ``clk`` at the block's pin. The insertion delay of ``clk`` inside the block
is at most 350 ps at the slow corner, and every register on a port path lies within 50 ps of the
mean arrival of its clock at every corner. The chip's clock tree should balance to the block's
clock pins with that insertion delay in mind.

Both clocks must run while either reset is asserted, because every flop has a synchronous reset.


Port timing
-----------

Every functional port is registered at the block edge. The budgets are the share of the period that
the chip may use outside the block. The block's figures assume a BUFx2 driver on each input and a
10 fF load on each output.

.. table:: Budgets outside the block

   ============================================= =========== =================
   ports                                         clock       budget
   ============================================= =========== =================
   ``host_``, ``mv_``, ``sum_``                  clk         400 ps
   ``rc_``                                       clk         450 ps
   ``cpl_``, ``crt_``                            clk         500 ps
   ``pri_``, ``mir_``, ``crq_``                  clk         550 ps
   AHB-Lite, ``irq``                             hclk        1.8 ns
   ``scan_in``, ``scan_out``, ``scan_en``,       clk, hclk   5 ns in shift
   ``test_mode``
   ============================================= =========== =================

In the functional modes the reset pins are sampled only by the block's reset synchronizers and have
a 1.0 ns bound on their wires inside the block, with no clocked budget. In test mode they also pass
the synchronizers and reach the flops and the ready outputs through logic, so in the shift modes
those paths are bounded by half the shift period, and by the whole period up to the outputs, whose
budget takes the other half.


Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low, asserted
asynchronously and released through two-flop synchronizers inside the block. ``rst_n`` is also the
ARESETn of every clk-domain stream, so the host DMA and transport interfaces of the block must be
reset with it. The block tolerates completions and compaction returns that the transport still
sends from before a core reset.

.. table:: Minimum reset lengths

   ============ ============================ ===========================
   reset        cycles                       at 1.0 ns clk, 4.0 ns hclk
   ============ ============================ ===========================
   ``rst_n``    6 clk and 3 hclk             18 ns
   ``hresetn``  6 hclk and 3 clk             27 ns
   power-on     both low together, 6 hclk    27 ns
                and 3 clk
   ============ ============================ ===========================

The lengths are derived in the Lovat-RWL specification, Resets. In cycles they hold for slower
clocks. After ``rst_n`` rises, the index sweeps its macros for 256 cycles, and the clk-domain ports
open at most 259 clk cycles after the rise. The engine then stays disabled until software sets
CTRL.enable, with START_OFFSET naming a segment that no record before the reset has used. A core
reset abandons every record in flight and every undelivered summary, and the host must treat their
pages as not logged.

A fabric reset returns the registers to their defaults and disables the engine at its next record
boundary, without touching records in flight. Software sets the configuration again afterwards.
The AHB-Lite master must be idle while ``hresetn`` is low. A transfer sampled on the first two or
three ``hclk`` edges after ``hresetn`` rises ends with ERROR and has no effect, so the first access
should come no earlier than the fourth edge. With the bus idle the block drives ``hreadyout`` high
and ``hresp`` OKAY from the second ``hclk`` edge after power-on, whatever its start state.


Test
----

The block has 16 scan chains with 13,719 flops in all. Chains 0 to 14 hold the ``clk`` flops, 860
or 861 each, and chain 15 holds the 809 ``hclk`` flops. The 104 flops of the synchronizers and reset
synchronizers and the macros are outside the chains.

.. table:: Test modes

   ============= =========== ============= ===================================================
   mode          ``scan_en`` ``test_mode`` behaviour
   ============= =========== ============= ===================================================
   functional    0           0             normal operation
   scan shift    1           1             both clocks at 100 MHz, chains shift, clock gates
                                           open, resets follow their pins directly
   ============= =========== ============= ===================================================

``test_mode`` opens every clock gate, at the root and below it, and lets ``rst_n`` and ``hresetn``
drive the resets without synchronization, so that the scan controller controls every flop. The
scan outputs are tied low in the RTL. The chains are stitched by location after the first global
placement, and the routed netlist fixes the order of each chain.


Power
-----

The block's ``VDD`` and ``VSS`` pins are its top straps on M9, vertical, 1.6 um wide on a 21.6 um
pitch. The chip's grid connects to these straps. Signals inside the block use M1 to M7 and the
supply grid M1, M2 and M5 to M9.

The block's static IR drop is at most 2.5% of the supply on each rail, measured from its M9 pins,
with 5 mW in each of the six 256x128 macros and 3 mW in each of the three 256x64 macros. The chip's
drop from its bumps to these pins adds to the block's, so the chip's own budget must leave 2.5% on
each rail to the block.

The block carries 20,920 RVT decap cells in the free rows of its central band and of its clock root's
area, 77.9 pF between ``VDD`` and ``VSS`` at TT and 67.6 pF at SS by ngspice runs of the kit's cell
netlists (Lovat-RWL specification, Floorplan and clocking). No dynamic drop was analysed, so the
chip's own decoupling plan should not count on more than this figure.

Each unit of the core runs on its own root-level clock gate, which closes while the unit is idle.
With clocks running and no traffic, the block's standard-cell power is at most 15% of its power in
the sustained workload.


Hand-off views
--------------

The hand-off consists of the GDS, an abstract LEF with the pins and supply straps, Liberty timing
models of the block's corners, the routed netlist, its SPEF and the SDC of each mode. The README
states whether the block is signed off and gives the measured figures.

The following figures are estimates and are marked so wherever they appear:

* every timing figure through a macro pin, because the SRAM views are typical only, which the flow
  covers with a further 10% on the macros' derates at every corner,
* the macros' supply currents of 5 mW and 3 mW in the static IR drop,
* the delay of the tracker search estimated before layout.


Transport obligations
---------------------

* Completions of each output arrive in the order in which that output sent its records, at most one
  a cycle on each, and never before the record's header beat has been taken.
* The round trip of each output, from the edge on which a record's header beat is taken at the
  block's pins to the edge on which its completion is sampled at the block's pins, is at most 48 x
  129 - 1 = 6,191 cycles. Longer round trips lower the rate without harm.
* Each compaction return has 129 beats, the record as written, with TLAST on the header beat, and
  carries the requested offset on ``crt_tuser`` on every beat.
* Returns come in the order of their requests.
* The transport writes all 129 beats of a record at the record's offset, and maps offsets to pool
  addresses.


Host obligations
----------------

* Each page is 128 beats with TLAST on the last, and its page number is on ``host_tuser`` with the
  first beat.
* The host sends a move list only after it has applied every summary delivered before the list's
  first beat, and a list never names a record that those summaries show overtaken.
* A drop report on the summary stream names a move that the horizon dropped. The host resends that
  move in a later list before it reclaims the record's segment.
* The host tells summaries from drop reports by bit 63 of a packet's first beat.
* After a core reset, software enables the engine at a start segment that no record before the
  reset has used.
