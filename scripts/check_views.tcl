# ------------------------------------------------------------------------------
# check_views.tcl    Port timing of the layout or of its model
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)
set side     $::env(CHECK_SIDE)
set work_dir $::env(CHECK_DIR)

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
    set channel [open $work_dir/model_top.v w]
    puts $channel "module model_top ([join [lsort -unique $ports] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  rbe u_rbe ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $work_dir/model_top.v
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
# Port paths
# ------------------------------------------------------------------------------

proc record {channel label arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -format json]
    puts $channel "## $label"
    puts $channel $text
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc record_ports {file} {
    set channel [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            foreach edge {rise fall} {
                record $channel "$name setup $edge" [list -${edge}_from $port -path_delay max -group_path_count 20]
                record $channel "$name hold $edge"  [list -${edge}_from $port -path_delay min -group_path_count 20]
            }
        } else {
            foreach edge {rise fall} {
                foreach {kind delay} {clock_to_output_max max clock_to_output_min min} {
                    record $channel "$name $kind $edge" [list -from [all_clocks] -${edge}_to $port \
                        -path_delay $delay -group_path_count 20 -endpoint_path_count 20]
                }
            }
        }
    }
    close $channel
}

# Ideal inputs first, as the model was written, then the drivers that the
# constraints give, so that the model's tables are read beyond their first
# slew as they are at the top.
record_ports $work_dir/${side}_paths.txt
read_sdc $::env(CHECK_DRIVERS)
record_ports $work_dir/${side}_driven_paths.txt
puts "check_views: $side paths at $corner written"
