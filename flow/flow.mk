# ------------------------------------------------------------------------------
# flow.mk    Layout stages of the rbe macro, from netlist to placement
# ------------------------------------------------------------------------------

RBE_DIR := $(BUILD)/rbe
LOG_DIR := $(RBE_DIR)/logs

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

COMMON_SETTINGS = \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    FLOW_DIR=flow \
    RESULT_DIR=$(RBE_DIR) \
    SDC_FILE=constraints/rbe_func.sdc

floorplan_SETTINGS = \
    NETLIST=$(SYNTH_DIR)/rbe.v \
    CORE_UTILIZATION=0.63 \
    MACRO_CHANNEL=10 \
    MACRO_HALO=2 \
    CHAIN_COLUMN_MIN=20 \
    PP_RAM_OFFSET=12 \
    TAP_DISTANCE=25 \
    CHAIN_PIN_TRACKS=5 \
    WEST_PIN_TRACKS=8

pdn_SETTINGS = \
    MESH_WIDTH=1.96 \
    MESH_M8_ROWS=22 \
    MESH_M8_FIRST_RAIL=5 \
    MESH_M9_PITCH=6.0 \
    RAIL_STRAP_WIDTH=0.12 \
    MACRO_STRAP_WIDTH=0.504 \
    MACRO_STRAP_PITCH=4.0 \
    CUT_PITCH_M6_M7=0.078 \
    CUT_PITCH_M8_M9=0.114

scan_swap_SETTINGS = \
    SCAN_KEEP_PLAIN='u_core_reset.* u_apb_reset.* *.first_stage$$* u_scan.scan_in_retime\[*'

global_place_SETTINGS = \
    MIN_ROUTING_LAYER=M2 \
    MAX_ROUTING_LAYER=M7 \
    PLACE_DENSITY=0.70

scan_stitch_SETTINGS = \
    SCAN_CHAINS=16 \
    SCAN_BAND=10

place_SETTINGS = \
    $(global_place_SETTINGS) \
    CLOCK_WIRE_LAYER=M5 \
    SETUP_MARGIN=0 \
    PLACE_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*'

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads the checkpoint before it and writes NAME.odb and NAME.def.
# It is redone when the content of its script, its settings or its input
# changes, as its stamp records.
STAGES = 2_floorplan:floorplan 3_pdn:pdn 4_scan_swap:scan_swap \
         5_global:global_place 6_scan_stitch:scan_stitch 7_place:place

stage_name   = $(word 1,$(subst :, ,$(1)))
shell_quote  = $(subst ','\'',$(1))
stage_script = $(word 2,$(subst :, ,$(1)))

define layout_stage
$(RBE_DIR)/$(call stage_name,$(1)).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/setup.tcl flow/$(call stage_script,$(1)).tcl $(2) $(3); \
	   echo '$$(call shell_quote,$$(COMMON_SETTINGS) $$($(call stage_script,$(1))_SETTINGS))'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@

$(RBE_DIR)/$(call stage_name,$(1)).odb: $(RBE_DIR)/$(call stage_name,$(1)).sha
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(call stage_name,$(1))"
	@env $$(COMMON_SETTINGS) $$($(call stage_script,$(1))_SETTINGS) \
	    $$(LAYOUT_RUN) flow/$(call stage_script,$(1)).tcl > $(LOG_DIR)/$(call stage_name,$(1)).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(call stage_name,$(1)).log; exit 1; }
	@grep -h "^floorplan:\|^scan_swap:\|^chain \|^place:\|^Design area" $(LOG_DIR)/$(call stage_name,$(1)).log || true

.PHONY: $(subst _,-,$(call stage_script,$(1)))
$(subst _,-,$(call stage_script,$(1))): $(RBE_DIR)/$(call stage_name,$(1)).odb
endef

$(eval $(call layout_stage,2_floorplan:floorplan,$(SYNTH_DIR)/rbe.v,constraints/rbe_func.sdc))
$(eval $(call layout_stage,3_pdn:pdn,$(RBE_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_scan_swap:scan_swap,$(RBE_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_global:global_place,$(RBE_DIR)/4_scan_swap.odb))
$(eval $(call layout_stage,6_scan_stitch:scan_stitch,$(RBE_DIR)/5_global.odb))
$(eval $(call layout_stage,7_place:place,$(RBE_DIR)/6_scan_stitch.odb))

# ------------------------------------------------------------------------------
# Pictures, checks and early sign-off
# ------------------------------------------------------------------------------

PICTURE_TOOL ?= openroad

.PHONY: picture
picture: $(RBE_DIR)/7_place.png

$(RBE_DIR)/%.png: $(RBE_DIR)/%.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RBE_DIR)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture.tcl \
	    > $(LOG_DIR)/$*_picture.log 2>&1 || { tail -20 $(LOG_DIR)/$*_picture.log; exit 1; }

.PHONY: check-floorplan
check-floorplan: $(RBE_DIR)/7_place.odb
	python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --floorplan $(RBE_DIR)/2_floorplan.def \
	    --def $(RBE_DIR)/7_place.def --chains $(RBE_DIR)/scan_chains.tsv \
	    --settings "$(floorplan_SETTINGS) $(global_place_SETTINGS) $(scan_stitch_SETTINGS)"

SIGNOFF_JOBS ?= 4

.PHONY: early
early: $(RBE_DIR)/7_place.odb
	signoff run signoff/rbe.toml -j $(SIGNOFF_JOBS) --early $(RBE_DIR)/7_place.def
