# ------------------------------------------------------------------------------
# sim.mk    Four-state simulator settings for the bench
# ------------------------------------------------------------------------------

POPPY       ?= poppy
POPPY_SIM   := $(POPPY) sim --build-threads 4 --threads 1 --timescale 1ns/1ps
POPPY_SEED  ?= 1
