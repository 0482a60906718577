# ============================================================================
# floorplan.tcl : cluster outline, tile placement and sensor keep-out
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl

load_lefs
load_libraries SS
read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC_FILE)

# ============================================================================
# Square outline from the tile abstract
# ============================================================================

set site   [find_site asap7sc7p5t]
set site_w [microns [$site getWidth]]
set row_h  [microns [$site getHeight]]
set tile   [find_master $tile_master]
set tile_w [microns [$tile getWidth]]
set tile_h [microns [$tile getHeight]]

set side [expr {max(2 * $tile_w + $spine_width_min, $tiles_per_side * $tile_h + 2 * $channel_min)}]
set side [snap_up $side [expr {2 * $row_h}]]
set spine_w [expr {$side - 2 * $tile_w}]
set channel [expr {min($channel_max, ($side - $tiles_per_side * $tile_h) / 2.0)}]
set channel [snap_down $channel $row_h]
set edge_gap [snap_down [expr {($side - $tiles_per_side * $tile_h - 2 * $channel) / 2.0}] $row_h]

set outline_report [open $build/reports/outline.rpt w]
puts $outline_report [format "%-28s %9.3f x %.3f um" "tile abstract" $tile_w $tile_h]
puts $outline_report [format "%-28s %9.3f um" "core side" $side]
puts $outline_report [format "%-28s %9.3f um" "spine width" $spine_w]
puts $outline_report [format "%-28s %9.3f um" "channel between tiles" $channel]
puts $outline_report [format "%-28s %9.3f um" "north and south rows" $edge_gap]
close $outline_report
puts [exec cat $build/reports/outline.rpt]

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $side}]
set core_y1 [expr {$core_y0 + $side}]
set die_side [expr {$side + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Tiles on both sides of the spine
# ============================================================================

# West tiles as drawn, east tiles mirrored, so that every tile's pin edge
# faces the spine. The broadcast feeds tiles in pairs from one row stage, so
# each pair shares a row: tiles 0 and 1 north, 2 and 3 middle, 4 and 5 south,
# even tiles west.
set tile_by_name [dict create]
foreach inst [macro_instances $tile_master] {
  dict set tile_by_name [$inst getName] $inst
}
set tiles {}
foreach name [lsort -dictionary [dict keys $tile_by_name]] {
  lappend tiles [dict get $tile_by_name $name]
}
if {[llength $tiles] != 2 * $tiles_per_side} {
  error "expected [expr {2 * $tiles_per_side}] $tile_master instances, found [llength $tiles]"
}
set east_x [expr {$core_x1 - $tile_w}]
set row_bottom [dict create]
set row_top [dict create]
set slot 0
foreach inst $tiles {
  set column [expr {$slot % 2}]
  set row [expr {$tiles_per_side - 1 - $slot / 2}]
  set y [expr {$core_y0 + $edge_gap + $row * ($tile_h + $channel)}]
  if {$column == 0} {
    set x $core_x0
    set orient R0
  } else {
    set x $east_x
    set orient MY
  }
  # The macro placer takes each copy the last step onto the routing tracks,
  # mirrored ones too, because the router finds no access to a pin between them
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  dict set row_bottom $row [microns [$box yMin]]
  dict set row_top $row [microns [$box yMax]]
  puts [format "  %-24s %-3s at %8.3f %8.3f" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
  incr slot
}

# ============================================================================
# Sensor keep-out
# ============================================================================

# Only the M8 and M9 grid may cross it, so every lower layer is obstructed
set spine_x    [expr {$core_x0 + $side / 2.0}]
set keepout_cy [expr {$die_side * (1.0 - $keepout_depth)}]
set half       [expr {$keepout_size / 2.0}]
set keepout    [list [expr {$spine_x - $half}] [expr {$keepout_cy - $half}] \
                     [expr {$spine_x + $half}] [expr {$keepout_cy + $half}]]
set block [design_block]
set obstruction_dbu [list \
  [to_dbu [expr {[lindex $keepout 0] - $keepout_wire_margin}]] \
  [to_dbu [expr {[lindex $keepout 1] - $keepout_wire_margin}]] \
  [to_dbu [expr {[lindex $keepout 2] + $keepout_wire_margin}]] \
  [to_dbu [expr {[lindex $keepout 3] + $keepout_wire_margin}]]]
set tech [[ord::get_db] getTech]
odb::dbBlockage_create $block {*}$obstruction_dbu
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$obstruction_dbu
}
puts [format "keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# ============================================================================
# Sensor corridor
# ============================================================================

# The chip routes the sensor and monitor wires from the keep-out to the
# cluster edge along the channel between two tile rows. The cluster keeps
# its own wires off the corridor's layers there.
set corridor_y0 [expr {[dict get $row_top $corridor_channel] + $corridor_inset}]
set corridor_y1 [expr {$corridor_y0 + $corridor_height}]
if {$corridor_y1 > [dict get $row_bottom [expr {$corridor_channel + 1}]]} {
  error "sensor corridor leaves its channel"
}
if {$corridor_y0 < [lindex $keepout 1] || $corridor_y1 > [lindex $keepout 3]} {
  error "sensor corridor misses the keep-out"
}
if {$corridor_side eq "west"} {
  set corridor [list 0.0 $corridor_y0 [lindex $keepout 0] $corridor_y1]
} else {
  set corridor [list [lindex $keepout 2] $corridor_y0 $die_side $corridor_y1]
}
set corridor_dbu [lmap value $corridor {to_dbu $value}]
foreach layer $corridor_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$corridor_dbu
}
puts [format "corridor %.3f %.3f %.3f %.3f on %s" {*}$corridor [join $corridor_layers]]

# ============================================================================
# Rows and taps
# ============================================================================

# Rows are split around the keep-out and the corridor before the taps go in,
# because tapcell cuts rows only around instances. The rows stop short of the
# keep-out obstruction, since a rail along its edge is cut by it and leaves
# the cells beside it open. Under the corridor no row is left, because the
# rails there would have no via stack to the M5 straps.
proc cut_rows {block box margin} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set box_x0 [expr {$box_x0 - $margin}]
  set box_y0 [expr {$box_y0 - $margin}]
  set box_x1 [expr {$box_x1 + $margin}]
  set box_y1 [expr {$box_y1 + $margin}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_y0 || [$row_box yMin] >= $box_y1} { continue }
    if {[$row_box xMax] <= $box_x0 || [$row_box xMin] >= $box_x1} { continue }
    set row_site [$row getSite]
    set step     [$row_site getWidth]
    set name     [$row getName]
    set orient   [$row getOrient]
    set x0       [$row_box xMin]
    set x1       [$row_box xMax]
    set y        [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_x0 - $x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$x0 + (($box_x1 - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x1 - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

set margin [to_dbu $keepout_row_margin]
cut_rows $block $obstruction_dbu $margin
cut_rows $block $corridor_dbu $margin

set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

report_design_area
save_stage floorplan
