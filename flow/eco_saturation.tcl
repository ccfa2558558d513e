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

read_routed_parasitics 12_eco_start
report_worst before
report_selects before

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

set flop_master $::env(ECO_FLOP)
set flops {}
foreach flop $eco_flops {
    lassign $flop name clock data output
    set inst [new_inst $name $flop_master]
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
