# ------------------------------------------------------------------------------
# power.tcl    Routed power by group from annotated net activity
# ------------------------------------------------------------------------------

source [file dirname [info script]]/timing_load.tcl

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# A first session writes the groups with the clocks defined: macro, then
# clock network (a clock on an output: buffers, inverters, gates), then
# registers, the rest combinational.
if {$::env(POWER_STEP) eq "groups"} {
    read_sdc $::env(POWER_SDC)
    set_propagated_clock [all_clocks]
    set group [dict create]
    foreach inst [all_registers -cells] { dict set group [get_full_name $inst] sequential }
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} { dict set group [get_full_name [$pin instance]] clock }
    }
    foreach pattern {fakeram* fakeregfile*} {
        foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" *] { dict set group [get_full_name $inst] macro }
    }
    set channel [open $::env(POWER_GROUPS) w]
    dict for {name kind} $group { puts $channel [list $name $kind] }
    close $channel
    puts "power: [dict size $group] instances in the clock, sequential and macro groups"
    exit
}

set group [dict create]
set channel [open $::env(POWER_GROUPS)]
while {[gets $channel line] >= 0} { dict set group {*}$line }
close $channel

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# A defined clock gives its pins the clock's rate whatever was annotated, so
# stopped and gated clocks would count as running. Only the drivers and loads
# of the constraints are read.
set channel [open $::env(POWER_SDC)]
set ports_sdc 0
while {[gets $channel line] >= 0} {
    if {[regexp {^(set_driving_cell|set_load)\s} $line]} {
        eval $line
        incr ports_sdc
    }
}
close $channel
if {$ports_sdc == 0} { error "power: no driver or load in $::env(POWER_SDC)" }

# The activity file gives toggles per ns
set_cmd_units -time ns

set missing_nets {}
proc net_activity {name density duty} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        lappend ::missing_nets $name
        return
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}

source $::env(POWER_ACTIVITY)
if {[llength $missing_nets]} {
    error "power: [llength $missing_nets] nets of the activity are not in the netlist, first [lindex $missing_nets 0]"
}

# Every connected pin of a cell or macro must carry the bench's activity
set pins 0
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach name {clock sequential combinational macro} {
    set sums($name) {0.0 0.0 0.0 0}
}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set kind combinational
    if {[dict exists $group $name]} { set kind [dict get $group $name] }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    lassign $sums($kind) sum_internal sum_switching sum_leakage count
    set sums($kind) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                          [expr {$sum_leakage + $leakage}] [incr count]]
}

set report [open $::env(POWER_REPORT) w]
puts $report "corner $corner"
puts $report "pins $pins [dict get [dict merge {user 0} $origins] user] annotated"
dict for {origin count} $origins { puts $report "origin $origin $count" }
foreach name {clock sequential combinational macro} {
    puts $report "group $name [join $sums($name)]"
}
close $report
report_power -digits 6 >> $::env(POWER_REPORT)
puts "power: [dict get [dict merge {user 0} $origins] user] of $pins pins annotated"
