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
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2.0 - $mesh_width}] -offset $m9_offset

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

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_checkpoint 3_pdn
