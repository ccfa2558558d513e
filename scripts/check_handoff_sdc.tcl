# ------------------------------------------------------------------------------
# check_handoff_sdc.tcl    Worst slack of every port under one SDC
# ------------------------------------------------------------------------------

source [file dirname [info script]]/../flow/timing_load.tcl

# Warnings from here on belong to the constraints
puts "check_handoff_sdc: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SIDE) eq "committed"} {
    set_propagated_clock [all_clocks]
}
puts "check_handoff_sdc: constraints read"

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

set delay $::env(CHECK_DELAY)

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set channel [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
        puts $channel "$name $direction - untimed - -"
        continue
    }

    # The clock of the port's own delay, none for a path under a bare bound
    set clock [get_property $worst [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    puts $channel [format "%s %s %s %.3f %s %s" $name $direction $clock [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $channel
puts "check_handoff_sdc: $::env(CHECK_SIDE) $delay paths at $corner written"
