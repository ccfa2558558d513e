# ------------------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a layout checkpoint
# ------------------------------------------------------------------------------

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
