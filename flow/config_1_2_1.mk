include $(dir $(lastword $(MAKEFILE_LIST)))config_1200.mk

# release 1.2.1
# Every setting of the 1.2 GHz grade holds unless it is set again below.
export SDC_FILE = $(PROJECT_DIR)/constraints/lovat_rwl_1_2_1.sdc
export LOVAT_SDC = $(SDC_FILE)

# clock
# Units whose root gate is copied for each group of its loads, with the number of copies.
export LOVAT_ROOT_GATE_CLONES ?=
