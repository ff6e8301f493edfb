# simulator command line of the idle-window check, for checks/idle_window.mk; the script adds
# -f FILES --top TOP and the run's plusargs
POPPY ?= poppy
IDLE_WINDOW_SIMULATOR = $(POPPY) sim --seed 1 --timescale 1ns/1ps
