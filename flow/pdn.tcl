# ------------------------------------------------------------------------------
# pdn.tcl    Supply rails, M8 and M9 mesh and macro straps
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# VSS rails lie at even multiples of the row height above the core origin and
# VDD rails at odd ones. The M8 pitch is a whole number of rail pairs and the
# two nets stand an odd number of rows apart, so every M8 strap lies over a
# rail of its own net. Thin M5 straps under the M9 straps pick up every rail,
# so the stacks from M5 to M9 stand only at the nodes of the mesh.
set row_height 0.27
set mesh_width $::env(MESH_WIDTH)
set m8_pitch [expr {$::env(MESH_M8_ROWS) * $row_height}]
set m8_gap   [expr {($::env(MESH_M8_ROWS) / 2) * $row_height}]
if {($::env(MESH_M8_ROWS) / 2) % 2 == 0} { error "pdn: MESH_M8_ROWS/2 must be odd" }
set m8_offset [expr {$::env(MESH_M8_FIRST_RAIL) * $row_height - $mesh_width / 2.0}]
set m9_pitch  $::env(MESH_M9_PITCH)
set m9_offset [expr {$m9_pitch / 4.0}]
set rail_strap $::env(RAIL_STRAP_WIDTH)

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2.0 - $rail_strap}] -offset [expr {$m9_offset + ($mesh_width - $rail_strap) / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch \
    -spacing [expr {$m8_gap - $mesh_width}] -offset $m8_offset -starts_with POWER

# The M9 straps run to the north and south die edges, so that each meets the
# strap of its net in the instances above and below by abutment.
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2.0 - $mesh_width}] -offset $m9_offset -extend_to_boundary

# M6 may be at most 0.64 um across its routing direction, and a stack under
# a 1.96 um M8 strap would otherwise fill the crossing with 25 rows of cuts.
# Eight rows at the 0.078 um cut pitch keep each M6 pad to 0.60 um.
set stack_rows 8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(CUT_PITCH_M6_M7) -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(CUT_PITCH_M8_M9)

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# M5 straps cross the M4 supply pins of every macro and rise to the M8 mesh.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} \
    -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
    -spacing [expr {$::env(MACRO_STRAP_PITCH) / 2.0 - $::env(MACRO_STRAP_WIDTH)}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $::env(CUT_PITCH_M6_M7) -max_rows $stack_rows

pdngen

# ------------------------------------------------------------------------------
# Rail pick-ups at row ends
# ------------------------------------------------------------------------------

# Rows cut by a macro or by the chain column end between the regular M5
# straps, and a cell at such an end was fed through up to 6 um of M1 rail.
# Each row end away from the core edge gets a strap of every net that has
# none within reach inside the row. The straps run the core height, so one
# pair serves every row ending at that x. The regular straps are read from the
# grid as built, and the grid is then built again with the pick-ups.
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set reach $::env(RAIL_PICKUP_REACH)
set pickup_step [expr {2 * $rail_strap}]

set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    if {$lx > $core_lx + 0.01} { lappend row_ends [list $lx 1] }
    if {$ux < $core_ux - 0.01} { lappend row_ends [list $ux -1] }
}
set row_ends [lsort -unique $row_ends]

set strap_centers [dict create VDD {} VSS {}]
set rail_strap_dbu [expr {round($rail_strap * $dbu)}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box getDX] != $rail_strap_dbu} continue
            dict lappend strap_centers $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    dict set strap_centers $net [lsort -real -unique [dict get $strap_centers $net]]
}

set pickups 0
foreach end $row_ends {
    lassign $end x_end inward
    set slot 1
    foreach net {VSS VDD} {
        set covered 0
        foreach x [dict get $strap_centers $net] {
            set depth [expr {($x - $x_end) * $inward}]
            if {$depth > $rail_strap / 2.0 && $depth <= $reach} { set covered 1 }
        }
        if {$covered} continue
        set center [expr {$x_end + $inward * $slot * $pickup_step}]
        add_pdn_stripe -grid core -layer M5 -width $rail_strap -nets $net -number_of_straps 1 \
            -pitch [expr {4 * $rail_strap}] -spacing $rail_strap -offset [expr {$center - $rail_strap / 2.0 - $core_lx}]
        dict lappend strap_centers $net $center
        incr slot 2
        incr pickups
    }
}
puts "pdn: [llength $row_ends] row ends, $pickups rail pick-up straps"

pdngen -ripup
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_checkpoint 3_pdn
