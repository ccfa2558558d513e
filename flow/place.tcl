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

# Routability on a copy, which the placement keeps
set routable [check_routability -allow_congestion -report_file $report_dir/7_place_congestion.rpt]
puts "place: routable $routable"

save_checkpoint 7_place
