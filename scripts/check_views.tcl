# ------------------------------------------------------------------------------
# check_views.tcl    Port timing of the layout or of its model
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)
set side     $::env(CHECK_SIDE)
set work_dir $::env(CHECK_DIR)
set tag      $::env(CHECK_TAG)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The cell libraries on both sides, since the model's drivers come from them
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

if {$side eq "layout"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_verilog $::env(CHECK_NETLIST)
    link_design rbe
    read_spef $::env(CHECK_SPEF)
} else {
    # One instance of the model, under a top with the same ports
    read_liberty $::env(CHECK_MODEL)
    set buses [dict create]
    set scalars {}
    foreach pin [get_lib_pins */rbe/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set bus_direction $base $direction
        } elseif {![dict exists $buses $name]} {
            lappend scalars [list $name $direction]
        }
    }
    set declarations {}
    set connections {}
    dict for {base indices} $buses {
        set high [tcl::mathfunc::max {*}$indices]
        set low  [tcl::mathfunc::min {*}$indices]
        lappend declarations "  [dict get $bus_direction $base] \[$high:$low\] $base;"
        lappend connections ".$base\($base\)"
    }
    foreach entry $scalars {
        lassign $entry name direction
        if {[dict exists $buses $name]} continue
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
    set ports [concat [dict keys $buses] [lmap entry $scalars { lindex $entry 0 }]]
    set channel [open $work_dir/${tag}_top.v w]
    puts $channel "module model_top ([join [lsort -unique $ports] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  rbe u_rbe ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $work_dir/${tag}_top.v
    link_design model_top
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port delays count from the clock edge, not from the mean register arrival,
# since the model has no registers. Uncertainty is left out, so that each
# figure is the path's own.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# ------------------------------------------------------------------------------
# Port times
# ------------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set channel [open $::env(CHECK_PORTS)]
set port_names [split [string trim [read $channel]] "\n"]
close $channel

set channel [open $work_dir/${tag}_ports.txt w]
foreach port [get_ports *] { puts $channel [get_full_name $port] }
close $channel

# Required times at the inputs and arrivals at the outputs, early and late, for
# each launching clock edge. One search of the whole design gives all of them.
proc record_ports {file} {
    set channel [open $file w]
    foreach clock [all_clocks] {
        puts $channel "clock [get_name $clock] [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]"
    }
    foreach name $::port_names {
        if {$name in $::clock_ports} continue
        set port [get_ports $name]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            with_output_to_variable text [list report_required -digits 3 $port]
        } else {
            with_output_to_variable text [list report_arrival -digits 3 $port]
        }
        puts $channel "port $name $direction"
        puts $channel [string trim $text]
    }
    close $channel
}

# Transition at each input pin of the model, which the check holds to the
# index range of the model's tables
proc record_slews {file} {
    set channel [open $file w]
    foreach port [all_inputs] {
        set pin [get_pins u_rbe/[get_full_name $port]]
        puts $channel "[get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
    }
    close $channel
}

# The conditions in the order given. A driving cell takes precedence over an
# input transition and can't be taken back, so the driven condition comes last.
foreach {condition file} $::env(CHECK_CONDITIONS) {
    source $file
    record_ports $work_dir/${side}_${condition}_$::env(CHECK_PART).txt
    if {$side eq "model"} {
        record_slews $work_dir/${side}_${condition}_slews.txt
    }
}
puts "check_views: $side times of $tag at $corner written"
