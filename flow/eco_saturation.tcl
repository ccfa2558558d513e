# ------------------------------------------------------------------------------
# eco_saturation.tcl    Saturation events as a functional ECO
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_checkpoint 12_eco
set_propagated_clock [all_clocks]
free_scan_enable

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::result_dir/reports
file mkdir $report_dir
set started [clock seconds]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

proc plain_name {object} { string map {\\ ""} [$object getName] }

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

# Every start cell is fixed before anything runs, and only the threshold
# swaps below may change one. The fill goes first, since a locked filler
# stays where it is.
remove_fillers
set start [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set start_status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [llength [$net getITerms]]
}
puts "13_saturation: [dict size $start] start cells locked"

set nets_by_name [dict create]
foreach net [$block getNets] {
    dict set nets_by_name [plain_name $net] $net
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
    dict set insts_by_name [plain_name $inst] $inst
}

source $::env(ECO_CHANGES)

# ------------------------------------------------------------------------------
# Reports of the select paths
# ------------------------------------------------------------------------------

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return "none" }
    return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc output_pins {unit} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[string first "$unit.out_value\[" [plain_name $inst]] == 0} {
            lappend pins [get_pins [$inst getName]/D]
        }
    }
    return $pins
}

proc report_selects {tag} {
    set lines {}
    foreach select $::eco_selects {
        lassign $select unit kind net existing
        foreach name $existing {
            set db_net [dict get $::nets_by_name $name]
            set slack [worst_path_slack -through [get_nets [$db_net getName]] -to [output_pins $unit]]
            lappend lines [format "%-28s %-10s %-24s out_value %8s ps" $unit $kind $name $slack]
        }
        set flop_name "$unit.$kind\$_DFF_P_"
        if {[dict exists $::insts_by_name $flop_name]} {
            set flop [dict get $::insts_by_name $flop_name]
            set slack [worst_path_slack -to [get_pins [$flop getName]/D]]
            lappend lines [format "%-28s %-10s %-24s new flop  %8s ps" $unit $kind $net $slack]
        }
    }
    set channel [open $::report_dir/13_saturation_selects_$tag.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    foreach line $lines { puts "13_saturation: select $tag $line" }
}

proc report_worst {tag} {
    foreach scene [sta::scenes] {
        foreach side {max min} {
            dict set ::worst $tag [$scene name] $side [sta::format_time [sta::worst_slack_scene $scene $side] 1]
        }
    }
    puts [format "13_saturation: %-6s setup SS %s ps, hold FF %s ps (setup FF %s, hold SS %s)" $tag \
        [dict get $::worst $tag slow max] [dict get $::worst $tag fast min] \
        [dict get $::worst $tag fast max] [dict get $::worst $tag slow min]]
}

# ------------------------------------------------------------------------------
# Port timing of 1.1
# ------------------------------------------------------------------------------

# Worst slack of each watched port by edge and corner, as the models' rise
# and fall arcs see it, and the minimum period of pclk as a negative slack
proc port_slacks {} {
    set slacks [dict create]
    foreach port [get_ports $::env(ECO_WATCHED_PORTS)] {
        set name [get_full_name $port]
        set way [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        foreach scene {slow fast} {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set paths [find_timing_paths -${edge}_$way $port -path_delay $side -scenes $scene]
                    if {[llength $paths]} {
                        dict set slacks [list $name $side $edge $scene] [expr {[[lindex $paths 0] slack] * 1e12}]
                    }
                }
            }
        }
    }
    with_output_to_variable text { report_clock_min_period -clocks pclk }
    if {![regexp {period_min = ([0-9.]+)} $text -> period]} { error "13_saturation: no pclk period in '$text'" }
    dict set slacks {pclk max period slow} [expr {-$period}]
    return $slacks
}

# Loss of each port against 1.1, positive where the port got slower
proc port_losses {slacks} {
    set losses [dict create]
    dict for {key slack} $::start_slacks {
        if {[dict exists $slacks $key]} { dict set losses $key [expr {$slack - [dict get $slacks $key]}] }
    }
    return $losses
}

# A swap may not push another port path beyond the limit.
proc harmless {losses trial} {
    dict for {key loss} $trial {
        set before [expr {[dict exists $losses $key] ? abs([dict get $losses $key]) : 0}]
        if {abs($loss) > $::env(ECO_ARC_LIMIT) && abs($loss) > $before + 0.1} { return 0 }
    }
    return 1
}

proc arc_cost {losses} {
    set cost 0.0
    dict for {key loss} $losses {
        set excess [expr {abs($loss) - $::env(ECO_ARC_SLACK)}]
        if {$excess > 0} { set cost [expr {$cost + $excess * $excess}] }
    }
    return $cost
}

read_routed_parasitics 12_eco_start
report_worst before
report_selects before
set start_slacks [port_slacks]

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc find_net {name} {
    if {[dict exists $::nets_by_name $name]} { return [dict get $::nets_by_name $name] }
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
            $port connect $net
        }
    } elseif {[string match eco_sat_* $name]} {
        set net [odb::dbNet_create $::block $name]
    } else {
        error "13_saturation: net $name is not in the database"
    }
    dict set ::nets_by_name $name $net
    return $net
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "13_saturation: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# Names keep their brackets escaped, as the 1.1 database holds them, or the
# parasitics name another instance than the netlist.
proc new_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "13_saturation: no master $master_name" }
    set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
    dict set ::insts_by_name [plain_name $inst] $inst
    lappend ::added $inst
    return $inst
}

set touched [dict create]
set added {}
global_route -start_incremental

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [new_inst $name $master]
    foreach {pin net} $pins { connect_pin $inst $pin $net }
}

foreach rewire $eco_rewired {
    lassign $rewire name net
    connect_pin [dict get $insts_by_name $name] D $net
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells on its nets, taken
# twice so that cells between new cells follow, and is then legalized alone.
proc centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_near {insts} {
    foreach pass {1 2} {
        foreach inst $insts {
            set point [centre $inst]
            if {$point eq {}} continue
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
        }
    }
}

# ------------------------------------------------------------------------------
# New flip-flops
# ------------------------------------------------------------------------------

# The chain list of 1.1, in order
set chains [dict create]
set chain_clock [dict create]
set channel [open $::env(SCAN_CHAINS_IN)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain clock position name
    dict lappend chains $chain $name
    dict set chain_clock $chain $clock
}
close $channel

# A clock pin is gated when a clock gate stands between it and its port.
proc gated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

# Members of each domain that may take a neighbour: scan flip-flops on an
# ungated leaf of the clock
set members [dict create clk {} pclk {}]
dict for {chain names} $chains {
    set clock [dict get $chain_clock $chain]
    foreach name [lrange $names 1 end-1] {
        set inst [dict get $insts_by_name $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[gated [$inst findITerm CLK]]} continue
        dict lappend members $clock $inst
    }
}

set flops {}
foreach flop $eco_flops {
    lassign $flop name clock data output
    set inst [new_inst $name [expr {$clock eq "pclk" ? $::env(ECO_PCLK_FLOP) : $::env(ECO_FLOP)}]]
    connect_pin $inst D $data
    connect_pin $inst QN $output
    lappend flops [list $inst $clock]
}
place_near [concat $added]

set stitched {}
set scan_links 0
set scan_holds {}
foreach item $flops {
    lassign $item inst clock
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach member [dict get $members $clock] {
        lassign [$member getLocation] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "13_saturation: no $clock chain member for [plain_name $inst]" }
    connect_pin $inst CLK [plain_name [[$best findITerm CLK] getNet]]
    connect_pin $inst SE [plain_name [[$best findITerm SE] getNet]]

    # Insert the flop behind its neighbour: every link inverts, as in 1.1.
    set best_name [plain_name $best]
    dict for {chain names} $chains {
        set position [lsearch -exact $names $best_name]
        if {$position < 0} continue
        set next [dict get $insts_by_name [lindex $names [expr {$position + 1}]]]
        connect_pin $inst SI [plain_name [[$best findITerm QN] getNet]]

        # The successor can sit on another clock leaf that the clock reaches
        # later at FF, which left the first links 0.3 to 7.5 ps of hold at
        # sign-off. Each link out of a new flop runs through a hold cell.
        incr scan_links
        set hold [new_inst eco_sat_scan_hold$scan_links $::env(ECO_SCAN_HOLD_CELL)]
        connect_pin $hold A [plain_name [[$inst findITerm QN] getNet]]
        connect_pin $hold Y eco_sat_scan_link$scan_links
        connect_pin $next SI eco_sat_scan_link$scan_links
        lappend scan_holds $hold
        dict set chains $chain [linsert $names [expr {$position + 1}] [plain_name $inst]]
        lappend stitched [format "%s chain %d after %s, %.1f um" [plain_name $inst] $chain $best_name \
            [expr {double($best_distance) / $::dbu}]]
        break
    }
}
foreach line $stitched { puts "13_saturation: scan $line" }
place_near $scan_holds

# ------------------------------------------------------------------------------
# Isolation of new loads on start nets
# ------------------------------------------------------------------------------

# A start net that gained loads of new cells gets one small buffer beside its
# driver, which carries all of them, so that 1.1's paths through the net see
# one pin more and almost no wire. Scan and clock pins are left on the net:
# a new flop only takes over the scan input of its successor, and its clock
# is handled with the leaves.
proc port_buffer {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    return [expr {[llength [[$input getNet] getBTerms]] > 0}]
}

set isolated {}
foreach name [lsort [dict keys $touched]] {
    if {![dict exists $start_nets $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver NULL
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![dict exists $start [[$iterm getInst] getName]]
                  && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength $new_loads] == 0} continue

    set number [expr {[llength $isolated] + 1}]
    set port [port_buffer $driver]
    set inverters {}
    if {$port} {
        foreach iterm $new_loads {
            set inst [$iterm getInst]
            if {[string match INV* [[$inst getMaster] getName]]} { lappend inverters $iterm }
        }
    }

    # On a port net that new inverters read, the isolating cell is itself an
    # inverter and takes their place, since the new paths from a data port
    # have to be as short as 1.1's single gate to the register. The other new
    # loads then get the true value through one more inverter.
    if {[llength $inverters]} {
        set buffer [new_inst eco_sat_iso$number $::env(ECO_PORT_ISOLATION_INVERTER)]
        connect_pin $buffer A [plain_name $net]
        connect_pin $buffer Y eco_sat_iso_net$number
        foreach iterm $inverters {
            set inverter [$iterm getInst]
            set output [[$inverter findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inverter} {
                    connect_pin [$load getInst] [[$load getMTerm] getName] eco_sat_iso_net$number
                }
            }
            dict set touched [$output getName] 1
            dict unset insts_by_name [plain_name $inverter]
            set position [lsearch -exact $added $inverter]
            set added [lreplace $added $position $position]
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $output
        }
        set others {}
        foreach iterm $new_loads {
            if {$iterm ni $inverters} { lappend others $iterm }
        }
        if {[llength $others]} {
            set restore [new_inst eco_sat_iso${number}_true $::env(ECO_PORT_ISOLATION_INVERTER)]
            connect_pin $restore A eco_sat_iso_net$number
            connect_pin $restore Y eco_sat_iso_true$number
            foreach iterm $others {
                connect_pin [$iterm getInst] [[$iterm getMTerm] getName] eco_sat_iso_true$number
            }
            $restore setLocation {*}[$driver getLocation]
            $restore setPlacementStatus PLACED
        }
    } else {
        set buffer [new_inst eco_sat_iso$number \
            $::env([expr {$port ? "ECO_PORT_ISOLATION_BUFFER" : "ECO_ISOLATION_BUFFER"}])]
        connect_pin $buffer A [plain_name $net]
        connect_pin $buffer Y eco_sat_iso_net$number
        foreach iterm $new_loads {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] eco_sat_iso_net$number
        }
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend isolated $buffer
    puts [format "13_saturation: isolation %-14s after %-26s %d new loads, %d inverters folded" [plain_name $net] \
        "[plain_name $driver] ([[$driver getMaster] getName])" [llength $new_loads] [llength $inverters]]
}
puts "13_saturation: [llength $isolated] start nets isolated"

# New gates that feed pclk registers take the lowest threshold. Their paths
# start at APB ports, whose 1.1 arcs run through one or two gates.
proc faster_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} { return NULL }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} { return NULL }
    return $faster
}

set pclk_ends {}
foreach flop $eco_flops {
    lassign $flop name clock
    if {$clock eq "pclk"} { lappend pclk_ends [dict get $insts_by_name $name] }
}
foreach rewire $eco_rewired {
    if {[string match u_apb.* [lindex $rewire 0]]} {
        lappend pclk_ends [dict get $insts_by_name [lindex $rewire 0]]
    }
}
set fast_cells 0
set seen [dict create]
set nets {}
foreach inst $pclk_ends { lappend nets [[$inst findITerm D] getNet] }
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match eco_sat_* [plain_name $inst]] || [string match SDF* [[$inst getMaster] getName]]} continue
        set faster [faster_master [$inst getMaster]]
        if {$faster ne "NULL"} {
            $inst swapMaster $faster
            incr fast_cells
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend nets [$input getNet] }
        }
    }
}
puts "13_saturation: $fast_cells new pclk cells at the lowest threshold"

set channel [open $::result_dir/scan_chains.tsv w]
puts $channel "chain\tclock\tposition\tinstance"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $channel "$chain\t[dict get $chain_clock $chain]\t$position\t$name"
        incr position
    }
}
close $channel

detailed_placement
puts "13_saturation: [llength $added] cells added"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

proc route_round {tag} {
    dict for {name flag} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "13_saturation: $tag [dict size $::touched] nets rerouted"
    detailed_route -output_drc $::report_dir/13_saturation_${tag}_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    read_routed_parasitics 13_saturation_$tag
}

route_round edit
set rerouted [dict keys $touched]
report_worst edit

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Start cells keep their masters in the timer's repair, which may only add
# buffers and size the new cells. Setup misses on start cells are mended
# afterwards by threshold swaps of the same width.
proc swap_thresholds {target} {
    set swaps 0
    for {set round 0} {$round < 20} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                       -slack_max $target]
        if {[llength $paths] == 0} break
        set changed 0
        foreach path $paths {
            foreach point [[$path path] pins] {
                set inst [[sta::sta_to_db_pin $point] getInst]
                if {$inst eq "NULL"} continue
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
                set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
                if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} continue
                if {[string match SDF* $master] || [string match ICG* $master]} continue
                $inst swapMaster $faster
                incr changed
            }
        }
        if {$changed == 0} break
        incr swaps $changed
    }
    return $swaps
}

set fails [expr {[dict get $worst edit slow max] < $::env(SETUP_MARGIN) \
                 || [dict get $worst edit fast min] < $::env(HOLD_MARGIN)}]
set swapped 0
if {$fails} {
    set before_repair [dict create]
    foreach inst [$block getInsts] { dict set before_repair [$inst getName] [[$inst getMaster] getName] }
    set_dont_touch [get_cells -filter "name != eco_sat_*" *]
    remove_fillers
    global_route -start_incremental
    read_spef $::result_dir/13_saturation_edit.spef
    set touched [dict create]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves -skip_last_gasp \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_last_gasp
    unset_dont_touch [get_cells *]
    set swapped [swap_thresholds $::env(SETUP_MARGIN)]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [[$inst getMaster] getName]} continue
        if {![dict exists $start $name] && ![dict exists $before_repair $name]} { lappend added $inst }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] 1
        }
    }
    detailed_placement
    route_round repair
    set rerouted [lsort -unique [concat $rerouted [dict keys $touched]]]
    report_worst repair
}
puts "13_saturation: $swapped threshold swaps"

# ------------------------------------------------------------------------------
# Port arcs of 1.1
# ------------------------------------------------------------------------------

# The new loads still slow 1.1's port paths by a few ps. Each round takes
# the port path, long or short, that slowed most, tries a threshold swap of
# every start cell on it, and keeps the one that leaves the least excess over
# all watched ports and corners, if that is less than before and no other
# port path moves beyond the limit.

# Port buffers are left alone: their delay follows the input transition,
# which the models tabulate and this timer sees at one value only.
proc at_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

proc path_cells {key} {
    lassign $key name side edge scene
    if {$name eq "pclk"} {
        set registers [all_registers -rise_clock pclk]
        set paths [find_timing_paths -from $registers -to $registers -path_delay max -scenes $scene]
    } elseif {[get_property [get_ports $name] direction] eq "input"} {
        set paths [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side -scenes $scene]
    } else {
        set paths [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side -scenes $scene]
    }
    set cells {}
    foreach point [[[lindex $paths 0] path] pins] {
        set pin [sta::sta_to_db_pin $point]
        if {$pin eq "NULL"} continue
        set inst [$pin getInst]
        if {![dict exists $::start [$inst getName]] || $inst in $cells || [at_port $inst]} continue
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} continue
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master]} { lappend cells $inst }
    }
    return $cells
}

proc one_slack {key} {
    if {[lindex $key 0] eq "pclk"} { return [dict get [port_slacks] $key] }
    lassign $key name side edge scene
    set way [expr {[get_property [get_ports $name] direction] eq "input" ? "from" : "to"}]
    set paths [find_timing_paths -${edge}_$way [get_ports $name] -path_delay $side -scenes $scene]
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set arc_swaps {}
set tried [dict create]
set losses [port_losses [port_slacks]]
set cost [arc_cost $losses]
for {set round 0} {$round < $::env(ECO_ARC_ROUNDS)} {incr round} {
    set target ""
    set target_loss 0
    dict for {key loss} $losses {
        set slower [expr {[lindex $key 1] eq "min" ? -$loss : $loss}]
        if {$slower > $::env(ECO_ARC_SLACK) && ![dict exists $tried $key] && $slower > $target_loss} {
            set target $key
            set target_loss $slower
        }
    }
    if {$target eq ""} break
    set loss $target_loss
    set now [one_slack $target]
    set best ""
    foreach inst [path_cells $target] {
        set master [$inst getMaster]
        regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
        if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} continue
        $inst swapMaster $faster
        set gain [expr {abs([one_slack $target] - $now)}]
        set trial [port_losses [port_slacks]]
        set trial_cost [arc_cost $trial]
        $inst swapMaster $master
        if {$gain > 0.5 && [harmless $losses $trial] && ($best eq "" || $trial_cost < [lindex $best 4])} {
            set best [list $inst $master $faster $gain $trial_cost $trial]
        }
    }
    dict set tried $target 1
    if {$best eq ""} continue
    lassign $best inst master faster gain trial_cost trial
    if {$trial_cost >= $cost} continue
    $inst swapMaster $faster
    set losses $trial
    set cost $trial_cost
    lappend arc_swaps [plain_name $inst]
    dict unset tried $target
    puts [format "13_saturation: arc swap %-16s %s -> %s for %s, %.1f ps back of %.1f, excess %.1f" \
        [plain_name $inst] [$master getName] [$faster getName] $target $gain $loss $cost]
}
set lines {}
dict for {key loss} $losses {
    if {abs($loss) > 1.0} { lappend lines [format "%-14s %-4s %-6s %-5s %+7.1f ps" {*}$key [expr {-$loss}]] }
}
set channel [open $report_dir/13_saturation_port_slack.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines { puts "13_saturation: port slack change $line" }
puts "13_saturation: [llength $arc_swaps] threshold swaps for port arcs"

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A start cell may change its threshold only, and never its place.
set moved {}
set resized {}
set removed {}
dict for {name record} $start {
    lassign $record master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match *FILLER* $master]} { lappend removed $name }
        continue
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
        if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
            error "13_saturation: $name changed its footprint"
        }
    }
}
set new_cells 0
set channel [open $report_dir/13_saturation_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match *FILLER* [[$inst getMaster] getName]]} {
        incr new_cells
        puts $channel [$inst getName]
    }
}
close $channel
puts "13_saturation: cells added $new_cells, start cells resized [llength $resized], moved [llength $moved],\
      removed [llength $removed], nets rerouted [llength $rerouted]"
if {[llength $moved] || [llength $removed]} {
    error "13_saturation: start cells moved ([lrange $moved 0 4]) or removed ([lrange $removed 0 4])"
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

save_checkpoint 13_saturation
write_verilog -remove_cells $::env(NETLIST_SKIP_CELLS) $::result_dir/13_saturation.v

drt::check_drc -output_file $report_dir/13_saturation_drc_check.rpt
set markers 0
set channel [open $report_dir/13_saturation_drc_check.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $channel
puts "13_saturation: router DRC markers $markers"

read_routed_parasitics 13_saturation
report_worst after
report_selects after
puts "13_saturation: run time [expr {[clock seconds] - $started}] s"
source $::env(FLOW_DIR)/reports.tcl
report_stage 13_saturation
