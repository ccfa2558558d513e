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
# Macro clock pins
# ------------------------------------------------------------------------------

# The macro clock pins leave the clock net while the tree is built, so that
# the tree builder does not give them a tree of their own, and join the
# register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "cts: [plain_name $inst]/[[$iterm getMTerm] getName] is not on clk"
        }
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
if {[llength $macro_pins] != $::env(MACRO_CLOCK_PINS)} {
    error "cts: found [llength $macro_pins] macro clock pins, not $::env(MACRO_CLOCK_PINS)"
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
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# A leaf net qualifies when buffers alone lead back from it to the clk port,
# so no clock gate lies between the port and a macro.
proc ungated_from {net root} {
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
    if {$registers == 0 || ![ungated_from $net clk]} continue
    lappend leaves [list $inst $net]
}
if {![llength $leaves]} { error "cts: no leaf net of the clk tree found" }

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro clock pin gets a buffer of its own, driven from the net that
# feeds the nearest leaf buffer. A macro clock pin loads as much as a leaf's
# registers, so it sits one level above them in the tree, beside that leaf.
set hung {}
set count 0
foreach iterm $macro_pins {
    lassign [pin_center $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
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
    $iterm connect $parent
    set macro_pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell [[$leaf_inst getMaster] getName] -load_pins $macro_pin \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_macro_$count -net_name clknet_macro_$count]
    [$iterm getNet] setSigType CLOCK
    lappend hung [format "%-40s %-5s %-28s %6.1f um" [plain_name [$iterm getInst]] \
        [[$iterm getMTerm] getName] [plain_name $parent] [expr {$best_distance / double($dbu)}]]
    incr count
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
