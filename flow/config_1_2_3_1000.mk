include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 1.2.3, 1.0 GHz part
# Every setting of release 1.0 holds unless it is set again below.

# pins
# The part takes release 1.1's pins shape for shape, in place of the pin placer's choice.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_frozen.tcl
export LOVAT_FROZEN_PINS = $(PROJECT_DIR)/build/eco/final.def
