# ============================================================================
# fill.tcl : cluster fill and routed timing
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/final.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
set ::clock_tree_built 1
open_stage_corners {SS FF}

finish_layout $fill_cells
report_routed fill
report_tile_pins fill

save_stage fill
write_verilog $build/fill.v
write_sdc $build/fill.sdc
