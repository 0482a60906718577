# ============================================================================
# abstract.tcl : cluster LEF abstract, timing view and SPEF
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl

# One corner a session, so that no view takes another corner's delays. The
# tiles are timed by their own views of the same corner.
set corner $::env(VIEW_CORNER)
load_lefs
load_libraries $corner
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1

# The view is written without the port driving cells, which the timer would
# otherwise fold into every arc of the view
set source_sdc [open $::env(SDC_FILE)]
set view_sdc [open $build/views.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "*set_driving_cell*" $line]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc
read_sdc $build/views.sdc
set_layer_values

# Parasitics
# The shared extraction of the level is taken when it is newer than the
# layout. Otherwise the stage extracts and keeps its SPEF beside the views,
# and times from that same file, so that the view and the handed-off SPEF
# agree. The hand-off picks its SPEF by the same rule.
set shared_spef $::env(PARASITICS_DIR)/$corner.spef
if {[file exists $shared_spef] && [file mtime $shared_spef] > [file mtime $::env(PREVIOUS_DB)]} {
  set spef $shared_spef
  file delete $build/$corner.spef
} else {
  set spef $build/$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
puts "parasitics $corner: $spef"

report_clock_latency -digits 1 > $build/reports/latency_$corner.rpt
puts [exec cat $build/reports/latency_$corner.rpt]

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build/${top_module}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
}
