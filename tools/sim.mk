# ------------------------------------------------------------------------------
# sim.mk    Four-state simulator settings for the bench
# ------------------------------------------------------------------------------

POPPY           ?= poppy
FOUR_STATE_SIM  := $(POPPY) sim --build-threads 4 --threads 1 --timescale 1ns/1ps
FOUR_STATE_SEED ?= 1
