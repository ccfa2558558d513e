# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the rbe macro
# ------------------------------------------------------------------------------

BUILD ?= build

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk
-include flow/flow.mk
