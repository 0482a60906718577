# ============================================================================
# scan.tcl : cluster scan flop swap
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
open_stage

set swapped [swap_scan_flops scan_en]
global_connect
puts "scan flops swapped: $swapped"

set report [open $build/reports/scan_swap.rpt w]
puts $report "swapped $swapped flops to scan flops"
foreach cell [get_cells -hierarchical -filter {ref_name =~ DFF*}] {
  puts $report "not swapped: [get_full_name $cell] ([get_property $cell ref_name])"
}
close $report

save_stage scan
