# ------------------------------------------------------------------------------
# global_place.tcl    First global placement, for scan stitching
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 4_scan_swap

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Wirelength-driven only: the chains follow this placement, and the timing
# driven placement after stitching starts afresh.
global_placement -density $::env(PLACE_DENSITY)

save_checkpoint 5_global
