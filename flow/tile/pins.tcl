# ============================================================================
# pins.tcl : tile pins on the spine-facing edge
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
open_stage

set die     [[design_block] getDieArea]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]
set mid_y   [expr {$die_y1 / 2.0}]

# Clock at the middle of the edge, where the spine's tap lands
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $die_x1 $mid_y] -force_to_die_boundary

# ============================================================================
# Pin bands along the edge, following the SRAMs they serve
# ============================================================================

proc band {low high} {
  global die_y1
  return [format "right:%.2f-%.2f" [expr {$low * $die_y1}] [expr {$high * $die_y1}]]
}

# CSF stream at the north, next to the CSF buffer
set_io_pin_constraint -pin_names [port_names {csf_*}] -region [band 0.70 0.96]

# Factor broadcast over most of the edge, since it feeds both bank rows
set_io_pin_constraint -pin_names [port_names {bc_*}] -region [band 0.06 0.94]

# Drain at the south, next to the A-partial buffer
set_io_pin_constraint -pin_names [port_names {drain_*}] -region [band 0.04 0.45]

# Control, status and scan around the clock
set_io_pin_constraint -pin_names [port_names {core_rst_n cfg_enable sts_* scan_*}] -region [band 0.30 0.70]

place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance $pin_corner_keepout \
  -exclude left:* -exclude top:* -exclude bottom:*

save_stage pins
