# ------------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, rows, taps and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design rbe
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  asap7sc7p5t
set site_width 0.054
set row_height 0.27

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is frozen with the RTL, since eight instances stack in one
# column. Its rows are an even count, so both edges carry VSS, and 7.5 sites a
# row keep the core at exactly 3:2. The die height is a whole number of rows
# and of M4 tracks, so the rows and the west pins of every instance in the
# column fall on one grid.
set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
foreach {pitch name} {0.27 rows 0.048 "M4 tracks"} {
    set count [expr {$die_height / $pitch}]
    if {abs($count - round($count)) > 1e-6} {
        error [format "floorplan: the die height of %.3f um is %.3f %s, not a whole number" $die_height $count $name]
    }
}
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x [expr {($die_width - $core_width) / 2.0}]
set margin_y [expr {($die_height - $core_height) / 2.0}]
set row_count [expr {int(round($core_height / $row_height))}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A netlist that has outgrown the frozen core stops here rather than in
# placement.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_max [expr {$::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
if {$utilization > $utilization_max} {
    error [format "floorplan: the netlist does not fit the frozen outline, %.1f%% of the core against at most %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %d rows, %.1f%% used" \
    $cell_area $macro_area $core_width $core_height $row_count [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp -- $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

set banks [dict create]
foreach kind {lb_bank dwk_bank pww_bank res_bank} {
    dict set banks $kind [find_macro "${kind}\\\\?\\\[(\\d+)\\\\?\\\]"]
}
set pp_ram [dict values [find_macro {(pp_ram)}]]

set expected {lb_bank 8 dwk_bank 2 pww_bank 2 res_bank 4}
dict for {kind count} $expected {
    if {[dict size [dict get $banks $kind]] != $count} {
        error "floorplan: found [dict size [dict get $banks $kind]] of $count $kind macros"
    }
}
if {[llength $pp_ram] != 1} { error "floorplan: pp_ram not found" }

set macro_master [[dict get $banks lb_bank 0] getMaster]
set macro_width  [expr {[$macro_master getWidth]  / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel      $::env(MACRO_CHANNEL)
set halo         $::env(MACRO_HALO)

# Backs of neighbouring pairs keep the wide-metal spacing of M4 (72 nm)
# between their obstructions.
set back_gap 0.1

# Pairs stand with their pin edges facing a shared channel and their backs
# abutting the next pair. The two groups of two pairs sit flush with the west
# and east core edges, and the chain column between them takes the rest.
proc group_slots {start} {
    set slots {}
    set x $start
    for {set pair 0} {$pair < 2} {incr pair} {
        lappend slots $x
        set x [snap_up [expr {$x + $::macro_width + $::channel}] $::site_width]
        lappend slots $x
        set x [snap_up [expr {$x + $::macro_width + $::back_gap}] $::site_width]
    }
    list $slots [expr {$x - $start}]
}
lassign [group_slots $core_lx] west_slots group_width
set east_start [expr {$core_lx + [snap_down [expr {$core_width - $group_width}] $site_width]}]
lassign [group_slots $east_start] east_slots group_width
set slot_x [concat $west_slots $east_slots]
set chain_lx [expr {$core_lx + $group_width}]
set chain_ux $east_start
if {$chain_ux - $chain_lx < $::env(CHAIN_COLUMN_MIN)} {
    error [format "floorplan: chain column %.2f um is narrower than %s um" [expr {$chain_ux - $chain_lx}] $::env(CHAIN_COLUMN_MIN)]
}

# The north row is mirrored in y, so its pins land on M4 tracks only from
# every eighth row; the south row and pp_ram are not mirrored and need a
# row whose height is a whole number of tracks.
set m4_pitch  0.048
set m4_offset 0.012
proc on_track {y} {
    set tracks [expr {($y - $::m4_offset) / $::m4_pitch}]
    expr {abs($tracks - round($tracks)) < 1e-6}
}
set pin_y 0.012
set north_y [expr {$core_ly + [snap_down [expr {$core_height - $macro_height}] $row_height]}]
while {![on_track [expr {$north_y + $macro_height - $pin_y}]]} {
    set north_y [expr {$north_y - $row_height}]
}
set south_y $core_ly

# Slot order from west to east; the pin edge alternates east, west.
set north_slots [list {lb_bank 0} {lb_bank 1} {lb_bank 2} {lb_bank 3} {lb_bank 4} {lb_bank 5} {lb_bank 6} {lb_bank 7}]
set south_slots [list {res_bank 0} {res_bank 1} {dwk_bank 0} {dwk_bank 1} {pww_bank 0} {pww_bank 1} {res_bank 2} {res_bank 3}]

# North row clock pins face down (S, FS), south row clock pins face up (FN, N).
set orientations {north {R180 MX} south {MY R0}}

foreach {row y slots} [list north $north_y $north_slots south $south_y $south_slots] {
    for {set slot 0} {$slot < 8} {incr slot} {
        lassign [lindex $slots $slot] kind index
        set inst [dict get $banks $kind $index]
        set side [expr {$slot % 2}]
        place_macro -macro_name [$inst getName] -location [list [lindex $slot_x $slot] $y] \
            -orientation [lindex [dict get $orientations $row] $side] -exact
        $inst setPlacementStatus FIRM
    }
}

# pp_ram stands in the middle band west of the chain pins, its pins facing them.
set pp_master [$pp_ram getMaster]
set pp_width  [expr {[$pp_master getWidth]  / double($dbu)}]
set pp_height [expr {[$pp_master getHeight] / double($dbu)}]
set chain_center [expr {$die_width / 2.0}]
set band_ly [expr {$south_y + $macro_height}]
set band_uy $north_y
set pp_x [snap_down [expr {$chain_center - $::env(PP_RAM_OFFSET) - $pp_width}] $site_width]
set pp_y [expr {$core_ly + [snap [expr {($band_ly + $band_uy - $pp_height) / 2.0 - $core_ly}] $row_height]}]
while {![on_track [expr {$pp_y + $pin_y}]]} {
    set pp_y [expr {$pp_y - $row_height}]
}
place_macro -macro_name [$pp_ram getName] -location [list $pp_x $pp_y] -orientation MY -exact
$pp_ram setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# The tap insertion leaves row pieces under 14 um without a tap, as in the
# pair channels and at the row ends beside macros. Each such piece gets one.
set tap_lib_master [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_lib_master getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [$box xMin]
    set ux [$box xMax]
    set y  [$box yMin]
    set covered 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $lx && $x < $ux} { set covered 1; break }
        }
    }
    if {$covered} continue
    set sites [expr {([$row getSiteCount] - [$tap_lib_master getWidth] / [$row getSpacing]) / 2}]
    set tap [odb::dbInst_create $block $tap_lib_master "TAP_SHORT_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {$lx + $sites * [$row getSpacing]}] $y
    $tap setPlacementStatus FIRM
    incr added
}
puts "floorplan: added $added taps in short rows"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Chain ports on M5 at the north and south edges. Each south pin takes its
# north partner's x, width and layer, so stacked instances join by abutment.
set chain_pins {}
for {set bit 0} {$bit < 64} {incr bit} { lappend chain_pins "tdata\[$bit\]" }
for {set bit 0} {$bit < 8}  {incr bit} { lappend chain_pins "tuser\[$bit\]" }
lappend chain_pins tlast tvalid tready

set m5_pitch  0.048
set m5_offset 0.012
set chain_pitch [expr {$::env(CHAIN_PIN_TRACKS) * $m5_pitch}]
set chain_pin_size {0.024 0.192}
set first_x [expr {$chain_center - ([llength $chain_pins] - 1) * $chain_pitch / 2.0}]
set first_x [expr {$m5_offset + round(($first_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
set position 0
foreach pin $chain_pins {
    set x [expr {$first_x + $position * $chain_pitch}]
    place_pin -pin_name n_$pin -layer M5 -location [list $x [expr {$die_height - 0.096}]] -pin_size $chain_pin_size
    place_pin -pin_name s_$pin -layer M5 -location [list $x 0.096] -pin_size $chain_pin_size
    incr position
}

# West edge on M4: the APB above the core clock, the resets and scan below it,
# with clk at mid-height.
set above {pclk presetn psel penable pwrite pready pslverr irq}
for {set bit 0} {$bit < 12} {incr bit} { lappend above "paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend above "pwdata\[$bit\]" }
set below {rst_n scan_en scan_mode}
for {set bit 0} {$bit < 32} {incr bit} { lappend below "prdata\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend below "scan_in\[$bit\]" "scan_out\[$bit\]" }

set m4_pitch  0.048
set m4_offset 0.012
set band_half [expr {($band_uy - $band_ly) / 2.0 - $halo - 1.0}]
set most [expr {max([llength $above], [llength $below])}]
set west_tracks [expr {int(floor($band_half / $most / $m4_pitch))}]
if {$west_tracks < 4} { error "floorplan: west pins do not fit the middle band" }
set west_pitch [expr {min($west_tracks, $::env(WEST_PIN_TRACKS)) * $m4_pitch}]
set west_pin_size {0.192 0.024}
set mid_y [expr {$m4_offset + round(($die_height / 2.0 - $m4_offset) / $m4_pitch) * $m4_pitch}]

place_pin -pin_name clk -layer M4 -location [list 0.096 $mid_y] -pin_size $west_pin_size
set step 1
foreach pin $above {
    place_pin -pin_name $pin -layer M4 -location [list 0.096 [expr {$mid_y + $step * $west_pitch}]] -pin_size $west_pin_size
    incr step
}
set step 1
foreach pin $below {
    place_pin -pin_name $pin -layer M4 -location [list 0.096 [expr {$mid_y - $step * $west_pitch}]] -pin_size $west_pin_size
    incr step
}

save_checkpoint 2_floorplan
