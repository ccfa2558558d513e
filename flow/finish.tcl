# ------------------------------------------------------------------------------
# finish.tcl    Fill, final checks, database, DEF and netlist
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_checkpoint 10_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::result_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every row piece between macros is filled up, so no row keeps a gap.
set cells_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict lappend cells_by_row [$cell yMin] [list [$cell xMin] [$cell xMax]]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set used 0
    if {[dict exists $cells_by_row [$box yMin]]} {
        foreach span [dict get $cells_by_row [$box yMin]] {
            lassign $span low high
            if {$high <= [$box xMin] || $low >= [$box xMax]} continue
            incr used [expr {min($high, [$box xMax]) - max($low, [$box xMin])}]
        }
    }
    if {$used != [$box dx]} { incr gaps }
}
puts "11_final: rows with gaps $gaps"

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $report_dir/11_final_antenna.txt]
drt::check_drc -output_file $report_dir/11_final_drc.rpt
set markers 0
set channel [open $report_dir/11_final_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $channel

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "11_final: router DRC markers $markers, unrouted nets $unrouted, antenna violations $antennas"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
save_checkpoint 11_final
write_verilog -remove_cells $::env(NETLIST_SKIP_CELLS) $::result_dir/11_final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_wire_length -summary -detailed_route > $report_dir/11_final_wire.txt
read_routed_parasitics 11_final
source $::env(FLOW_DIR)/reports.tcl
report_stage 11_final
