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

CI_STEPS := function bench-internal bench-idle mutant-proofs route-ci check-floorplan early equiv-route scan-sim xcheck

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
