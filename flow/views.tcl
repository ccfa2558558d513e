# ------------------------------------------------------------------------------
# views.tcl    Liberty model of one mode and corner, and parasitics
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
set spef_dir $::env(VIEW_SPEF_DIR)

# ------------------------------------------------------------------------------
# Technology, cells and one corner
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Only this corner's libraries are loaded: with several, every model takes
# the slow clock-to-output. The SRAM macros have a typical view only.
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Routed database and parasitics
# ------------------------------------------------------------------------------

read_db $::env(VIEW_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The func session extracts and writes the SPEF, and the shift session reads
# that file back, so that both models and the hand-off see one extraction.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_dir/rbe_$corner.spef
}
read_spef $spef_dir/rbe_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The models are timed by sta at the top, so the layout tool's timer is set
# here to time each arc as sta does.
foreach file $::env(VIEW_TOOL_SETTINGS) {
    source $file
}

if {$mode eq "func"} {
    set library rbe_$corner
} else {
    set library rbe_${mode}_$corner
}
write_timing_model -library_name $library -cell_name rbe $view_dir/$library.lib
puts "views: $corner model of mode $mode written as $library.lib"
