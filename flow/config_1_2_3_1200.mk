include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2_1.mk

# release 1.2.3, 1.2 GHz grade
# Every setting of release 1.2.1 holds unless it is set again below.

# clock tree and global routing
# Hold repair in these two stages may take the delay cells HB1xp67 to HB4xp67, which give up to
# 1.7 times a buffer's hold delay for their area. Placement keeps them out, since its repair would put
# them in the test-enable trees, which the layout check follows through buffers and inverters only.
do-4_1_cts do-5_1_grt: override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp*_ASAP7* \
	HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*

# global routing
# At a margin of zero or more the repair here also pads ends that meet hold narrowly, about 2,100
# delay cells on this layout where the global routes showed one end missing hold, and the setup
# repair that followed resized 10,500 cells. Below zero it leaves the ends that meet hold alone, and
# those that miss by less than 1 ps go to the repair on the routed extraction.
do-5_1_grt: export HOLD_SLACK_MARGIN = -1
