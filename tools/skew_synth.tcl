# ------------------------------------------------------------------------------
# skew_synth.tcl    Synthesis of the APB unit for the skew bench
# ------------------------------------------------------------------------------
# gatesyn tools/skew_synth.tcl NETLIST SDC RTL_FILES..

lassign $argv netlist sdc_file
set rtl_files [lrange $argv 2 end]
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(SKEW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Each RTL register stays one flop of the same polarity, so that the bench
# can give every register its own delay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top rbe_apb {*}$rtl_files
link_design rbe_apb
read_sdc $sdc_file
synthesize

write_netlist -flat $netlist
report_cell_usage -flat > [file rootname $netlist].cells.txt
