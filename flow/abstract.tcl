# ------------------------------------------------------------------------------
# abstract.tcl    Abstract LEF of the routed macro
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

read_db $::env(VIEW_DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set digits [expr {int(ceil(log10($dbu)))}]

proc um {value} { format %.*f $::digits [expr {$value / double($::dbu)}] }
proc rect {box} { return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;" }

# write_abstract_lef lays its obstructions over the pins, which leaves no
# access to them, so the abstract is written here from the database.

# ------------------------------------------------------------------------------
# Signal pins as placed
# ------------------------------------------------------------------------------

set lines {}
set pin_boxes [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" \
        "    USE [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}] ;"
    foreach bpin [$bterm getBPins] {
        lappend lines "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend pin_boxes $layer $corners
            lappend lines "      LAYER $layer ;" "        [rect $corners]"
        }
        lappend lines "    END"
    }
    lappend lines "  END $name"
}

# ------------------------------------------------------------------------------
# Supply pins on the top grid layer
# ------------------------------------------------------------------------------

set strap_boxes [dict create]
foreach {net_name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    lappend lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
        "      LAYER $::env(VIEW_SUPPLY_LAYER) ;"
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(VIEW_SUPPLY_LAYER)} continue
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $strap_boxes $::env(VIEW_SUPPLY_LAYER)]
                    && $corners in [dict get $strap_boxes $::env(VIEW_SUPPLY_LAYER)]} continue
            dict lappend strap_boxes $::env(VIEW_SUPPLY_LAYER) $corners
            lappend lines "        [rect $corners]"
            incr straps
        }
    }
    if {!$straps} { error "abstract: $net_name has no strap on $::env(VIEW_SUPPLY_LAYER)" }
    lappend lines "    END" "  END $net_name"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Rectangles that cover the die but for the given cut-outs, in horizontal
# slabs, each slab merged with the one below when their spans agree.
proc cover {die holes} {
    lassign $die x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach hole $holes { lappend edges [lindex $hole 1] [lindex $hole 3] }
    set edges [lsort -integer -unique $edges]
    set open {}
    set done {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set low  [lindex $edges $i]
        set high [lindex $edges $i+1]
        set cuts {}
        foreach hole $holes {
            if {[lindex $hole 1] < $high && [lindex $hole 3] > $low} { lappend cuts [list [lindex $hole 0] [lindex $hole 2]] }
        }
        set spans {}
        set x $x0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut left right
            if {$left > $x} { lappend spans [list $x $left] }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x1} { lappend spans [list $x $x1] }
        set next {}
        foreach span $spans {
            set found [lsearch -exact -index 0 $open $span]
            if {$found >= 0} {
                lappend next [list $span [lindex $open $found 1]]
                set open [lreplace $open $found $found]
            } else {
                lappend next [list $span $low]
            }
        }
        foreach entry $open {
            lassign $entry span bottom
            lappend done [list [lindex $span 0] $bottom [lindex $span 1] $low]
        }
        set open $next
    }
    foreach entry $open {
        lassign $entry span bottom
        lappend done [list [lindex $span 0] $bottom [lindex $span 1] $y1]
    }
    return $done
}

# Each pin keeps a clearance of its layer's spacing on the sides that face
# the macro, so that it can be reached from the edge. On the supply layer the
# obstruction fills the space between the straps exactly, so that the chip
# router keeps off that layer over the macro without a blockage of its own.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lappend lines "  OBS"
foreach layer_name $::env(VIEW_OBSTRUCTION_LAYERS) {
    set clearance [[$tech findLayer $layer_name] getSpacing]
    set holes {}
    if {[dict exists $strap_boxes $layer_name]} {
        set holes [dict get $strap_boxes $layer_name]
    }
    if {[dict exists $pin_boxes $layer_name]} {
        foreach box [dict get $pin_boxes $layer_name] {
            lassign $box x0 y0 x1 y1
            set x0 [expr {$x0 <= [$die xMin] ? $x0 : $x0 - $clearance}]
            set y0 [expr {$y0 <= [$die yMin] ? $y0 : $y0 - $clearance}]
            set x1 [expr {$x1 >= [$die xMax] ? $x1 : $x1 + $clearance}]
            set y1 [expr {$y1 >= [$die yMax] ? $y1 : $y1 + $clearance}]
            lappend holes [list $x0 $y0 $x1 $y1]
        }
    }
    lappend lines "    LAYER $layer_name ;"
    foreach box [cover $die_box $holes] {
        lappend lines "      [rect $box]"
    }
}
lappend lines "  END"

# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

set channel [open $::env(VIEW_DIR)/rbe.lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO rbe\n  CLASS BLOCK ;\n  FOREIGN rbe 0 0 ;\n  ORIGIN 0 0 ;"
puts $channel "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $channel [join $lines "\n"]
puts $channel "END rbe\n\nEND LIBRARY"
close $channel
puts "abstract: [dict size $pin_boxes] pin layers, obstructions on $::env(VIEW_OBSTRUCTION_LAYERS)"
