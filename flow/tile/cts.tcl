# ============================================================================
# cts.tcl : tile clock tree and post-tree timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
open_stage_corners {SS FF}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# ============================================================================
# Clock tree
# ============================================================================

# One tree over every flop, port registers included, with the gated branches
# balanced against the free-running ones. Each SRAM hangs alone on its
# wrapper gate, so the macro pins are balanced with the flops through them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only -clone_clock_gates

# Port budgets follow the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_tree cts_tree

# ============================================================================
# Post-tree repair
# ============================================================================

repair_design_ports_free scan_en
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
save_stage cts
