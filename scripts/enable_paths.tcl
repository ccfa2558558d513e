# ------------------------------------------------------------------------------
# enable_paths.tcl    Setup slack of the macro chip-enable paths
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)

foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $::env(CHECK_NETLIST)
link_design rbe
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Enable pins
# ------------------------------------------------------------------------------

# The enables of each macro port: ce_in on the single-port macros, wen_in and
# ren_in on the register file. A macro clock gate would be timed against these
# terms, each at its own gate's clock pin.
set channel [open $::env(CHECK_OUT) w]
foreach pin [get_pins -hierarchical {*/ce_in */wen_in */ren_in}] {
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $path]} {
        puts $channel "[get_full_name $pin] unconstrained"
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $channel [format "%-40s %8.1f  %s" [get_full_name $pin] [expr {$slack}] $start]
}
close $channel
puts "enable_paths: [llength [get_pins -hierarchical {*/ce_in */wen_in */ren_in}]] pins"
