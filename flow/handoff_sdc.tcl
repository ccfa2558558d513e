# ------------------------------------------------------------------------------
# handoff_sdc.tcl    Mean register clock arrivals of one mode and corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/timing_load.tcl

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# mode [file rootname [file tail $::env(HANDOFF_SDC)]], corner $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrival [mean_clock_arrival $name]
    if {$arrival == 0.0} {
        error "handoff_sdc: $name has no register arrival at $corner"
    }
    set reference [lindex [at_mean_arrival $name] end]
    puts $channel [format "arrival %-6s %10.3f %s" $name $arrival [get_full_name $reference]]
    puts [format "handoff_sdc: %s %s mean arrival %.3f, reference pin %s" \
        $corner $name $arrival [get_full_name $reference]]
}
close $channel
