# ------------------------------------------------------------------------------
# global_route.tcl    Global routing and repair on global routes
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_checkpoint 8_cts
set_propagated_clock [all_clocks]
free_scan_enable

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the macros only M5 to M7 are free, and the supply stacks to the mesh
# leave about one track of M6 per gcell over pp_ram. Any cut there reads as
# overflow where tracks are free, so the upper layers keep their capacity and
# only the pin layers below keep room for access.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(LOWER_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ROUTING_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

set report_dir $::result_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The router writes the congestion report only where edges overflow.
file delete -force $report_dir/9_groute_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/9_groute_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The tree stage left a hold margin. A margin just under zero here repairs
# only ends that the global routes make miss, without padding the others.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Repaired cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/9_groute_congestion.rpt
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/reports.tcl
report_stage 9_groute
report_wire_length -summary -global_route > $report_dir/9_groute_wire.txt

save_checkpoint 9_groute
write_guides $::result_dir/9_groute.guide

# Detailed routing starts only from these two figures: gcell edges over their
# adjusted capacity, and the worst setup slack at the slow corner.
set overflow 0
if {[file exists $report_dir/9_groute_congestion.rpt]} {
    set channel [open $report_dir/9_groute_congestion.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr overflow }
    }
    close $channel
}
set setup [sta::worst_slack -max]
set channel [open $report_dir/9_groute_gate.txt w]
puts $channel "overflow $overflow"
puts $channel [format "setup_slack %.1f" $setup]
close $channel
puts [format "9_groute: overflow %d gcell edges, setup slack %.1f ps" $overflow $setup]
