include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 1.2 GHz grade
# Every setting of the 1.0 GHz part holds unless it is set again below.
export SDC_FILE = $(PROJECT_DIR)/constraints/lovat_rwl_1200.sdc
export LOVAT_SDC = $(SDC_FILE)

# pins
# The grade takes release 1.1's pins shape for shape, in place of the pin placer's choice.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_frozen.tcl
export LOVAT_FROZEN_PINS = $(PROJECT_DIR)/build/eco/final.def
