# ------------------------------------------------------------------------------
# timing_load.tcl    Routed netlist and parasitics at one corner
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(TIMING_CORNER)

# Cell libraries of this corner
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The SRAM macros have a typical view only
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Every constraint of the project is written in ps
if {[sta::unit_scale_abbreviation time] ne "p"} {
    error "timing_load: time unit is [sta::unit_scale_abbreviation time]s, not ps"
}

# Routed design
read_verilog $::env(TIMING_NETLIST)
link_design rbe
read_spef $::env(TIMING_SPEF)

# Port delays of the committed constraints count from the mean register
# arrival, which the arrival helper measures only once this is set.
set ::clock_tree_built 1
