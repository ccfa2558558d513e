# ------------------------------------------------------------------------------
# handoff_sdc.tcl    Mean register clock arrivals of one mode and corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/timing_load.tcl

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# A port delay given with -reference_pin counts from that pin's late clock
# arrival for -max and its early one for -min, both under the derates. The
# mean arrival is the midpoint of the two and would move every port of the
# clock by the difference, so the number written is the arrival that the
# committed constraints use for this corner's kind of delay.
set delay $::env(HANDOFF_DELAY)

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# mode [file rootname [file tail $::env(HANDOFF_SDC)]], corner $corner, -$delay delays"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [get_pins [lindex [at_mean_arrival $name] end]]
    set arrival [get_property $reference arrival_${delay}_rise]
    if {$arrival eq "" || $arrival == 0.0} {
        error "handoff_sdc: $name has no $delay arrival at [get_full_name $reference] at $corner"
    }
    puts $channel [format "arrival %-6s %10.3f %s" $name $arrival [get_full_name $reference]]
    puts [format "handoff_sdc: %s %s %s arrival %.3f (mean %.3f), reference pin %s" \
        $corner $name $delay $arrival [mean_clock_arrival $name] [get_full_name $reference]]
}
close $channel
