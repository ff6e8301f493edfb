include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2_1.mk

# perturbed layout of release 1.2.1
# The same inputs with global placement's target density one hundredth higher, a change that no
# path asks for, to show how much of the margin is placement noise. A different pinned thread
# count is no perturbation here, since the layout tool gives the same DEF at 4 and 8 threads.
export PLACE_DENSITY = 0.63
