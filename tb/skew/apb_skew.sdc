# ------------------------------------------------------------------------------
# apb_skew.sdc    Clocks of the APB unit for the skew bench
# ------------------------------------------------------------------------------
# Times in ps.

create_clock -name clk  -period 666   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Crossings are bounded to one core period, as in functional mode
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
