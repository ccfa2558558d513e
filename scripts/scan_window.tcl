# ------------------------------------------------------------------------------
# scan_window.tcl    Scan port slack and tester window at one corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/../flow/timing_load.tcl

read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(WINDOW_OUT) w]
foreach clock {clk pclk} {
    puts $channel [format "arrival %s %.3f" $clock [mean_clock_arrival $clock]]
}

# ------------------------------------------------------------------------------
# Scan port checks
# ------------------------------------------------------------------------------

# Each limit is the tester delay after the rising edge at the clock pin at
# which the check has zero slack. A scan_in bit counts from the edge after
# which it is driven, which launches it. A scan_out strobe counts from the
# rising edge before the falling edge that launches the bit it reads, and the
# hold check guards the strobe of the bit before, one period earlier. The
# strobe that a check models is the clock arrival at its reference pin less
# the output delay. The figures are read from the full report, since its JSON
# form keeps four digits only.
proc check_port {port check delay} {
    set name [get_full_name $port]
    set input [string match scan_in* $name]
    with_output_to_variable text [list report_checks [expr {$input ? "-from" : "-to"}] $port \
        -path_delay $delay -format full_clock_expanded -digits 3]

    set section launch
    set edges {}
    set slack ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line]} {
            set section capture
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            set slack $value
        } elseif {[regexp {^Startpoint: (\S+)} $line -> start]} {
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> - time clock_name kind]} {
            dict set edges $section [list $time $kind $clock_name]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] (\S+) \(in\)} $line -> - time pin] && $pin eq $name} {
            set port_time $time
        } elseif {$section eq "capture" && ![info exists output_delay] \
                  && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] } $line -> - time]} {
            set reference_time $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $line -> value]} {
            set output_delay [expr {-$value}]
        }
    }
    if {$slack eq "" || [dict size $edges] != 2} {
        error "scan_window: no single $check path for $name"
    }
    lassign [dict get $edges launch] launch_time launch_kind
    lassign [dict get $edges capture] capture_time capture_kind capture_clock

    if {$input} {
        if {$launch_kind ne "rise" || ![info exists port_time]} {
            error "scan_window: $name is not launched at a rising edge"
        }
        set own [expr {$port_time - $launch_time}]
    } else {
        if {$launch_kind ne "fall" || $capture_kind ne "rise" || ![info exists output_delay]} {
            error "scan_window: $name is not launched at a falling edge"
        }
        set clock [get_clocks $capture_clock]
        set period [get_property $clock period]
        lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
        set tester_edge [expr {$launch_time - $fall + $rise}]
        if {$check eq "hold"} {
            set tester_edge [expr {$tester_edge - $period}]
        }
        set own [expr {$reference_time - $output_delay - $tester_edge}]
    }

    # Setup of an input and hold of an output bound the latest tester delay
    if {$input == ($check eq "setup")} {
        set limit [list latest [expr {$own + $slack}]]
    } else {
        set limit [list earliest [expr {$own - $slack}]]
    }
    return [list $slack $start $end {*}$limit $own]
}

foreach {ports direction} {scan_in input scan_out output} {
    foreach {check delay} {setup max hold min} {
        foreach port [get_ports $ports\[*\]] {
            lassign [check_port $port $check $delay] slack start end side limit own
            puts $channel [format "check %s %s %s %.3f %s %s %s %.3f %.3f" $ports $check [get_full_name $port] \
                $slack $start $end $side $limit $own]
        }
    }
}
close $channel
puts "scan_window: $corner written"
