# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the rbe macro
# ------------------------------------------------------------------------------

BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/rbe.toml

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk
-include tb/proof/proof.mk
-include flow/flow.mk

# ------------------------------------------------------------------------------
# Sign-off groups
# ------------------------------------------------------------------------------

.PHONY: function
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow runs through detailed routing and its ECO stage, and the
# equivalence proof reads the final netlist.
.PHONY: equiv-route
equiv-route:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final

# Lanes of steps that run side by side, each lane one step at a time. The
# first two lanes read only the RTL and start at once; the placed database
# is then built alone, and the last two lanes start from it. The mutant
# proofs start first, since their longest proof has a wall-time limit.
CI_LANES := "function bench-idle bench-skew" "mutant-proofs bench-internal" \
            "route-ci equiv-route scan-sim xcheck" "check-floorplan early"

.PHONY: ci
ci:
	@bash scripts/ci_lanes.sh $(BUILD)/ci $(RBE_DIR)/7_place.odb 2 $(CI_LANES)
