# ------------------------------------------------------------------------------
# reports.tcl    Timing, clock and cell reports of a stage
# ------------------------------------------------------------------------------

# Clock arrival at one pin from a rising edge at the clock source, midway
# between early and late, and the late one.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    list [expr {($early + $late) / 2.0}] $late
}

# Insertion delay and skew over every register and macro clock pin of a clock
proc report_clock_arrivals {clock file} {
    set sinks {}
    foreach pin [concat [get_pins -hierarchical */* -filter "is_register_clock == 1"] [macro_clock_pins]] {
        if {[get_full_name [get_property $pin clocks]] ne $clock} continue
        dict set sinks [get_full_name $pin] $pin
    }
    set sinks [dict values $sinks]
    set channel [open $file w]
    set listing [open [file rootname $file]_sinks.txt w]
    puts $channel [format "%-8s %-6s %6s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps late_ps]
    set summary {}
    foreach scene {slow fast} {
        set values {}
        set late_max 0
        set late_pin ""
        set missing 0
        foreach pin $sinks {
            set arrival [clock_arrival $pin $clock $scene]
            if {![llength $arrival]} { incr missing; continue }
            lassign $arrival middle late
            lappend values $middle
            if {$late > $late_max} { set late_max $late; set late_pin [get_full_name $pin] }
            puts $listing [format "%-6s %8.1f %8.1f %s" $scene $middle $late [get_full_name $pin]]
        }
        if {![llength $values]} { error "reports: no clock arrival for $clock at $scene" }
        set sorted [lsort -real $values]
        set low  [lindex $sorted 0]
        set high [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $scene [llength $values] \
            $low $mean $high [expr {$high - $low}] $late_max]
        puts $channel $line
        if {$missing} { puts $channel "$clock $scene: $missing sinks without an arrival" }
        puts $channel "$clock $scene: latest late arrival at $late_pin"
        lappend summary $line
    }
    close $listing
    close $channel
    return $summary
}

# The timer marks no register clock on a macro pin without a check, such as
# wclk of the two-port macro, so the macro clock pins are taken by name.
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc report_macro_arrivals {file} {
    set channel [open $file w]
    puts $channel [format "%-44s %8s %8s" pin slow_ps fast_ps]
    foreach pin [macro_clock_pins] {
        set row [list [get_full_name $pin]]
        foreach scene {slow fast} {
            set arrival [clock_arrival $pin clk $scene]
            lappend row [expr {[llength $arrival] ? [format %.1f [lindex $arrival 0]] : "none"}]
        }
        puts $channel [format "%-44s %8s %8s" {*}$row]
    }
    close $channel
}

proc report_stage {stage} {
    set directory $::result_dir/reports

    report_design_area
    report_design_area > $directory/${stage}_area.txt
    report_cell_usage  > $directory/${stage}_cells.txt

    # Worst slack and total negative slack at each corner
    set summary {}
    foreach scene [sta::scenes] {
        set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
        set tns   [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
        set hold  [sta::format_time [sta::worst_slack_scene $scene min] 1]
        set hold_tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]
        lappend summary [format "%s: %-4s setup worst %8s tns %10s  hold worst %8s tns %10s" \
            $stage [$scene name] $setup $tns $hold $hold_tns]
    }
    set channel [open $directory/${stage}_slack.txt w]
    puts $channel [join $summary "\n"]
    close $channel
    puts [join $summary "\n"]

    report_checks -corner slow -path_delay max -group_path_count 10 -format end > $directory/${stage}_setup_ends.txt
    report_checks -corner fast -path_delay min -group_path_count 10 -format end > $directory/${stage}_hold_ends.txt
    report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
        > $directory/${stage}_setup_paths.txt
    report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
        > $directory/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${stage}_electrical.txt
    report_net -connections scan_en > $directory/${stage}_scan_en.txt

    report_clock_skew > $directory/${stage}_skew.txt
    foreach clock {clk pclk} {
        foreach line [report_clock_arrivals $clock $directory/${stage}_clock_$clock.txt] {
            puts "$stage: clock $line"
        }
    }
    report_macro_arrivals $directory/${stage}_clock_macros.txt
}
