# ============================================================================
# cts.tcl : cluster clock trees and post-tree timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
open_stage_corners {SS FF}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Repair would otherwise buffer every net into or over the tiles against
# crosstalk, which no limit asks for, and overflow the spine
source $::env(TOOL_HOOKS)/cluster_repair.tcl

# ============================================================================
# Port registers
# ============================================================================

# Global placement spreads the channel and ring port registers toward their
# logic, over 100 um from the pins. They are put back beside their pins
# before the tree, and the paths behind them are repaired after it.
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/ports.tcl
place_port_registers $port_register_ports $port_register_inset $port_register_depth $port_register_most
buffer_bare_ports $port_buffer_cell {core_clk ring_clk}
set_opt_config -keep_port_buffers 1
detailed_placement
check_placement -verbose

# ============================================================================
# Clock trees
# ============================================================================

# Each tile's core_clk pin is a sink whose insertion delay comes from the
# tile's timing view, so the tree reaches the pin that much earlier than the
# top's own flops. The always-on branch ahead of the cluster gate is padded to
# the same arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only -clone_clock_gates

# Port budgets follow the tree's mean arrival, so the SDC is read again once
# the tree's wires are estimated
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_clock_tree cts_tree
report_tile_pins cts_tree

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
