# ------------------------------------------------------------------------------
# rbe_shift.sdc    Scan shift mode constraints of the rbe macro
# ------------------------------------------------------------------------------
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their arcs take 10% and their
# setup checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds both scan controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts. Under scan_mode the
# reset pins drive every synchronous reset directly, which capture tests cover.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The tester drives scan_in and strobes scan_out 3.5 ns to 5.0 ns after a
# rising edge e. Each scan_in bit is captured by its falling-edge retiming flop
# 1.5 periods after e, and each strobe reads the bit launched at the falling
# edge just after e.
set core_controls    [get_ports {scan_en scan_mode}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_input  [get_ports {scan_in[15]}]
set apb_scan_output [get_ports {scan_out[15]}]

set_input_delay {*}$core -max 5000 $core_controls
set_input_delay {*}$core -min 0    $core_controls

# scan_in: setup at the 5.0 ns drive, hold at the 3.5 ns drive
set_input_delay {*}$core -max 5000 $core_scan_inputs
set_input_delay {*}$core -min 3500 $core_scan_inputs
set_input_delay {*}$apb  -max 5000 $apb_scan_input
set_input_delay {*}$apb  -min 3500 $apb_scan_input

# scan_out: setup at the 3.5 ns strobe. Under the two-cycle setup below the
# capture edge is e+2, 10 ns after e, so 6.5 ns before it is the earliest
# strobe. The hold check at e+1 then wants the bit launched after e to arrive
# no earlier than 1.5 ns after e, which is 1.5 ns stricter than the last strobe
# of the bit before it and is met by the half-period launch on its own.
set_output_delay {*}$core -max 6500 $core_scan_outputs
set_output_delay {*}$core -min 3500 $core_scan_outputs
set_output_delay {*}$apb  -max 6500 $apb_scan_output
set_output_delay {*}$apb  -min 3500 $apb_scan_output

# A scan_in bit driven after e is captured at the falling edge 1.5 periods
# later, and scan_out is strobed after the rising edge that follows its
# falling-edge launch, so both port paths span two half periods. Hold stays on
# the default edge, which is the window's other limit. The scan shift
# simulation runs both limits of the window on the stitched netlist.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 2 -to   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# No traffic in shift; each is held to half the shift period.
set chain_inputs  [get_ports {n_tdata[*] n_tuser[*] n_tlast n_tvalid s_tready}]
set chain_outputs [get_ports {n_tready s_tdata[*] s_tuser[*] s_tlast s_tvalid}]
set apb_inputs    [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs   [get_ports {prdata[*] pready pslverr irq}]

set_input_delay  {*}$core -max 2500 $chain_inputs
set_input_delay  {*}$core -min 0    $chain_inputs
set_output_delay {*}$core -max 2500 $chain_outputs
set_output_delay {*}$core -min 0    $chain_outputs

set_input_delay  {*}$apb  -max 2500 $apb_inputs
set_input_delay  {*}$apb  -min 0    $apb_inputs
set_output_delay {*}$apb  -max 2500 $apb_outputs
set_output_delay {*}$apb  -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# clk and pclk stay asynchronous in shift, since no chain holds both. Each
# crossing is a two-flop synchronizer or held data, so its paths are bounded to
# one core period of mode func and take no hold check.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
