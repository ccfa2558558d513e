# ------------------------------------------------------------------------------
# place.tcl    Timing-driven placement, repair and legalization
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 6_scan_stitch
free_scan_enable

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

set report_dir $::result_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Each buffer starts at its pin, so the short budgets of the chain ports are
# spent on the wire to the registers rather than on a detour to the buffer.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over inputs under case analysis (scan_mode) and outputs
# that are constant in this mode (scan_out), though both switch in shift mode.
proc port_buffered {bterm} {
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { return 0 }
    set master [[[lindex $loads 0] getInst] getMaster]
    get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Timing repair rebuffers a live port net from the port itself and drops its
# buffer (scan_en), so every net between a port and its buffer is held.
set case_buffers 0
foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {[$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    if {![llength [$net getITerms]]} continue
    if {![port_buffered $bterm]} {
        set box [$bterm getBBox]
        set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set label port_[regsub -all {\W} $name _]
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -location $pin \
            -buffer_name $label -net_name $label
        incr case_buffers
    }
    set_dont_touch [get_nets [[$bterm getNet] getName]]
}
puts "place: $case_buffers port buffers under case analysis"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_design_area > $report_dir/7_place_area.txt
# Setup is worst at the slow corner, so these figures are the SS ones.
report_wns -max -digits 1 > $report_dir/7_place_wns.txt
report_tns -max -digits 1 > $report_dir/7_place_tns.txt
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $report_dir/7_place_ends.txt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/7_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_place_electrical.txt
report_net -connections scan_en > $report_dir/7_place_scan_en.txt
report_cell_usage > $report_dir/7_place_cells.txt

set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {[llength [$net getITerms]] && ![port_buffered $bterm]} { lappend unbuffered [$bterm getName] }
}
puts "place: ports without a buffer [llength $unbuffered] $unbuffered"

# Routability on a copy, which the placement keeps
set routable [check_routability -allow_congestion -report_file $report_dir/7_place_congestion.rpt]
puts "place: routable $routable"

save_checkpoint 7_place
