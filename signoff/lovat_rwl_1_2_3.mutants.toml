# planted survivors of release 1.2.2's mutants, in release 1.2.3's copy
# The release run's survivors of the patched logic, and the slices' busy term from the function run
# of release 1.2.1's copy, change no block output from reset: each changes a root gate's enable or
# an ungated register while the ports are idle, or a staging macro's write enable. The idle-window
# check on the workload run must catch each one, on release 1.2.3's copy as planted.

# control survivor 103: the mirror completion offset register loads in every cycle
[[fault]]
name = "mutant_completion_offset_every_cycle"
build = "sh -c 'patch -p1 -d build/release_1_2_3/src < tests/cases/mutant_completion_offset_every_cycle.patch'"
command = "make release-1.2.3-check-idle-window-as-is"
says = "fault: u_tracker.mirror_port_offset changed on"
needs = ["build/release_1_2_3/src/rtl/lovat_tracker.sv", "build/release_1_2_3/design.json"]

# control survivor 105: the ingress slice's early-last flag read inverted
[[fault]]
name = "mutant_slice_early_last_inverted"
build = "sh -c 'patch -p1 -d build/release_1_2_3/src < tests/cases/mutant_slice_early_last_inverted.patch'"
command = "make release-1.2.3-check-idle-window-as-is"
says = "fault: u_append.slice_early_last changed on"
needs = ["build/release_1_2_3/src/rtl/lovat_append.sv", "build/release_1_2_3/design.json"]

# the output slices' busy_next stuck at 1, which holds the append unit's clock on
[[fault]]
name = "mutant_output_slice_busy_stuck"
build = "sh -c 'patch -p1 -d build/release_1_2_3/src < tests/cases/mutant_output_slice_busy_stuck.patch'"
command = "make release-1.2.3-check-idle-window-as-is"
says = "fault: append gate enable high on 1999 edges of the idle window"
needs = ["build/release_1_2_3/src/rtl/lovat_output_slice.sv", "build/release_1_2_3/design.json"]

# survivor 1 of the release run: the tracker's busy flag resets to 1
[[fault]]
name = "mutant_tracker_busy_reset"
build = "sh -c 'patch -p1 -d build/release_1_2_3/src < tests/cases/mutant_tracker_busy_reset.patch'"
command = "make release-1.2.3-check-idle-window-as-is"
says = "fault: tracker gate enable still high 1 edge after the core reset"
needs = ["build/release_1_2_3/src/rtl/lovat_tracker.sv", "build/release_1_2_3/design.json"]

# survivor 14 of the release run: the low staging macro's write enable stuck at 1
[[fault]]
name = "mutant_staging_write_enable_stuck"
build = "sh -c 'patch -p1 -d build/release_1_2_3/src < tests/cases/mutant_staging_write_enable_stuck.patch'"
command = "make release-1.2.3-check-idle-window-as-is"
says = "fault: u_mover.u_staging_low write enable asserted in"
needs = ["build/release_1_2_3/src/rtl/lovat_mover.sv", "build/release_1_2_3/design.json"]

# control survivor 103 of release 1.2.3's record run: the index clock request's head-segment term
# stuck at 1, which only holds the index gate open
[[fault]]
name = "mutant_index_head_request_stuck"
build = "sh -c 'patch -p1 -d build/release_1_2_3/src < tests/cases/mutant_index_head_request_stuck.patch'"
command = "make release-1.2.3-check-idle-window-as-is"
says = "fault: index gate enable high on 1999 edges of the idle window"
needs = ["build/release_1_2_3/src/rtl/lovat_index.sv", "build/release_1_2_3/design.json"]
