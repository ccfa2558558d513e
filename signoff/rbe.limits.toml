# ------------------------------------------------------------------------------
# rbe.limits.toml    Specification limits of the rbe macro
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling of twice the planned 80,000 cells, because synthesis settings alone
# move the count by half. The planned size itself is checked by the project.
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power]
corner                     = "SS"
macro_mw.fakeram_256x64    = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 0.714

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Chain in, north edge
[[timing.port]]
name      = "n_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Chain out, south edge
[[timing.port]]
name      = "s_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# APB, clocks, resets and interrupt, west edge
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan, west edge. The tester drives and strobes the scan ports 3.5 ns to
# 5.0 ns after a rising edge of the shift clock, so the minimum may be timed
# at 3.5 ns.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [3.5, 5.0]
output_ns = [3.5, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Functional ports carry no traffic in shift. They are held to half the shift
# period so that every port stays constrained.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Steady-state cycles per output pixel per lane, 64-channel 7x7 workload
[[goal]]
figure = "bench_lane_cycles_per_pixel"
max    = 512

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Set at RTL freeze: the area of the 3:2 die whose core the synthesized
# cells and the 17 macros fill to 63%. The outline itself is the floorplan's.
[[goal]]
figure = "die_area_um2"
max    = 39105
