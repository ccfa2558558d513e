# ------------------------------------------------------------------------------
# proof.mk    Formal proofs that two surviving mutants are equivalent
# ------------------------------------------------------------------------------

PROOF_DIR    := $(BUILD)/proof
PROOF_SBY    ?= sby
PROOF_WALL_S ?= 900

# Another mutation can be named from the command line, to see a proof fail
PROOF_LBUF_MUTATION ?= lbuf_bank_hold
PROOF_PP_MUTATION   ?= pp_group_written

# Run and mutation, in the order in which each rests on the one before
PROOF_RUNS := lbuf_bank_hold:$(PROOF_LBUF_MUTATION) apb_kernel:none issue_order:none \
              window_order:none pp_shadow:$(PROOF_PP_MUTATION) pw_advance:none

# A run passes only on the solver's PASS. A failed, undecided or timed-out
# proof, or a missing status, fails the target.
.PHONY: mutant-proofs
mutant-proofs:
	@passed=0; failed=0; \
	for run in $(PROOF_RUNS); do \
	  proof=$${run%%:*}; mutation=$${run#*:}; dir=$(PROOF_DIR)/$$proof; \
	  rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	  if [ $$mutation != none ] && ! $(PYTHON_EXE) tb/proof/mutate.py $$mutation $$dir/mutant.sv > $$dir/mutate.log 2>&1; then \
	    failed=$$((failed + 1)); echo "$$proof $$mutation FAIL, no mutant"; cat $$dir/mutate.log; continue; \
	  fi; \
	  sed "s#@MUTANT@#$$dir/mutant.sv#" tb/proof/$$proof.sby > $$dir/$$proof.sby; \
	  timeout $(PROOF_WALL_S) $(PROOF_SBY) -f -d $$dir/run $$dir/$$proof.sby > $$dir/sby.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$(cut -d' ' -f1 $$dir/run/status 2>/dev/null)" = PASS ] && grep -q "DONE (PASS, rc=0)" $$dir/sby.log; then \
	    passed=$$((passed + 1)); printf '%-16s %-24s pass %5d s\n' $$proof $$mutation $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-16s %-24s FAIL %5d s\n' $$proof $$mutation $$seconds; \
	  fi; \
	  grep -E "summary: (engine|successful|  failed)|DONE|ERROR" $$dir/sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] /  /' | cut -c1-200; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
