# ------------------------------------------------------------------------------
# check_insertion.tcl    Clock arrivals at the clock sinks of the layout
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $::env(CHECK_NETLIST)
link_design rbe
read_spef $::env(CHECK_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The committed constraints without their input drivers, as the models are
# written. Derates, case analysis and drivers change between the conditions
# below.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Clock pins of the registers that a port reaches or is reached from, through
# arcs that the case analysis leaves enabled
set registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
            if {[string first / [get_full_name $pin]] < 0} continue
            foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
                dict set registers [get_full_name $clock_pin] $name 1
            }
        }
    } else {
        foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
            if {[string first / [get_full_name $pin]] < 0} continue
            dict set registers [get_full_name $pin] $name 1
        }
    }
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Clock pins of the libraries, each marked whether it launches data (flops,
# latches, SRAM read clocks) or only takes checks (clock gates, write clocks),
# and whether its cell is a memory
set clock_pins [dict create]
foreach lib_cell [get_lib_cells */*] {
    set memory [get_property $lib_cell is_memory]
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin is_clock]} {
            dict set clock_pins [get_name $lib_cell] [get_name $lib_pin] \
                [list [get_property $lib_pin is_register_clock] $memory]
        }
    }
}

set sinks [dict create port_registers {} registers {} register_clocks {} clock_checks {}]
set names [dict create]
foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {![dict exists $clock_pins $reference]} continue
    dict for {port kind} [dict get $clock_pins $reference] {
        lassign $kind launches memory
        set pin [$cell find_pin $port]
        if {$pin eq "NULL"} { error "check_insertion: no pin $port on [get_full_name $cell]" }
        set name [get_full_name $pin]
        dict set names $name $pin
        dict lappend sinks clock_checks $name
        if {$launches} {
            dict lappend sinks register_clocks $name
            if {!$memory} { dict lappend sinks registers $name }
        }
    }
}
foreach name [dict keys $registers] {
    if {![dict exists $names $name]} { dict set names $name [get_pins $name] }
    dict lappend sinks port_registers $name
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set channel [open $::env(CHECK_OUT) w]
set edges [dict create]
foreach clock [all_clocks] {
    set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
    dict set edges [get_name $clock] $waveform
    puts $channel "clock [get_name $clock] $waveform"
}
dict for {group pins} $sinks {
    puts $channel "sinks $group [llength $pins]"
}

# Earliest early and latest late arrival at the sinks of each set, for each
# clock edge and transition at the pin, counted from that edge. A pin is read
# again only for the clocks that reached it the first time.
set reached [dict create]
proc write_condition {channel label clocks} {
    global sinks names edges reached
    set found [dict create]
    dict for {name pin} $names {
        if {[dict exists $reached $name]} {
            set other 1
            foreach clock [dict get $reached $name] { if {$clock in $clocks} { set other 0 } }
            if {$other} continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        dict set reached $name {}
        foreach line [split $text \n] {
            if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
                      -> clock mark rise_early rise_late fall_early fall_late]} continue
            dict lappend reached $name $clock
            if {$clock ni $clocks} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [lindex [dict get $edges $clock] [expr {$edge eq "rise" ? 0 : 1}]]
            foreach end {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
                if {$early eq "---"} continue
                dict set found $name [list $clock $edge $end] \
                    [list [expr {$early - $time}] [expr {$late - $time}]]
            }
        }
    }
    puts $channel "condition $label"
    dict for {group members} $sinks {
        set extremes [dict create]
        foreach name $members {
            if {![dict exists $found $name]} continue
            dict for {key times} [dict get $found $name] {
                lassign $times early late
                if {![dict exists $extremes $key]} {
                    dict set extremes $key [list $early $name $late $name 1]
                    continue
                }
                lassign [dict get $extremes $key] first first_pin last last_pin count
                if {$early < $first} { set first $early; set first_pin $name }
                if {$late > $last} { set last $late; set last_pin $name }
                dict set extremes $key [list $first $first_pin $last $last_pin [incr count]]
            }
        }
        dict for {key value} $extremes {
            lassign $value first first_pin last last_pin count
            puts $channel [format "sink %s %s %s %s %.3f %.3f %d %s %s" $group {*}$key $first $last $count \
                               $first_pin $last_pin]
        }
    }
}

# At each transition of the models' tables on one clock port: with the
# derates and the case analysis of the constraints, without the derates, and
# without either
proc write_transitions {channel label} {
    global slews
    dict for {clock points} $slews {
        set port [get_ports [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }]]
        foreach slew $points {
            set_input_transition $slew $port
            write_condition $channel "$label transition $clock $slew" [list $clock]
        }
    }
}

set slews $::env(CHECK_SLEWS)
write_transitions $channel "constraints mode"
unset_timing_derate
write_transitions $channel "none mode"

# The case analysis is lifted because sta 3.1 blocks the rising clock edge at
# every clock gate in mode shift. With scan_en high the gates' conditional
# CLK to GCLK arcs hold, and as they carry the fall edge only, sta drops the
# unconditioned arc that carries the rise. The model writer keeps it.
source $::env(CHECK_UNCASE)
write_transitions $channel "none none"

# Under the drivers of the constraints, which take the place of the
# transitions set above
source $::env(CHECK_DRIVERS)
write_condition $channel "none none driver" [dict keys $edges]

source $::env(CHECK_CASE)
foreach name $clock_ports {
    set port [get_ports $name]
    set port_slews {}
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
        lappend port_slews [get_property $port $property]
    }
    puts $channel "port $name $port_slews"
}
write_condition $channel "none mode driver" [dict keys $edges]

# Port registers one by one, under the drivers and without derates
dict for {pin ports} $registers {
    with_output_to_variable text [list report_arrival -digits 3 [dict get $names $pin]]
    puts $channel "register $pin [llength [dict keys $ports]]"
    puts $channel [string trim $text]
}

source $::env(CHECK_DERATES)
write_condition $channel "constraints mode driver" [dict keys $edges]

close $channel
puts "check_insertion: [dict size $registers] port registers and [dict size $names] clock sinks at $corner written"
