PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# design
export DESIGN_NAME = lovat_rwl
export DESIGN_NICKNAME = lovat_rwl
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/lovat_rwl.v
export SDC_FILE = $(PROJECT_DIR)/constraints/lovat_rwl.sdc
export LOVAT_SDC = $(SDC_FILE)

# libraries
# The slow corner carries the aged derates, the fast one the hold checks. The SRAM views are
# typical only, so both corners read the same file.
export ASAP7_USE_VT = RVT LVT SLVT
SRAM_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# cells
# The platform sets this list after the design's, so the design's list overrides it. DFFHQx4 has
# no scan twin, and the scan flops come only from the scan script.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*

# floorplan
# Synthesis has sized the netlist for the layout tool, and global placement rebuilds its buffer
# trees, so the floorplan step drops the buffers instead of repairing timing without wires.
export REMOVE_ABC_BUFFERS = 1
# The outline is fixed at RTL freeze, so that a new netlist never moves it: a 1.5:1 core sized
# for 52% utilization, inside a margin of one row height.
export DIE_AREA = 0 0 165.888 246.240
export CORE_AREA = 2.160 2.160 163.728 244.080
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export LOVAT_MACRO_HALO = 2.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export LOVAT_SCAN_CHAINS = 16
export PLACE_DENSITY = 0.62

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# The clock script builds the trunk and places the root gates, and the tree builder makes the
# leaf trees below them. Timing is repaired after the constraint file is read again against the
# built tree. The layer range of single trunk nets is set by a hook that holds the layout tool's
# own command.
export LOVAT_LAYOUT_HOOKS = $(PROJECT_DIR)/tools/layout_hooks.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock.tcl
# Clock cells are SLVT, since the insertion delay limit holds at the slow corner with the aged
# derate on every clock cell.
export LOVAT_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export LOVAT_ROOT_GATE = ICGx5_ASAP7_75t_SL
export LOVAT_FINE_GATE = ICGx5_ASAP7_75t_SL
export LOVAT_FINE_GATE_SPAN = 35
export LOVAT_GROUP_BUFFER = BUFx6f_ASAP7_75t_SL
export LOVAT_SPLIT_GATE = ICGx8DC_ASAP7_75t_SL
export LOVAT_TREE_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export LOVAT_TREE_SKEW = 40
export LOVAT_BALANCE_BUFFER = BUFx2_ASAP7_75t_SL
export LOVAT_BALANCE_STEP = 12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl
export LOVAT_ROUTE_SLACK_FLOOR = 20

# decap and filler cells
# Decap cells fill the free rows of the central band and of the clock root's area before detailed
# routing, so that the router sees their first-metal shapes, with four free sites kept at each
# end of a gap for the ECO's buffers. Plain filler cells of each Vt fill the rest after routing.
# The platform adds its decap cells of the other Vts to the filler list, which would place decaps
# that the router never saw, so the list is set here in full.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export LOVAT_DECAP_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
	DECAPx1_ASAP7_75t_R
export LOVAT_DECAP_MARGIN_SITES = 4
override export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
	FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# repair on the routed database
export LOVAT_PORT_BUFFER = BUFx4_ASAP7_75t_R
export LOVAT_ECO_REPAIRS = 3

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
