# simulator command lines of the project's own checks, for checks/checks.mk
# Each check script adds -f FILES --top TOP to these.
POPPY ?= poppy

# the RTL in four states, every register unknown at the start
CHECK_RTL_SIMULATOR = $(POPPY) sim --seed 1 --timescale 1ns/1ps

# a netlist with the kit's cell models, without delays or timing checks, for the scan shift and the
# workload's activity
# Verilator refused the routed netlist as written (nets named like instances), and a copy with the
# nets renamed failed the workload run's checks with the kit's cell models, where poppy passes it.
CHECK_NETLIST_SIMULATOR = $(POPPY) sim --seed 1 --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps
