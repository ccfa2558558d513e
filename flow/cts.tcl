# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, macro clock pins and timing repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 7_place
free_scan_enable

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report_dir $::result_dir/reports
file mkdir $report_dir

proc plain_name {object} { string map {\\ ""} [$object getName] }

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------

# Every macro clock pin is driven by a clock gate of its own, whose clock
# input is on the idle gate's output net. The gates' clock inputs leave that
# net while the tree is built, so that the tree builder neither buffers them
# as a macro tree nor balances the macros with the registers, and join the
# register tree below the same net afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set pin_name "[plain_name $inst]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            error "cts: $pin_name is not driven by a gate of its own"
        }
        set gate NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "NULL"} { error "cts: $pin_name is not driven by a clock gate" }
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] eq "NULL"} {
            error "cts: clock gate [plain_name $gate] of $pin_name has no clock"
        }
        lappend macro_gates [list $gate $iterm [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }
}
if {[llength $macro_gates] != $::env(MACRO_CLOCK_PINS)} {
    error "cts: found [llength $macro_gates] macro clock gates, not $::env(MACRO_CLOCK_PINS)"
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -max_skew $::env(CLOCK_MAX_SKEW) \
    -no_inverters

report_cts -out_file $report_dir/8_cts_tree.txt

# ------------------------------------------------------------------------------
# Macro clock gates on the register tree
# ------------------------------------------------------------------------------

# A leaf net qualifies for a gate when buffers alone lead back from it to the
# net that the gate's clock input had.
proc leaf_root {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "CLK" \
                && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} continue
    lappend leaves [list $inst $net]
}
set roots [lsort -unique [lmap entry $macro_gates { lindex $entry 2 }]]
foreach root $roots {
    set qualified {}
    foreach leaf $leaves {
        if {[leaf_root [lindex $leaf 1] $root]} { lappend qualified $leaf }
    }
    if {![llength $qualified]} { error "cts: no leaf net below $root found" }
    dict set root_leaves $root $qualified
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro gate takes the place of a hang buffer: it is driven from the net
# that feeds the nearest leaf buffer, one level above the registers, and
# stands beside its macro clock pin.
set hung {}
foreach entry $macro_gates {
    lassign $entry gate iterm root
    lassign [pin_center $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $root_leaves $root] {
        lassign $leaf inst net
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best leaf_inst leaf_net
    set parent [[$leaf_inst findITerm A] getNet]
    [$gate findITerm CLK] connect $parent
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    [$iterm getNet] setSigType CLOCK
    lappend hung [format "%-40s %-5s %-28s %-44s %6.1f um" [plain_name [$iterm getInst]] \
        [[$iterm getMTerm] getName] [plain_name $parent] [plain_name $gate] [expr {$best_distance / double($dbu)}]]
}
detailed_placement
set channel [open $report_dir/8_cts_macro_pins.txt w]
puts $channel [join $hung "\n"]
close $channel

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
set_propagated_clock [all_clocks]

# Hold is met by delay cells, which the placement stages bar with the other
# fractional sizes.
unset_dont_use $::env(HOLD_CELLS)

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/reports.tcl
report_stage 8_cts

save_checkpoint 8_cts
