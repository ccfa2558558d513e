# ------------------------------------------------------------------------------
# enable_paths.tcl    Setup slack of the macro and gate enables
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

# The enables of each macro port (ce_in on the single-port macros, wen_in and
# ren_in on the register file) and, where the layout has them, the enables
# of the macro clock gates and of the idle gate
proc worst_path {channel pin} {
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $path]} {
        puts $channel [format "%-56s %8s" [get_full_name $pin] unconstrained]
        return
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $channel [format "%-56s %8.1f  %s" [get_full_name $pin] $slack $start]
}

set channel [open $::env(CHECK_OUT) w]
set macro_enables [get_pins -hierarchical {*/ce_in */wen_in */ren_in}]
foreach pin $macro_enables { worst_path $channel $pin }
set gate_enables {}
foreach pin [get_pins -hierarchical */ENA] {
    set name [get_full_name $pin]
    if {[string match *u_sram.u_gate* $name] || [string match *pp_ram.u_*_gate* $name] || [string match *u_idle.u_gate* $name]} {
        lappend gate_enables $pin
        worst_path $channel $pin
    }
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

foreach pin [get_pins -hierarchical {*/clk */wclk */rclk}] {
    set cell [get_cells -of_objects $pin]
    if {![string match fake* [get_property $cell ref_name]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $channel [format "%-56s %8.1f  slew" [get_full_name $pin] $slew]
}
close $channel
puts "enable_paths: [llength $macro_enables] macro enables, [llength $gate_enables] gate enables"
