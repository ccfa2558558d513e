# ------------------------------------------------------------------------------
# rbe_layout.sdc    Layout constraints of the rbe macro, mode func
# ------------------------------------------------------------------------------
# Times in ps, loads in fF.

source constraints/rbe_func.sdc

# ------------------------------------------------------------------------------
# Chain ports, clk
# ------------------------------------------------------------------------------

# A chain crossing runs from a register in one instance to a register in the
# instance abutted below or above it, within one period. With 20 ps of
# uncertainty and 60 ps of clock skew between instances, the two insides may
# take 586 ps together. The layout holds each inside to the period less an
# outside of 380 ps, so that any two instances meet at the boundary. The
# block budget of 250 ps each side stays the sign-off constraint.
set column [at_mean_arrival clk]

set_input_delay  {*}$column -max 380 [get_ports {n_tdata[*] n_tuser[*] n_tlast n_tvalid s_tready}]
set_output_delay {*}$column -max 380 [get_ports {n_tready s_tdata[*] s_tuser[*] s_tlast s_tvalid}]
