# ============================================================================
# pins.tcl : cluster pins, channel at the spine foot, ring east and west
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
open_stage

set die    [[design_block] getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Spine and ring channel spans from the placed tiles
set spine_x0 0.0
set spine_x1 $die_x1
set tile_rows {}
foreach inst [macro_instances $tile_master] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_x0 [expr {max($spine_x0, [microns [$box xMax]])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [microns [$box xMin]])}]
  }
  lappend tile_rows [list [microns [$box yMin]] [microns [$box yMax]]]
}
set tile_rows [lsort -real -index 0 -unique $tile_rows]
set ring_y0 [lindex $tile_rows $ring_channel 1]
set ring_y1 [lindex $tile_rows [expr {$ring_channel + 1}] 0]
set spine_mid [expr {($spine_x0 + $spine_x1) / 2.0}]

# Core clock at the middle of the spine foot
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $spine_mid 0] -force_to_die_boundary

# Channel controller, resets and scan along the spine foot
set foot [format "bottom:%.2f-%.2f" [expr {$spine_x0 + 1.0}] [expr {$spine_x1 - 1.0}]]
set_io_pin_constraint -pin_names [port_names {ch_* core_rst_n scan_*}] -region $foot

# Ring in from the west and out to the east, through the ring channel
set_io_pin_constraint -pin_names [port_names {ring_clk ring_rst_n ring_in_*}] \
  -region [format "left:%.2f-%.2f" $ring_y0 $ring_y1]
set_io_pin_constraint -pin_names [port_names {ring_out_*}] \
  -region [format "right:%.2f-%.2f" $ring_y0 $ring_y1]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1 -min_distance_in_tracks \
  -exclude top:*

save_stage pins
