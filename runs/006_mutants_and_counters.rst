Mutant survivors, counter carry and the host's resend
=====================================================

The whole sign-off run 005b (commit 150056e) passed its mutants check with 27 of 30 mutants caught
in the draw over all modules and 19 of 20 in control logic, and left four survivors. The testbench
also had no run that carried a 64-bit counter across bit 32, and its host never resent a move that
the horizon had dropped. This record covers the testbench changes for all three and the run that
judged them, ``signoff run signoff/lovat_rwl.toml --only lock,design,bench,coverage,mutants -j 6
--out build/signoff_tb`` on commit e5a839b (4 minutes).

The draw
--------

The RTL changed since 005b only by moving the CRC-32C functions into the package. The draw is not
quite the same. 49 of its 51 mutants are unchanged, the four survivors among them, but two drawn
from the CRC code and the register file's write decode in 005b (``beat_term[15]`` stuck at 0 and a
constant of ``write_address_q == ADDR_START``) gave way to two others (the CRC initial value in
``lovat_crc32c`` and bit 61 of the mover's CRC data term). All four were caught. The numbering moved
too, so the tracker survivor is number 1 in the new run and number 2 in 005b.

Survivors
---------

.. list-table:: Survivors of run 005b
   :header-rows: 1
   :widths: 8 14 24 34 20

   * - number
     - module
     - mutated expression
     - why the bench missed it
     - case that catches it
   * - 2 (all), 1 in 006
     - ``lovat_tracker``
     - reset value of ``busy``, line 402, inverted to 1
     - The tracker's clock request stays high for one more cycle after the core reset. Its flops
       either keep their reset values at that edge or reload don't-care terms (completion offsets,
       window terms) that are loaded again before use. The Lovat-RWL specification requires every unit to
       behave the same with its clock request tied high, which the ungated runs of ``make bench``
       confirm output for output, so no port shows the extra edge.
     - none possible, the mutant is equivalent
   * - 14 (all)
     - ``lovat_mover``
     - write enable of the low staging macro stuck at 1
     - The low-half macro also writes in every re-append read, at the word being read, with the
       stale return beat. The macro returns the old word in such a cycle, each staged page is read
       once and freed, and the next return writes every word of the page before it is read again,
       so no changed word is ever read.
     - none possible, the mutant is equivalent
   * - 18 (all)
     - ``lovat_mover``
     - ``page_state_q`` of page 1, the term that any case item matched, stuck at 1 (line 549 after
       the CRC move, 589 before)
     - The term only steers the default branch, which returns an unused state code to free.
       ``page_state_q`` resets to free and every transition leads to one of the seven used codes,
       so the unused code 7 never occurs after a reset.
     - none possible, the mutant is equivalent after reset
   * - 110 (control)
     - ``lovat_append``
     - reset value of ``start_pending``, line 615, inverted to 1
     - With ``enable_q`` also reset high, the first cycle after a core reset applies a start. The
       next offset is loaded from the start segment of the last enable and the mode passes running
       and stopping back to stopped within the sweep, while every ready is low. Only
       SNAP_NEXT_OFFSET shows it, and the model knew no next offset between a core reset and the
       next enable, so no snapshot there checked it.
     - Every snapshot between a core reset and the next rise of enable expects SNAP_NEXT_OFFSET to
       read zero. Caught in ``test=registers`` by the mutants check, and in ``test=reset_phases``
       on an RTL copy with the change (``register 058 reads 00012f00, expected 00000000``).

The check of survivor 110 rests on the next offset reading zero after a core reset, which is the
reset value of the RTL. The Lovat-RWL specification says that each rise of enable loads the next offset, but
not what a core reset leaves in it, so that sentence belongs in its section on resets.

For survivors 2, 14 and 18 the argument above was checked by simulation. An RTL copy with each
change, in the build folder, passes all 11 runs in Verilator, and every run prints the same
output signature as the unchanged design. They stay as survivors, and the bars of the mutants check
allow them.

Release 1.2.2 planted each of the three by a patch of its own on release 1.0's ``rtl/`` and on
release 1.2.1's copy (run record Release 1.2.2, Mutants and Proofs). The equivalence checker,
run from reset with the SRAM models, left all three undecided, and none gave a counterexample at a
block output. Survivors 2 and 14 are caught by the idle-window check, which holds the rules that
the Lovat-RWL specification, Power and clock gating, now states: the tracker's root gate is closed
from the first edge after the core reset, and each staging macro writes only the beats that it
stores. Survivor 18 differs only in a state that no reset or transition reaches, and it stays
open. The three stay listed as survivors of releases 1.0 to 1.2.1, whose sign-off runs judged
them with the mutants check alone.

64-bit counter carry
--------------------

The run ``test=counter_carry`` preloads counter k (RECORDS_APPENDED first) to (k + 1) x 2^32 less
3, 2, 2, 1, 3 and 1 events, so that after the carry each counter has its own high word. Records,
live and overtaken moves, a horizon drop and deliveries then carry all six across bit 32. Every pair
is read low word first, the shared shadow is checked across counters before and after the carry,
and one delivery falls between the low-word and the high-word read of SEGMENTS_DELIVERED, whose high
word must come from the shadow. The counters end at::

   counter_carry: RECORDS_APPENDED 0000000100000007
   counter_carry: RECORDS_MOVED 0000000200000000
   counter_carry: DROPS_OVERTAKEN 0000000300000000
   counter_carry: DROPS_HORIZON 0000000400000000
   counter_carry: RECORDS_ACKNOWLEDGED 0000000500000009
   counter_carry: SEGMENTS_DELIVERED 0000000600000004

The preload forces each counter register over one hclk edge while no event is in flight. The
sign-off bench may not reach inside the design, the mutants check runs it on a flattened design in
which the register is named ``\u_regs.u_fabric.counter_q``, and the netlists of the gatesim check
have no such name at all. The force therefore lives in a top of its own, ``lovat_rwl_backdoor_tb``,
around the unchanged bench, and only ``make bench`` runs it, on the RTL in Verilator and in the
simulator, where it passes. The run is not one of the sign-off runs, so the bench, mutants and
gatesim checks do not carry the carry. Without the backdoor top the run fails with a message that
says so.

On RTL copies it failed as it should: with the carry into bit 32 cut, ``high word 104 reads
00000000, expected the latched 00000001``, and with a high-word read taken from the counter instead
of the shadow, ``high word 12c reads 00000006, expected the latched 00000005`` at the delivery
between the two reads.

The host's resend
-----------------

In the last step of ``test=compaction`` 24 live records are dropped by the horizon, each with a drop
report. The bench's host now acts on each report as the Lovat-RWL integration notes ask (Host
obligations). It resends the move in a list of its own unless its records show the record
overtaken, and never twice. All 24 resent moves found their records live and re-appended them,
which the run checks for each page and which the counters confirm (``moved`` in the run totals went from 6 to 30). On an RTL copy in which every
move after an eviction is dropped by the horizon, the run failed with ``the resent move of old
offset 00010a04 left page 000006554 at offset 00010a04, not re-appended``.

Figures
-------

============================================ ================= =================
figure                                       005b              006
============================================ ================= =================
mutants caught, all modules                  27 of 30          27 of 30
mutants caught, control logic                19 of 20          20 of 20
survivors                                    4                 3, all equivalent
coverage, lines                              99.383%           99.383%
coverage, branches                           97.80%            97.80%
bench runs in Verilator, as the check times  5.07 s            5.57 s
``test=compaction``, simulated time          53 us             60 us
============================================ ================= =================

The bench, coverage and mutants checks passed, and the design check again found no place where the
bench reaches inside the design. ``make bench`` passed in Verilator, in the simulator from reset and
from three random start states, with ungated clocks at equal signatures, and the backdoor run in
both simulators. The gatesim check was not run, so the new steps of ``test=compaction`` and the
snapshots have not yet been seen on the netlists.
