# ------------------------------------------------------------------------------
# route_check.tcl    Pass or fail of a routed stage for CI
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
load_checkpoint $stage
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::result_dir/reports
file mkdir $report_dir

set failures {}
proc judge {name count {detail ""}} {
    puts [format "route-ci: %-24s %6s %s" $name $count $detail]
    if {$count != 0} { lappend ::failures $name }
}

proc plain_name {object} { string map {\\ ""} [$object getName] }

# ------------------------------------------------------------------------------
# Router DRC and unrouted nets
# ------------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/${stage}_ci_drc.rpt
set markers 0
set channel [open $report_dir/${stage}_ci_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $channel
judge router_violations $markers

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [plain_name $net] }
}
judge unrouted_nets [llength $unrouted] [lrange $unrouted 0 4]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Unmatched names in the constraints show as warnings of read_sdc in the log,
# which the make rule counts.
check_setup -unconstrained_endpoints -verbose > $report_dir/${stage}_ci_unconstrained.txt
set channel [open $report_dir/${stage}_ci_unconstrained.txt]
set unconstrained 0
set unread {}
set bounded {}
set listing 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {unconstrained endpoint} $line]} { set listing 1; continue }
    if {!$listing || ![string match "  *" $line]} continue
    set name [string trim $line]

    # An input port that drives no cell is not a timing endpoint. The
    # sign-off's structure check holds these to its list of unread inputs.
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        lappend unread $name
        continue
    }

    # A synchronizer input from an asynchronous port has no clocked check,
    # but the constraints bound it with a maximum delay, which the timer
    # then reports as a path.
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend bounded $name
        continue
    }
    incr unconstrained
}
close $channel
puts [format "route-ci: %-24s %6s %s" unread_inputs [llength $unread] $unread]
puts [format "route-ci: %-24s %6s %s" bounded_by_max_delay [llength $bounded] $bounded]
judge unconstrained_endpoints $unconstrained

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A macro is illegal outside the core, on another macro, off the
# manufacturing grid, or with a signal pin off the tracks of its layer.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set tracks [dict create]
foreach track_grid [$block getTrackGrids] {
    dict set tracks [[$track_grid getTechLayer] getName] [$track_grid getGridY]
}
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name unfixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend illegal "$name off grid" }
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                if {![dict exists $tracks $layer] || [[$shape getTechLayer] getDirection] ne "HORIZONTAL"} continue
                set pin_box [$iterm getBBox]
                set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                if {$center ni [dict get $tracks $layer]} { incr off }
            }
        }
    }
    if {$off} { lappend illegal "$name $off pins off track" }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend illegal "[plain_name [lindex $macros $first]] overlaps [plain_name [lindex $macros $second]]"
        }
    }
}
judge illegal_macros [llength $illegal] [lrange $illegal 0 4]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend floating "$net: $message" }
}
judge unconnected_supplies [llength $floating] [lrange $floating 0 4]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# A negative slack passes only where signoff/pending lists the slack item.
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key]} { lappend pending $key }
    }
    close $channel
}
proc listed {item} {
    foreach key $::pending {
        if {[string match $key "rbe:slack:$item"]} { return 1 }
    }
    return 0
}

read_routed_parasitics ${stage}_ci
set unlisted {}
foreach scene [sta::scenes] {
    set corner [expr {[$scene name] eq "slow" ? "SS" : "FF"}]
    foreach {side kind} {max setup min hold} {
        set slack [sta::format_time [sta::worst_slack_scene $scene $side] 1]
        puts [format "route-ci: %-5s %-4s worst slack %8s ps" $kind [$scene name] $slack]
        if {$slack < 0 && ![listed $kind/func/$corner]} { lappend unlisted "$kind [$scene name] $slack" }
    }
}
judge negative_slack [llength $unlisted] $unlisted

if {[llength $failures]} {
    error "route-ci: $stage fails on [join $failures {, }]"
}
puts "route-ci: $stage passes"
