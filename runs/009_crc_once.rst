CRC-32C written once
====================

The append unit's CRC module (``lovat_crc32c``) and the mover's checker (``lovat_mover``) each held
the reflected Castagnoli polynomial, the bit-serial step over one 256-bit beat and the two parity
matrices built from it, under different names. The RTL was frozen at commit 2b306f7; this change
comes from the closure review's item on the duplicated CRC code. Commit 2de0b80 moved the
polynomial, the initial value, the step (``crc_shift``) and the data and state masks
(``CRC_DATA_MASK``, ``CRC_STATE_MASK``) into ``lovat_pkg``, and both modules now use them. The
mover keeps only its own constant, the initial value advanced by one zero beat.

Runs
----

* Synthesis of the changed RTL gave a netlist byte-identical to the one before (``cmp`` of the two
  ``lovat_rwl.v`` files): 41,563 cells, 13,823 registers, area 17,475.0 um2, with the same estimate
  of worst slack (-159.7 ps by ideal clocks and fan-out wires, before layout).
* ``make flow-equivalence`` on the placed netlist of commit 777a005, with the decap flow: the
  equivalence checker ended ``Verdict: EQUIVALENT (exit 0)``, ``No difference was found``, with
  ``scan_en`` and ``test_mode`` held at 0 and the nine macros compared at their pins, in 14 s.
* The testbench runs of ``make bench`` and the function checks of run 006 ran on the changed RTL and
  passed; the mutant draw changed in two CRC mutants, both caught (record 006).

The whole sign-off run of the final commit proves the routed netlist equal to the RTL again in its
own equivalence and RTL checks.
