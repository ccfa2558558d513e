# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_checkpoint 11_final
set_propagated_clock [all_clocks]
free_scan_enable

set block [ord::get_db_block]
set report_dir $::result_dir/reports
file mkdir $report_dir

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

proc plain_name {object} { string map {\\ ""} [$object getName] }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own parasitics serve when they are newer than this database;
# otherwise the routed wires are extracted here.
proc read_parasitics {} {
    set spef_dir $::env(SIGNOFF_PARASITICS)
    set routed [file mtime $::result_dir/11_final.odb]
    foreach corner {SS FF} {
        set spef $spef_dir/$corner.spef
        if {![file exists $spef] || [file mtime $spef] < $routed} {
            read_routed_parasitics 11_final_eco
            return "extracted from the routed wires"
        }
    }
    foreach {scene corner} {slow SS fast FF} {
        read_spef -corner $scene $spef_dir/$corner.spef
    }
    return "of sign-off from $spef_dir"
}
puts "12_eco: parasitics [read_parasitics]"

# ------------------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set electrical 0
foreach kind {max_slew max_capacitance max_fanout} {
    with_output_to_variable text [list report_check_types -$kind -violators]
    incr electrical [regexp -all -line {\(VIOLATED\)} $text]
}
puts [format "12_eco: before setup %.1f ps, hold %.1f ps, electrical violations %d" $setup $hold $electrical]

# Hold is repaired up to its margin, which covers the difference between this
# extraction and sign-off's and the few ps that a column of instances loses.
set changed [expr {$setup < 0 || $hold < $::env(HOLD_MARGIN) || $electrical > 0}]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {$changed} {
    # Cells, their masters and nets before the repair, to find the touched nets
    set before [dict create]
    set nets_before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
        set names {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend names [$net getName] }
        }
        dict set nets_before [$inst getName] $names
    }

    # The cells on the ports keep their size. A hold fix that slows one of them
    # takes from an input path whose budget the constraints fix, and the
    # hold paths behind it can take their delay further in.
    set port_cells {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            lappend port_cells [plain_name [$iterm getInst]]
        }
    }
    set_dont_touch [get_cells $port_cells]

    # The incremental session drops the parasitics, so they are read again.
    remove_fillers
    global_route -start_incremental
    read_parasitics
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

    # Hold buffers may spend setup slack only down to the setup margin, which
    # the routing of the new cells takes back in part.
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
    unset_dont_touch [get_cells $port_cells]

    # Only new and resized cells move while they are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net on a new, resized or removed cell are drawn again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name master} $before {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net_name [dict get $nets_before $name] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} { dict set touched $net_name $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "12_eco: [dict size $touched] nets touched"

    detailed_route -output_drc $report_dir/12_eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
} else {
    puts "12_eco: nothing fails, the routed database passes on unchanged"
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

save_checkpoint 12_eco
write_verilog -remove_cells $::env(NETLIST_SKIP_CELLS) $::result_dir/12_eco.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/12_eco_drc_check.rpt
set markers 0
set channel [open $report_dir/12_eco_drc_check.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $channel
puts "12_eco: router DRC markers $markers"

report_wire_length -summary -detailed_route > $report_dir/12_eco_wire.txt
if {$changed} {
    read_routed_parasitics 12_eco
}
source $::env(FLOW_DIR)/reports.tcl
report_stage 12_eco
