# ------------------------------------------------------------------------------
# setup.tcl    Kit views, corners and checkpoints of the layout flow
# ------------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set sdc_file   $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The SRAM macros have a typical view only, which serves both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {R L SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the grid analysis. These
# are the extraction rules' values.
proc load_checkpoint {name} {
    read_db $::result_dir/$name.odb
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# The layout times scan_en as a live input, so that it gets a buffer tree and
# the shift paths get hold repair. Sign-off holds it by the case analysis of
# each mode. Behind the clock tree its delay counts from the mean register
# clock arrival, as the other ports do, or every scan enable pin would take
# hold cells for the whole insertion delay.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
}

proc save_checkpoint {name} {
    write_db  $::result_dir/$name.odb
    write_def $::result_dir/$name.def
}

# Parasitics of the routed wires, kept as a SPEF beside the checkpoint. The
# timer takes them from the SPEF, which replaces any estimate of the session.
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::result_dir/$name.spef
    read_spef  $::result_dir/$name.spef
}
