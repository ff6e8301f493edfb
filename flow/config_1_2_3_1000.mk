include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 1.2.3, 1.0 GHz part
# Every setting of release 1.0 holds unless it is set again below.

# pins
# The part takes release 1.1's pins shape for shape, in place of the pin placer's choice.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_frozen.tcl
export LOVAT_FROZEN_PINS = $(PROJECT_DIR)/build/eco/final.def

# clock tree and global routing
# Hold repair in these two stages may take the delay cells HB1xp67 to HB4xp67, which give up to
# 1.7 times a buffer's hold delay for their area. With buffers alone the repair placed about 4,400
# hold buffers on this release's netlist, against 3,450 on the one before, and the utilization rose
# past the band. Placement keeps them out, since its repair would put them in the test-enable trees,
# which the layout check follows through buffers and inverters only.
do-4_1_cts do-5_1_grt: override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp*_ASAP7* \
	HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*

# global routing
# The repair here pads ends again after the clock tree's repair at 10 ps: 2,263 hold buffers on this
# release's netlist at 10 ps, and still 2,187 at 5 ps, where 17 ends missed. Below zero it leaves
# the ends that meet hold alone, as the grade does, and the routed repair takes any end that misses.
do-5_1_grt: export HOLD_SLACK_MARGIN = -1

# ECO
# Sign-off's extraction reads the trunk's spine from the root buffer to the hub slower than the
# flow's does, 51.8 ps at the hub's input against the 50 ps limit on clock nets, so the ECO splits
# any one-load clock wire whose load is slower than 45 ps in the flow's own extraction.
export LOVAT_ECO_CLOCK_SLEW = 45
