# ============================================================================
# abstract.tcl : tile LEF abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# One corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
load_lefs
load_libraries $corner
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1

read_view_sdc $::env(SDC_FILE) $build/views.sdc
set_layer_values

# Parasitics of the level's extraction, which the hand-off also carries
set spef $::env(PARASITICS_DIR)/$corner.spef
if {![file exists $spef]} { error "no $corner parasitics: $spef" }
read_spef $spef
source $::env(TOOL_HOOKS)/views.tcl

# The clock insertion delay goes into the view, and the cluster's tree
# clocks each tile pin that much earlier
report_clock_latency -digits 1 > $build/reports/latency_$corner.rpt
puts [exec cat $build/reports/latency_$corner.rpt]

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build/${top_module}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
}
