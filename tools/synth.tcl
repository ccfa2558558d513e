# ------------------------------------------------------------------------------
# synth.tcl    Synthesis of the rbe macro with gatesyn
# ------------------------------------------------------------------------------
# gatesyn tools/synth.tcl RESULT_DIR SDC RTL_FILES..

lassign $argv result_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform  $::env(PLATFORM_DIR)
file mkdir $result_dir

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Cell libraries first, since the first sets the units (ps, fF). The macros'
# Liberty makes them black boxes.
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Fractional sizes are left out to ease routing. Scan flops come in after the
# floorplan, and DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL stays under its name and polarity, so the netlist
# pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top rbe {*}$rtl_files
link_design rbe

read_sdc -read_dir /opt/signoff $sdc_file

# Always-enabled clock gates are kept as written.
set_dont_touch [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_*"]

# A later release that patches the RTL builds its operators as 1.1 did, from
# 1.1's choices, so that its netlist can be proved against 1.1's layout.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -stages $result_dir/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $result_dir/stages
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $result_dir/rbe.v
report_choices            > $result_dir/choices.txt
report_results            > $result_dir/results.txt
report_cell_usage -flat   > $result_dir/cell_usage.txt
report_checks -path_count 20 > $result_dir/paths.txt
