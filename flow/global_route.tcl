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
# Seam keep-out
# ------------------------------------------------------------------------------

# Abutted instances face each other across the north and south die edges, and
# the strip between core and die edge is otherwise free for the router. Only
# the chain pins and the M9 straps may come near the seam, so each routing
# layer is blocked along both edges. The span of the chain pins stays open on
# their own layer, because the router reaches a pin in a slot of its own only
# through the blocked layer above it. With the layers on either side blocked,
# nothing but a pin's own wire can enter that span.
set block [ord::get_db_block]
set die   [$block getDieArea]
set reach [ord::microns_to_dbu $::env(SEAM_KEEPOUT)]
set margin [ord::microns_to_dbu $::env(SEAM_PIN_MARGIN)]
set blocked 0
foreach {edge bottom top} [list south [$die yMin] [expr {[$die yMin] + $reach}] \
                                north [expr {[$die yMax] - $reach}] [$die yMax]] {
    foreach name $::env(SEAM_KEEPOUT_LAYERS) {
        set layer [[ord::get_db_tech] findLayer $name]
        set left  [$die xMax]
        set right [$die xMin]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $name} continue
                    if {[$box yMax] < $bottom || [$box yMin] > $top} continue
                    set left  [expr {min($left, [$box xMin] - $margin)}]
                    set right [expr {max($right, [$box xMax] + $margin)}]
                }
            }
        }
        if {$left >= $right} {
            odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] $top
            incr blocked
            continue
        }
        foreach {from to} [list [$die xMin] $left $right [$die xMax]] {
            if {$to > $from} {
                odb::dbObstruction_create $block $layer $from $bottom $to $top
                incr blocked
            }
        }
    }
}
puts "global_route: seam keep-out of $::env(SEAM_KEEPOUT) um on $::env(SEAM_KEEPOUT_LAYERS), $blocked blockages"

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
