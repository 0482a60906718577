# ============================================================================
# place.tcl : cluster placement, scan stitching and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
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

# The top's own core chains are filled to scan_fill_flops. Flops beyond that
# are drawn evenly along the spine and put at the head of the tile chain whose
# entry pin is nearest in height, so that no chain passes the limit.
set band [to_dbu $scan_band_height]
set ordered [serpentine_order $core_flops $band]
set spill [expr {max(0, [llength $ordered] - $top_core_chains * $scan_fill_flops)}]
set top_part {}
set spill_part {}
set next_spill 0.0
set step [expr {$spill > 0 ? double([llength $ordered]) / $spill : 0.0}]
set index 0
foreach inst $ordered {
  if {$spill > 0 && $index >= $next_spill && [llength $spill_part] < $spill} {
    lappend spill_part $inst
    set next_spill [expr {$next_spill + $step}]
  } else {
    lappend top_part $inst
  }
  incr index
}

set tiles [macro_instances $tile_master]
set entries {}
set tile_index 0
foreach inst $tiles {
  for {set c 0} {$c < $tile_chains} {incr c} {
    set box [[$inst findITerm "scan_in\[$c\]"] getBBox]
    lappend entries [list $tile_index $c [$box yMin] [$box xMin]]
  }
  incr tile_index
}
set entries [lsort -integer -index 2 [lsort -integer -index 3 $entries]]
set by_height {}
foreach inst $spill_part {
  lassign [inst_center $inst] x y
  lappend by_height [list $y $x $inst]
}
set by_height [lsort -integer -index 0 [lsort -integer -index 1 $by_height]]

set heads [dict create]
set total [llength $by_height]
set groups [llength $entries]
set position 0
foreach entry $entries {
  lassign $entry tile_index c
  set group [lrange $by_height [expr {$total * $position / $groups}] [expr {$total * ($position + 1) / $groups - 1}]]
  dict set heads $tile_index $c [serpentine_order [lmap item $group {lindex $item 2}] $band]
  incr position
}

# Tile t owns ports 8t to 8t+7, each at most the tile's chain plus its head
set tile_lengths [block_chain_lengths $::env(BLOCK_SCAN_REPORT)]
set chain_report [open $build/reports/scan_chains.rpt w]
set tile_index 0
foreach inst $tiles {
  set first [expr {$tile_index * $tile_chains}]
  set tile_heads {}
  for {set c 0} {$c < $tile_chains} {incr c} {
    set head [dict get $heads $tile_index $c]
    set length [expr {[llength $head] + [lindex $tile_lengths $c]}]
    if {$length > $scan_max_flops} {
      error "chain [expr {$first + $c}] holds $length flops, over $scan_max_flops"
    }
    lappend tile_heads $head
    puts $chain_report [format "chain  %2d     %5d flops on core_clk, %4d at the top and %4d in %s" \
      [expr {$first + $c}] $length [llength $head] [lindex $tile_lengths $c] [$inst getName]]
  }
  connect_block_chains $inst $tile_chains $first $tile_heads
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
