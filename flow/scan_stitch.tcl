# ------------------------------------------------------------------------------
# scan_stitch.tcl    Stitch the scan chains by placement
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 5_global

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_link_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Chain ends and members
# ------------------------------------------------------------------------------

set heads [dict create]
set tails [dict create]
set members [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_scan\.scan_in_retime\[(\d+)\]} $name -> chain]} {
        dict set heads $chain $inst
    } elseif {[regexp {^u_scan\.scan_out_retime\[(\d+)\]} $name -> chain]} {
        dict set tails $chain $inst
    } elseif {[string match SDFH* $master]} {
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $members $root]} { error "scan_stitch: $name is clocked from '$root'" }
        dict lappend members $root $inst
    }
}

set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $heads $chain] || ![dict exists $tails $chain]} {
        error "scan_stitch: chain $chain has no retiming flops"
    }
    if {![string match SDFL* [[[dict get $tails $chain] getMaster] getName]]} {
        error "scan_stitch: the tail of chain $chain is no scan flip-flop"
    }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# A serpentine over bands of rows, east in even bands and west in odd ones,
# cut into consecutive pieces of equal length.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc split_even {insts parts} {
    set count [llength $insts]
    set pieces {}
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($count * ($part + 1)) / $parts}]
        lappend pieces [lrange $insts $start [expr {$end - 1}]]
        set start $end
    }
    return $pieces
}

set core_chains [expr {$chain_count - 1}]
set chains [split_even [serpentine [dict get $members clk]] $core_chains]
lappend chains [serpentine [dict get $members pclk]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Each scan flip-flop has only QN, so every link inverts.
set report [open $::result_dir/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [dict get $heads $chain]
    set tail [dict get $tails $chain]
    set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
    set previous $head
    set position 0
    puts $report "$chain\t$clock\t$position\t[plain_name $head]"
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect [output_net $previous]
        set previous $inst
        incr position
        puts $report "$chain\t$clock\t$position\t[plain_name $inst]"
    }
    [$tail findITerm SI] connect [output_net $previous]
    incr position
    puts $report "$chain\t$clock\t$position\t[plain_name $tail]"
    lappend summary [format "chain %2d %-4s %5d flip-flops" $chain $clock [llength [lindex $chains $chain]]]
}
close $report
puts [join $summary "\n"]

save_checkpoint 6_scan_stitch
