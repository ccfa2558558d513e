# ------------------------------------------------------------------------------
# slack_groups.tcl    Setup endpoints of a stage below a slack
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# Clocks are ideal before the tree stage and propagated from it on
set ::clock_tree_built [expr {[scan $::env(GROUP_STAGE) %d stage] == 1 && $stage >= 8}]
load_checkpoint $::env(GROUP_STAGE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {[file exists $::result_dir/$::env(GROUP_STAGE).spef]} {
    read_spef $::result_dir/$::env(GROUP_STAGE).spef
} else {
    estimate_parasitics -placement
}

report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$::env(GROUP_SLACK_PS) + 0.0}] -format end > $::env(GROUP_OUT)
report_wns -max -digits 1
report_tns -max -digits 1
