# ============================================================================
# eco.tcl : tile timing ECO on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
set ::clock_tree_built 1
open_stage_corners {SS FF}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
remove_fillers

for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round {SS FF} $eco_setup_margin_ps $eco_hold_margin_ps $slew_margin_pct $route_iterations
}

global_connect
check_placement -verbose
save_stage eco
