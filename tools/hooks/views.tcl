# ============================================================================
# views.tcl : router timing settings for the timing views
# ============================================================================

# Inputs of one gate that carry the same net are timed one at a time, as the
# sign-off timer does. The router's default counts them as switching together,
# which put 10.9 ps of setup at SS on ring_out_ready into the cluster view.
set_joint_inputs 0
