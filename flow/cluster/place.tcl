# ============================================================================
# place.tcl : cluster placement, scan stitching and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
open_stage

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# ============================================================================
# First placement and scan stitching
# ============================================================================

global_placement -density $place_density

# Top flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [scan_flops] {
  switch -- [clock_source_port $inst] {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan flop [$inst getName] has no clock port" }
  }
}

# Every top core flop goes on the top's own chains. A top flop ahead of a
# tile's scan_in would break the tile chain's start at its port, which the
# rtl check of the sign-off fails, so an overflow stops here instead.
set band [to_dbu $scan_band_height]
set top_part [serpentine_order $core_flops $band]
set top_room [expr {$top_core_chains * $scan_fill_flops}]
if {[llength $top_part] > $top_room} {
  error "[llength $top_part] top core flops, over the $top_room of $top_core_chains chains of $scan_fill_flops"
}

# Tile t owns ports 8t to 8t+7 and keeps its own chains
set tiles [macro_instances $tile_master]
set tile_lengths [block_chain_lengths $::env(BLOCK_SCAN_REPORT)]
set chain_report [open $build/reports/scan_chains.rpt w]
set tile_index 0
foreach inst $tiles {
  set first [expr {$tile_index * $tile_chains}]
  for {set c 0} {$c < $tile_chains} {incr c} {
    puts $chain_report [format "chain  %2d     %5d flops on core_clk in %s" \
      [expr {$first + $c}] [lindex $tile_lengths $c] [$inst getName]]
  }
  connect_block_chains $inst $tile_chains $first
  incr tile_index
}

set port $top_core_first
foreach length [stitch_chains $top_part $top_core_chains $top_core_first $scan_max_flops \
                  $synchronizer_first $band] {
  puts $chain_report [format "chain  %2d     %5d flops on core_clk" $port $length]
  incr port
}
foreach length [stitch_chains $ring_flops 1 $top_ring_chain $scan_max_flops $synchronizer_first $band] {
  puts $chain_report [format "chain  %2d     %5d flops on ring_clk" $top_ring_chain $length]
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
