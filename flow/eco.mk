# ------------------------------------------------------------------------------
# eco.mk    Release 1.2 functional ECO on the routed 1.1 database
# ------------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb model tests sim views

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A copy of the frozen sources with the patches applied in name order. It is
# made again when the content of a patch or of a copied file changes.
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_TREES) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(ECO_SRC)/.applied: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched RTL synthesis and equivalence
# ------------------------------------------------------------------------------

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_ARGS   = SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)' SYNTH_LIKE=$(BUILD)/rbe/synth/choices.txt

# Synthesis of the patched RTL, which the ECO copies its new logic from and
# which the equivalence proof and the sign-off compare the ECO netlist with.
# It builds its operators as 1.1's synthesis did, or the sign-off could not
# decide the multipliers of the ECO netlist against it.
.PHONY: eco-synth
eco-synth: eco-src $(BUILD)/rbe/synth/rbe.v
	$(MAKE) --no-print-directory synth $(ECO_RTL_ARGS)

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

# The 1.1 layout folder, fixed, since the ECO's own rules run with RBE_DIR set
# to the ECO folder
BASE_RBE       := $(BUILD)/rbe
ECO_RBE_DIR    := $(ECO_DIR)/rbe
ECO_NETLIST    := $(ECO_DIR)/synth/rbe.v
ECO_CHANGES    := $(ECO_RBE_DIR)/changes.tcl
ECO_LOG_DIR    := $(ECO_RBE_DIR)/logs

# Existing registers whose next state the patch changes. VERSION moves from
# 0x5242_0100 to 0x5242_0102, which changes the read data of bit 1.
ECO_CHANGED_REGISTERS = u_apb.irq$$_DFF_P_ u_apb.prdata[1]$$_DFFE_PP_ \
                        u_apb.prdata[14]$$_DFFE_PP_ u_apb.prdata[15]$$_DFFE_PP_

$(ECO_CHANGES): $(BASE_RBE)/12_eco.odb $(ECO_NETLIST) scripts/eco_changes.py
	@mkdir -p $(@D)
	python3 scripts/eco_changes.py --old $(BASE_RBE)/12_eco.v --new $(ECO_NETLIST) --platform $(PLATFORM_DIR) \
	    --expect-changed '$(ECO_CHANGED_REGISTERS)' --out $@.new --report $(ECO_RBE_DIR)/changes.txt
	mv -f $@.new $@

.PHONY: eco-changes
eco-changes: $(ECO_CHANGES)

# ------------------------------------------------------------------------------
# Layout stage
# ------------------------------------------------------------------------------

# The flow's common settings with the ECO folder as the result folder, the
# same whichever layout folder the calling make has
ECO_COMMON_SETTINGS = $(filter-out RESULT_DIR=%,$(COMMON_SETTINGS)) RESULT_DIR=$(ECO_RBE_DIR)

eco_saturation_SETTINGS = \
    $(finish_SETTINGS) \
    ECO_CHANGES=$(ECO_CHANGES) \
    ECO_FLOP=SDFHx1_ASAP7_75t_R \
    ECO_PCLK_FLOP=SDFHx1_ASAP7_75t_SL \
    ECO_SCAN_HOLD_CELL=HB1xp67_ASAP7_75t_R \
    ECO_ISOLATION_BUFFER=HB1xp67_ASAP7_75t_SL \
    ECO_PORT_ISOLATION_BUFFER=BUFx2_ASAP7_75t_SL \
    ECO_PORT_ISOLATION_INVERTER=INVx1_ASAP7_75t_SL \
    ECO_WATCHED_PORTS='paddr* pwdata* pwrite penable psel prdata* pready pslverr irq' \
    ECO_ARC_SLACK=2 \
    ECO_ARC_LIMIT=12 \
    ECO_ARC_ROUNDS=12 \
    SCAN_CHAINS_IN=$(BASE_RBE)/scan_chains.tsv \
    SETUP_MARGIN=12 \
    HOLD_MARGIN=8 \
    ROUTE_ITERATIONS=64

# The stage reads 1.1's database through a link, so that nothing of 1.1's
# folder is written. It is redone when the content of its inputs changes.
$(ECO_RBE_DIR)/13_saturation.sha: $(BASE_RBE)/12_eco.odb $(ECO_CHANGES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/setup.tcl flow/eco_saturation.tcl flow/reports.tcl $(BASE_RBE)/12_eco.odb \
	     $(BASE_RBE)/scan_chains.tsv $(ECO_CHANGES); \
	   echo '$(call shell_quote,$(ECO_COMMON_SETTINGS) $(eco_saturation_SETTINGS))'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(ECO_RBE_DIR)/13_saturation.odb: $(ECO_RBE_DIR)/13_saturation.sha
	@mkdir -p $(ECO_LOG_DIR)
	ln -sf $(abspath $(BASE_RBE)/12_eco.odb) $(ECO_RBE_DIR)/12_eco.odb
	@echo "layout: 13_saturation"
	@env $(ECO_COMMON_SETTINGS) $(eco_saturation_SETTINGS) \
	    $(LAYOUT_RUN) flow/eco_saturation.tcl > $(ECO_LOG_DIR)/13_saturation.log 2>&1 \
	    || { tail -30 $(ECO_LOG_DIR)/13_saturation.log; exit 1; }
	@grep -h "^13_saturation: " $(ECO_LOG_DIR)/13_saturation.log

.PHONY: eco-layout
eco-layout: $(ECO_RBE_DIR)/13_saturation.odb

include tb/eco_bench.mk
