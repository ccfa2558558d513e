# ------------------------------------------------------------------------------
# views.tcl    laypnr timer settings for the timing models
# ------------------------------------------------------------------------------

# laypnr times the inputs of a gate that share one net as switching together,
# and sta times each arc alone. The models are read by sta at the top, so they
# are written with each arc alone.
set_joint_inputs 0
