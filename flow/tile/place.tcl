# ============================================================================
# place.tcl : tile placement, scan stitching and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
open_stage

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ============================================================================
# First placement and scan stitching
# ============================================================================

global_placement -density $place_density

set lengths [stitch_chains [scan_flops] $scan_chains $scan_port_offset $scan_max_flops \
  $synchronizer_first [to_dbu $scan_band_height]]
set chain_report [open $build/reports/scan_chains.rpt w]
set port $scan_port_offset
foreach length $lengths {
  puts $chain_report [format "chain %2d  %5d flops" $port $length]
  incr port
}
close $chain_report
puts [exec cat $build/reports/scan_chains.rpt]

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

# Spares join after the chains are stitched, so that none is on a chain
insert_spares $spare_prefix $spare_pitch $spare_bin_cells $spare_reach $spare_mix $spare_tie_cell

estimate_parasitics -placement
report_stage global_place

repair_with_ports_free scan_en
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place $setup_goal_ps
save_stage place
write_verilog $build/place.v
