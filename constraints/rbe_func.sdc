# ------------------------------------------------------------------------------
# rbe_func.sdc    Functional mode constraints of the rbe macro
# ------------------------------------------------------------------------------
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 666   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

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

# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {n_tready s_tdata[*] s_tuser[*] s_tlast s_tvalid}]
set_load 10 [get_ports {prdata[*] pready pslverr irq scan_out[*]}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Chain ports, clk
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set chain_inputs  [get_ports {n_tdata[*] n_tuser[*] n_tlast n_tvalid s_tready}]
set chain_outputs [get_ports {n_tready s_tdata[*] s_tuser[*] s_tlast s_tvalid}]

set_input_delay  {*}$core -max 250 $chain_inputs
set_input_delay  {*}$core -min 0   $chain_inputs
set_output_delay {*}$core -max 250 $chain_outputs
set_output_delay {*}$core -min 0   $chain_outputs

# ------------------------------------------------------------------------------
# APB and interrupt, pclk
# ------------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]

set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# scan_in and scan_out are gated by scan_mode, so these budgets time no path here.
set core_scan_inputs  [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 5000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 5000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

set_input_delay  {*}$apb  -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb  -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb  -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and presetn are asynchronous. They reach the clear and set pins of the
# reset synchronizers and the gates that drop n_tready, s_tvalid and pready at
# once, so they get a bound of one core period and no hold check.
set_max_delay 666 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pready falls with presetn through the synchronizer's clear. The APB bridge is
# reset by the same presetn and samples pready only after the timed release.
set_false_path -from [get_ports presetn] -to [get_ports pready]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# clk and pclk are asynchronous. Each crossing is a two-flop synchronizer or
# data held under a request and acknowledge handshake, so its paths are bounded
# to one core period and take no hold check.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
