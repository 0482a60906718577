# ============================================================================
# pdn.tcl : cluster power grid, bump straps down to the tile pins
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
open_stage

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Keep-out ring
# ============================================================================

# Two rings just outside the keep-out obstruction, M6 along the north and
# south sides and M7 along the west and east sides. The straps that the
# obstruction cuts short end across them and get their vias from the
# connect rules of the existing-wire grid below.
set box ""
foreach obstruction [[design_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    set box [$obstruction getBBox]
  }
}
if {$box eq ""} { error "no keep-out obstruction on M7" }

set tech [[ord::get_db] getTech]
set width [to_dbu $ring_width]
set step  [expr {$width + [to_dbu $ring_spacing]}]
set offset [to_dbu $ring_spacing]
foreach net_name {VSS VDD} {
  set wire [odb::dbSWire_create [[design_block] findNet $net_name] ROUTED]
  set x0 [expr {[$box xMin] - $offset - $width}]
  set y0 [expr {[$box yMin] - $offset - $width}]
  set x1 [expr {[$box xMax] + $offset + $width}]
  set y1 [expr {[$box yMax] + $offset + $width}]
  odb::dbSBox_create $wire [$tech findLayer M6] $x0 $y0 $x1 [expr {$y0 + $width}] RING
  odb::dbSBox_create $wire [$tech findLayer M6] $x0 [expr {$y1 - $width}] $x1 $y1 RING
  odb::dbSBox_create $wire [$tech findLayer M7] $x0 $y0 [expr {$x0 + $width}] $y1 RING
  odb::dbSBox_create $wire [$tech findLayer M7] [expr {$x1 - $width}] $y0 $x1 $y1 RING
  set offset [expr {$offset + $step}]
}
define_pdn_grid -existing -name keepout_ring
add_pdn_connect -grid keepout_ring -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Spine and channel grid with the upper mesh
# ============================================================================

# The M8 straps are pins as well as the M9 ones, because only M8 brings VSS
# over the sensor keep-out, and the chip joins the sensor's supply there
define_pdn_grid -name cluster -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $grid_m5_pitch -offset 0.300
add_pdn_stripe -grid cluster -layer M6 -width $grid_m6_width -spacing 0.096 -pitch $grid_m6_pitch -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width $grid_m7_width -spacing [expr {$grid_m7_pitch / 2 - $grid_m7_width}] \
  -pitch $grid_m7_pitch -offset 1.0

# Each rail has its own bump column and row every bump pitch, VSS half a pitch
# from VDD, so the straps of one net are a pitch apart
set bump_spacing [expr {$bump_pitch / 2 - $grid_top_width}]
set bump_offset  [expr {$bump_pitch / 2 - $grid_top_width / 2}]
# A hardened tile draws its current through the M8 rows to the bump columns,
# and a single 1.6 um strap a row dropped 10 mV over that run, so each row is
# a bundle of straps (M8 is at most 2 um wide). The generator drops a strap
# without a message when it lies 2.0 um or less from one of its own net, so
# the bundle is counted once the grid is built.
foreach shift $m8_bundle_shifts {
  add_pdn_stripe -grid cluster -layer M8 -width $grid_top_width -spacing $bump_spacing -pitch $bump_pitch \
    -offset [expr {$bump_offset + $shift}] -starts_with POWER
}
add_pdn_stripe -grid cluster -layer M9 -width $grid_top_width -spacing $bump_spacing -pitch $bump_pitch \
  -offset $bump_offset -starts_with POWER

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# Default M6-M7 and M8-M9 cut arrays break the via spacing rules
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ============================================================================
# Tile supply pins
# ============================================================================

# The M7 straps cross every tile and drop onto its M6 supply straps
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# M8 bundles
# ============================================================================

# The die is square, so each net has as many bump rows as M9 straps
foreach net_name {VDD VSS} {
  set rows {}
  set columns {}
  foreach wire [[[design_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} { continue }
      switch [[$box getTechLayer] getName] {
        M8 { lappend rows [expr {[$box yMin] + [$box yMax]}] }
        M9 { lappend columns [expr {[$box xMin] + [$box xMax]}] }
      }
    }
  }
  set expected [expr {[llength [lsort -unique $columns]] * [llength $m8_bundle_shifts]}]
  set found [llength [lsort -unique $rows]]
  puts "$net_name: $found M8 straps, [llength [lsort -unique $columns]] M9 straps"
  if {$found != $expected} {
    error "$net_name has $found M8 straps where the bundles ask for $expected"
  }
}

save_stage pdn
