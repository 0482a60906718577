# ============================================================================
# route.tcl : cluster global and detailed routing
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
set ::clock_tree_built 1
open_stage_corners {SS FF}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# Port budgets follow the mean clock arrival on these wires
read_sdc $::env(SDC_FILE)
report_corners global_route

global_route -start_incremental
repair_design_ports_free scan_en -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners global_route_repaired
report_tile_pins global_route

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit_s -verbose 1
check_wiring

save_stage route
