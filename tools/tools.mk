# ------------------------------------------------------------------------------
# tools.mk    Synthesis and layout tools and the rules that run them
# ------------------------------------------------------------------------------

SYNTH_TOOL     ?= gatesyn
LAYOUT_TOOL    ?= laypnr
SYNTH_THREADS  ?= 8
LAYOUT_THREADS ?= 8

PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7

# One layout run at a time, whatever make -j says
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit

# Timer settings of the sessions that write the timing models
LAYOUT_VIEW_SETTINGS ?= tools/views.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR   := $(BUILD)/rbe/synth
SYNTH_SDC   ?= constraints/rbe_func.sdc
RTL_FILES   ?= rtl/rbe_pkg.sv $(filter-out rtl/rbe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LIKE  ?=
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(SYNTH_LIKE)

.PHONY: synth
synth: $(SYNTH_DIR)/rbe.v

# Redone when the content of a script, constraint or source changes
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	 { $(SYNTH_TOOL) --version; sha256sum $(SYNTH_INPUTS); } | sha256sum > $$new; \
	 cmp -s $$new $@ && rm -f $$new || mv -f $$new $@

$(SYNTH_DIR)/rbe.v: $(SYNTH_DIR)/inputs.sha
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIKE=$(SYNTH_LIKE) \
	    $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

.PHONY: FORCE
FORCE:
