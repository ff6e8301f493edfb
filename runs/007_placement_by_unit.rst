Placement by unit
=================

The specification said that the two north channels hold the index logic, so that each way's
128-bit buses stay within one channel, and that the staging pair faces across the channel of the
compaction receive logic. The routed picture of 005b showed the standard cells in one central
cluster, with the upper parts of the north channels and the lower parts of the south channels
holding only filler. This record measures where each unit's cells lie and what the nets on the
SRAM pins cost, compares four changes of the placement with the placement as built, and keeps the
placement as built.

All runs start from the synthesized netlist of commit 460f309 (byte-identical to that of 005b) with
the fixed outline, run the flow through global routing at 4 threads, and differ only in the setting
named. The figures come from the flow's stage report after global routing (slow-corner setup and
fast-corner hold, vectorless slow-corner power), from the global router's log (wire length and the
overflow of its last pass), and from ``flow/macro_nets.tcl`` on the placed DEF (half perimeter of
the nets on the nine SRAMs' signal pins, each net once).

Where the cells lie
-------------------

``flow/unit_map.py`` gives each cell a unit: 13,854 registers and the macros by their path, and
the other 49,955 gates and buffers by the named cells they share nets with. The picture
(``doc/images/lovat_rwl_units.png``, ``make flow-picture-units``) shows the index logic (blue) in the
central band under ways 1 and 2, between the mouths of the two north channels, the tracker (red) in
the west half of the central band, the append unit (green) in the east half, the mover (orange) in
the upper staging channel and at its mouth, the summary (purple) at the mouth of the summary
channel and the register file (cyan) at the south centre.

Each macro's signal pins lie along one long edge on M4: the read data in the lowest 12 um of the
edge in orientation N and FN, the write data above them up to 76 um, then address, enables and clock
at the top. In the north band the read data therefore leave at the channel mouths, next to the
index logic, and only the write data, address and controls run up the channels. In the south band
the read data leave at the bottom of the pin edges, 60 to 80 um from the logic that takes them.

=========================== ======== ======== ======== ========== ==========
nets on the pins of         E0 nets  E0 um    E0 mean  E4 um      E4 mean
=========================== ======== ======== ======== ========== ==========
index ways 0 to 3           1,068    28,955   27.1     33,168     31.1
move queue                  139      6,681    48.1     7,090      51.0
staging, high half          267      11,325   42.4     7,860      29.4
staging, low half           267      15,549   58.2     6,704      25.1
summary buffers             278      4,348    15.6     4,188      15.1
all, each net once          2,013    65,394   32.5     57,453     28.5
=========================== ======== ======== ======== ========== ==========

Runs
----

E0
   The placement as built: target density 0.62, macros in N and FN, no regions.
E1
   Target density 0.45 (``PLACE_DENSITY``), so that the cells spread into the channels.
E2
   Placement regions (``LOVAT_REGIONS``) for the registers on the macros' data pins: each index
   way's read registers (``way_offset``, ``way_other``, ``way_valid``, ``way_tag_equal``) in the
   channel that the way faces, the return, skid and re-append data registers of the mover in the
   staging channel, and the summary entry and output registers with the move queue's registers in
   the summary channel. 1,504 registers in all.
E3
   The staging region of E2 alone (768 registers).
E4
   The south macros mirrored about the x axis (``LOVAT_SOUTH_FLIPPED``: FS and S, raised 0.024 um to
   keep their pins on the M4 tracks), which puts their read data pins at the mouths of the south
   channels.

=========================== ========= ========= ========= ============= =========
figure                      E0        E1        E2        E3            E4
=========================== ========= ========= ========= ============= =========
macro nets, placed, um      65,394    61,267    88,622    61,801        57,453
setup WNS, slow             +75.9 ps  +19.1 ps  -14.6 ps  not reached   +14.9 ps
setup TNS                   0         0         -21.1 ps  not reached   0
hold WNS, fast              +10.1 ps  +10.1 ps  +7.0 ps   not reached   +10.0 ps
global route wire length    649.0 mm  698.3 mm  827.3 mm  770.5 mm      621.8 mm
overflow, last pass         2 edges   1 edge    1,600     926 edges,    8 edges
                                                edges     stopped
power, slow, vectorless     58.70 mW  60.20 mW  59.60 mW  not reached   57.60 mW
standard cells              69,176    71,169    74,353    not reached   69,138
standard-cell area          10,539    10,762    11,227    not reached   10,489
=========================== ========= ========= ========= ============= =========

E1 spread the cells, but the tracker took the west north channel and the append unit the east one,
while the index logic stayed in the middle, where its compare and insert logic meets all four ways,
the read check and the offset assignment. Wire and buffers grew and setup fell by 57 ps.

E2 held the read registers of each way at the bottom of its channel, the edge of the region nearest
to the four-way compare that reads them. The compare and the insert logic then stretched between two
channels and the central band, the macro nets grew by 36%, global routing overflowed on 1,600 edges,
and setup failed. E3 crowded 768 registers with their 256-bit buses into the 20 um staging channel;
global routing still overflowed on 926 edges after its passes, and the run was stopped there.

E4 shortened the nets on the staging pins by 46% and the global route by 4.2%, and saved 1.1 mW. Its
worst path is the append unit's CRC term (``u_append.slice_data[22]`` to
``u_append.fifo_term[1][16]``), which lost 61 ps: the mover's logic moved north to the raised read
pins and pushed the append unit into the east north channel. Setup at global route fell from
+75.9 ps to +14.9 ps, a cost that the floorplan's aim of short macro buses does not justify.

Outcome
-------

No change shortened the macro buses without costing setup, so the placement stays as built (E0),
and the specification's floorplan section now describes it: the index logic at the mouths of the
north channels, where the read data leave, with only wires in the channels above, and the mover's
logic in the upper staging channel, next to the append unit. The knobs of E2 to E4 stay in the
flow's scripts, off in its settings, so that these runs can be repeated
(``make flow-grt FLOW_DIR=... LOVAT_REGIONS="index_west index_east staging summary"`` for E2,
``LOVAT_REGIONS=staging`` for E3, ``LOVAT_SOUTH_FLIPPED=1`` for E4, ``PLACE_DENSITY=0.45`` for E1).
E4 ran with the pin script's fix of commit 460f309, without which its south pins spread behind the
macros. The routed lengths of the final design are in the record of the whole sign-off run.

Not tried: soft guides in place of hard regions, and moving the staging pair into the central band,
which the plan's bands rule out.
