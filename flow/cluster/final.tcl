# ============================================================================
# final.tcl : cluster fill, final timing and hand-off files
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/final.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
set ::clock_tree_built 1
open_stage_corners {SS FF}

# The router can leave a ring of wire on a net, which finish_route opens
finish_route
finish_layout $fill_cells
report_routed final
report_tile_pins final

save_stage final
write_verilog $build/final.v
write_sdc $build/final.sdc
