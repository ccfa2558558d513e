# ------------------------------------------------------------------------------
# release.mk    Views, checks and sign-off of the release 1.2 ECO layout
# ------------------------------------------------------------------------------

ECO_STAGE  := 13_saturation
ECO_CONFIG := signoff/rbe_eco.toml

# The rules of flow.mk, dft.mk and equiv.mk, run on the ECO layout folder.
# The floorplan stage is 1.1's, which the ECO keeps. Each new clk flop joins
# the chain of its region, so a core chain can grow by up to the 24 of them.
# Release 1.2 reads pwdata[15], which 1.1 left unread, so that pin's arcs and
# capacitance are new in the models.
ECO_MAKE = $(MAKE) --no-print-directory RBE_DIR=$(ECO_RBE_DIR) FINAL_STAGE=$(ECO_STAGE) \
    CHECK_FLOORPLAN_SETTINGS=SCAN_SPREAD=25 \
    CONFIG=$(ECO_CONFIG) SIGNOFF_NAME=rbe_eco \
    FLOORPLAN_DEF=$(BASE_RBE)/2_floorplan.def PLACED_STAGE=$(ECO_RBE_DIR)/$(ECO_STAGE) \
    CHAIN_LIST=$(ECO_RBE_DIR)/scan_chains.tsv \
    SCAN_STAGE=$(ECO_STAGE) SCAN_ODB=$(ECO_RBE_DIR)/$(ECO_STAGE).odb SCAN_ORDER=$(ECO_RBE_DIR)/scan_chains.tsv \
    DFT_DIR=$(ECO_DIR)/dft XCHECK_BENCH=$(ECO_SRC)/tb/xcheck/xcheck_tb.sv XCHECK_NETLISTS='synth:$(ECO_SYNTH_DIR)/rbe.v place:$(ECO_DIR)/dft/scan/rbe_$(ECO_STAGE).v' \
    REFERENCE_SRC=$(ECO_SRC) EQUIV_LAYOUT=$(ECO_RBE_DIR) EQUIV_EXTRA_HINTS=$(BASE_RBE)/synth/stages VIEWS_REFERENCE=$(BASE_RBE)/views VIEWS_COMPARE='abstract arcs' \
    COMPARE_ARCS_NEW_PINS='pwdata[15]' \
    $(ECO_RTL_ARGS)

# ------------------------------------------------------------------------------
# ECO layout, views and checks
# ------------------------------------------------------------------------------

.PHONY: eco-final eco-views eco-route-ci eco-equiv eco-scan-sim eco-xcheck eco-check

eco-final: eco-synth
	$(ECO_MAKE) gds $(ECO_RBE_DIR)/$(ECO_STAGE)_marked.png

# The ECO layout with its added cells boxed
MARK_COLOR ?= \#ffff00

$(ECO_RBE_DIR)/$(ECO_STAGE)_marked.png: $(ECO_RBE_DIR)/$(ECO_STAGE).odb flow/picture_marked.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RBE_DIR)/$(ECO_STAGE).def PICTURE_PNG=$(ECO_RBE_DIR)/$(ECO_STAGE).png \
	    PICTURE_RESOLUTION=0.1 PICTURE_MARK=$(ECO_RBE_DIR)/reports/$(ECO_STAGE)_added.txt \
	    PICTURE_MARK_DRAW=$(ECO_RBE_DIR)/reports/$(ECO_STAGE)_marks.txt PICTURE_MARK_MARGIN=1.5 QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture_marked.tcl \
	    > $(ECO_LOG_DIR)/$(ECO_STAGE)_marked.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/$(ECO_STAGE)_marked.log; exit 1; }
	convert $(ECO_RBE_DIR)/$(ECO_STAGE).png -fill none -stroke '$(MARK_COLOR)' -strokewidth 4 \
	    -draw "$$(cat $(ECO_RBE_DIR)/reports/$(ECO_STAGE)_marks.txt)" $@

eco-views: eco-final
	$(ECO_MAKE) views

eco-route-ci eco-equiv eco-scan-sim eco-xcheck: eco-synth
	$(ECO_MAKE) $(patsubst eco-%,%,$@) $(if $(filter eco-equiv,$@),EQUIV_STAGE=final)

# The patched bench, its coverage and mutants, by the sign-off command
.PHONY: eco-function
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function

# Any check of the ECO folder, as make eco-check STEP=NAME
eco-check:
	$(ECO_MAKE) $(STEP)

# ------------------------------------------------------------------------------
# Sign-off of release 1.2
# ------------------------------------------------------------------------------

ECO_SIGNOFF_STEPS := $(SIGNOFF_STEPS) equiv views-compare

# Rebuilds what is stale: the 1.1 layout and views, which are the ECO's start
# and reference, the patched RTL's synthesis, the ECO stage, its GDS and views.
# Then it runs the project's own checks on the ECO layout and the sign-off
# command with the ECO's configuration. Only SIGNOFF PASS counts.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory layout views
	$(MAKE) --no-print-directory eco-views
	$(ECO_MAKE) signoff-checks SIGNOFF_STEPS='$(ECO_SIGNOFF_STEPS)' EQUIV_STAGE=final
