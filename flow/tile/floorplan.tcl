# ============================================================================
# floorplan.tcl : tile outline, SRAM placement and rows
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

load_lefs
load_libraries SS
read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC_FILE)

# ============================================================================
# Outline from synthesized area
# ============================================================================

set site       [find_site asap7sc7p5t]
set site_w     [microns [$site getWidth]]
set row_h      [microns [$site getHeight]]
set areas      [netlist_areas]
set cell_area  [expr {[dict get $areas cells] + [dict get $areas scan_extra]}]
set macro_area [dict get $areas macros]
set core_area  [expr {($cell_area + $macro_area) / $target_utilization}]
set core_h     [expr {$core_rows * $row_h}]
set core_w     [snap_up [expr {$core_area / $core_h}] $site_w]

# Least width that holds the bank rows, the lanes, both buffer columns and the strip
set macro_w     [microns [[find_master fakeram_256x64] getWidth]]
set bank_row_w  [expr {4 * $macro_w + 2 * $bank_channel}]
set east_w      [expr {2 * $macro_w + $buffer_channel + $spine_strip_depth}]
set least_w     [snap_up [expr {$bank_row_w + $lane_gap_min + $east_w}] $site_w]

set outline_report [open $build/reports/outline.rpt w]
puts $outline_report [format "%-34s %10.1f um2" "standard cells (synthesized)" [dict get $areas cells]]
puts $outline_report [format "%-34s %10.1f um2 (%d flops)" "scan flop growth" [dict get $areas scan_extra] [dict get $areas flops]]
puts $outline_report [format "%-34s %10.1f um2" "macros" $macro_area]
puts $outline_report [format "%-34s %10.2f" "target utilization" $target_utilization]
puts $outline_report [format "%-34s %10.1f um2" "core area" $core_area]
puts $outline_report [format "%-34s %10.3f um (%d rows)" "core height" $core_h $core_rows]
puts $outline_report [format "%-34s %10.3f um" "core width from area" $core_w]
puts $outline_report [format "%-34s %10.3f um" "least width for the macro plan" $least_w]
if {$core_w < $least_w} {
  puts $outline_report "core width raised to the macro plan; utilization falls below target"
  set core_w $least_w
}

# The outline was frozen with the RTL, and later RTL keeps it
if {$frozen_core_w < $least_w} {
  error "frozen core width $frozen_core_w um is below the macro plan's $least_w um"
}
puts $outline_report [format "%-34s %10.3f um" "core width of the frozen outline" $frozen_core_w]
set core_w $frozen_core_w
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts $outline_report [format "%-34s %10.3f x %.3f um" "core" $core_w $core_h]
puts $outline_report [format "%-34s %10.2f %%" "utilization" [expr {100.0 * $utilization}]]
close $outline_report
puts [exec cat $build/reports/outline.rpt]

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_x1 + $die_margin}] [expr {$core_y1 + $die_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# SRAM placement
# ============================================================================

# fakeram pins sit on the west side in R0, so R0 faces pins west and MY east.
# The macro placer lifts each macro onto the M4 tracks, because the router
# finds no access to a pin between them. Its x is put back on the site grid,
# so that abutting banks still abut.
proc place_sram {inst x y orient} {
  global core_x0 core_y0 site_w row_h
  set x [expr {$core_x0 + [snap_down [expr {$x - $core_x0}] $site_w]}]
  set y [expr {$core_y0 + [snap_down [expr {$y - $core_y0}] $row_h]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setLocation [to_dbu $x] [[$inst getBBox] yMin]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "  %-48s %-3s at %8.3f %8.3f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]]]
}

proc sram_group {master pattern count} {
  set group [macro_instances $master $pattern]
  if {[llength $group] != $count} {
    error "expected $count $master instances matching $pattern, found [llength $group]"
  }
  return $group
}

set csf    [sram_group fakeram_256x64  $csf_pattern    2]
set apart  [sram_group fakeram_256x128 $apart_pattern  2]
set c_bank [sram_group fakeram_256x64  $c_bank_pattern 4]
set b_bank [sram_group fakeram_256x64  $b_bank_pattern 4]
set macro_h_short [microns [[find_master fakeram_256x64] getHeight]]

# CSF and A-partial columns behind the spine strip, pins facing the channel between them
set front_x  [expr {$core_x1 - $spine_strip_depth - $macro_w}]
set second_x [expr {$front_x - $buffer_channel - $macro_w}]
set top_y    [expr {$core_y1 - $macro_h_short}]
place_sram [lindex $csf 0]   $front_x  $top_y   R0
place_sram [lindex $apart 0] $front_x  $core_y0 R0
place_sram [lindex $csf 1]   $second_x $top_y   MY
place_sram [lindex $apart 1] $second_x $core_y0 MY

# Factor banks: C along the north edge, B along the south edge, in pairs whose
# pins share one channel that opens onto the lanes between the rows
set pair_x [list \
  $core_x0 \
  [expr {$core_x0 + $macro_w + $bank_channel}] \
  [expr {$core_x0 + 2 * $macro_w + $bank_channel}] \
  [expr {$core_x0 + 3 * $macro_w + 2 * $bank_channel}]]
set pair_orient {MY R0 MY R0}
foreach inst $c_bank x $pair_x orient $pair_orient {
  place_sram $inst $x $top_y $orient
}
foreach inst $b_bank x $pair_x orient $pair_orient {
  place_sram $inst $x $core_y0 $orient
}

# The two middle banks of a row abut back to back. The macro width is no
# multiple of the site, so the site grid would leave a 20 nm sliver between
# them that breaks M4 spacing.
foreach row [list $c_bank $b_bank] {
  set west [lindex $row 1]
  set east [lindex $row 2]
  $east setPlacementStatus PLACED
  $east setLocation [[$west getBBox] xMax] [[$east getBBox] yMin]
  $east setPlacementStatus LOCKED
}

# Bank pin channels carry wires only
set block [design_block]
foreach row_y [list $core_y0 $top_y] {
  foreach left {0 2} {
    set x0 [expr {[lindex $pair_x $left] + $macro_w}]
    set x1 [lindex $pair_x [expr {$left + 1}]]
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $row_y] \
      [to_dbu $x1] [to_dbu [expr {$row_y + $macro_h_short}]]
  }
}

# ============================================================================
# Rows and taps
# ============================================================================

set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

report_design_area
save_stage floorplan
