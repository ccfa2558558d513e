# ------------------------------------------------------------------------------
# detail_route.tcl    Detailed routing and antenna check
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set report_dir $::result_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Start condition
# ------------------------------------------------------------------------------

set channel [open $report_dir/9_groute_gate.txt]
set gate [dict create {*}[read $channel]]
close $channel
if {[dict get $gate overflow] > 0} {
    error "detail_route: global routing left [dict get $gate overflow] gcell edges over capacity"
}
if {[dict get $gate setup_slack] < -$::env(ROUTE_START_SLACK)} {
    error "detail_route: setup slack [dict get $gate setup_slack] ps at global routing is below -$::env(ROUTE_START_SLACK) ps"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
load_checkpoint 9_groute
set_propagated_clock [all_clocks]
free_scan_enable

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $report_dir/10_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ASAP7 has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $report_dir/10_route_antenna.txt]
puts "10_route: antenna violations $antennas"

# The database is saved before extraction, which drops the router's patches.
save_checkpoint 10_route
write_verilog -remove_cells $::env(NETLIST_SKIP_CELLS) $::result_dir/10_route.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_wire_length -summary -detailed_route > $report_dir/10_route_wire.txt
read_routed_parasitics 10_route
source $::env(FLOW_DIR)/reports.tcl
report_stage 10_route
