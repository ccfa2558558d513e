# ------------------------------------------------------------------------------
# check_insertion.tcl    Clock arrivals at the port registers of the layout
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

# The committed constraints with their drivers. The insertion arcs of the
# models are nominal, so the derates are taken back to 1.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0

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
# Arrivals
# ------------------------------------------------------------------------------

set channel [open $::env(CHECK_OUT) w]
foreach clock [all_clocks] {
    set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
    puts $channel "clock [get_name $clock] $waveform"
}
foreach name $clock_ports {
    set port [get_ports $name]
    set slews {}
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
        lappend slews [get_property $port $property]
    }
    puts $channel "port $name $slews"
}
dict for {pin ports} $registers {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    puts $channel "register $pin [llength [dict keys $ports]]"
    puts $channel [string trim $text]
}
close $channel
puts "check_insertion: [dict size $registers] port registers at $corner written"
