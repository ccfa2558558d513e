# ------------------------------------------------------------------------------
# ir.mk    Static IR drop over the bump offsets of the column
# ------------------------------------------------------------------------------

IR_SWEEP_DIR       ?= $(RBE_DIR)/ir_sweep
IR_SWEEP_REPORT    ?= $(RBE_DIR)/reports/ir_sweep.txt
IR_SWEEP_WORST     := $(IR_SWEEP_DIR)/worst_offsets.txt
IR_SWEEP_INSTANCES ?= 8
IR_SWEEP_PARALLEL  ?= 4
IR_SWEEP_JOBS      ?= 2

# One ir run for each offset of the eight instances, on the layout as it
# stands. The layout is never rebuilt from here, so a missing final.def fails.
.PHONY: ir-sweep
ir-sweep:
	python3 scripts/ir_sweep.py --config $(CONFIG) --layout $(RBE_DIR) --out $(IR_SWEEP_DIR) \
	    --report $(IR_SWEEP_REPORT) --instances $(IR_SWEEP_INSTANCES) \
	    --parallel $(IR_SWEEP_PARALLEL) --jobs $(IR_SWEEP_JOBS)

# Each rail takes its feed points from its own worst offset. The sweep must
# have read this final.def, or the offsets may belong to another layout.
.PHONY: ir-sources
ir-sources:
	@test -f $(IR_SWEEP_WORST) || { echo "ir-sources: $(IR_SWEEP_WORST) missing, run make ir-sweep"; exit 1; }
	@hash=$$(sha256sum $(RBE_DIR)/final.def | cut -d' ' -f1); \
	grep -q " $$hash$$" $(IR_SWEEP_WORST) \
	  || { echo "ir-sources: the sweep in $(IR_SWEEP_DIR) did not read this $(RBE_DIR)/final.def"; exit 1; }
	python3 scripts/bump_points.py $(RBE_DIR)/final.def --write $(CONFIG) \
	    --vdd-offset "$$(awk '$$1 == "VDD" { print $$2 }' $(IR_SWEEP_WORST))" \
	    --vss-offset "$$(awk '$$1 == "VSS" { print $$2 }' $(IR_SWEEP_WORST))"
