# ============================================================================
# cluster_repair.tcl : router settings for repair at the cluster
# ============================================================================

# No crosstalk buffering: no limit asks for it, and it overflowed the spine
set_signoff_parts -noise_cures 0
