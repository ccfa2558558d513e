# ------------------------------------------------------------------------------
# sync_resolution.tcl    Resolution time of each synchronizer at SS
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_checkpoint $::env(SYNC_STAGE)
set_propagated_clock [all_clocks]
read_spef $::result_dir/$::env(SYNC_STAGE).spef

# The resolution time is the slack of the path from the first flop of a
# synchronizer to the second: what the period leaves after clock to output,
# wire, setup and uncertainty.
set channel [open $::env(SYNC_OUT) w]
puts $channel [format "%-52s %-5s %10s" first_flop clock slack_ps]
set count 0
foreach cell [get_cells -hierarchical *first_stage* -filter "ref_name =~ *DFF*"] {
    set name [get_full_name $cell]
    set path [find_timing_paths -from $cell -path_delay max -corner slow -group_path_count 1]
    if {![llength $path]} {
        puts $channel [format "%-52s %-5s %10s" $name - untimed]
        incr count
        continue
    }
    set path [lindex $path 0]
    set clock [get_name [get_property $path endpoint_clock]]
    puts $channel [format "%-52s %-5s %10.1f" $name $clock [get_property $path slack]]
    incr count
}
close $channel
puts "sync_resolution: $count synchronizers"
