include $(dir $(lastword $(MAKEFILE_LIST)))config_1200.mk

# release 1.2.1
# Every setting of the 1.2 GHz grade holds unless it is set again below.
export SDC_FILE = $(PROJECT_DIR)/constraints/lovat_rwl_1_2_1.sdc
export LOVAT_SDC = $(SDC_FILE)

# branch balance
# A balance buffer adds about 22 ps at the slow corner, so a branch gets one only where it is more
# than 11 ps early. The grade's estimate of 12 ps let a buffer overshoot the latest branch.
export LOVAT_BALANCE_STEP = 22

# hold repair
# The port registers that run on the free clock need more hold delay than the grade's gated ones.
# With the flow's 10 ps hold margin the repair placed about 5,900 hold buffers, over the budget of
# 5,000, so the margin is 5 ps. Sign-off's hold check at FF, fresh and aged, judges what is left.
export HOLD_SLACK_MARGIN = 5
