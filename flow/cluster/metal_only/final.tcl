# ============================================================================
# final.tcl : cluster metal-only fix and hand-off files
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/final.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
source $::env(FLOW_DIR)/cluster/metal_fix.tcl
set ::clock_tree_built 1

# The fix is only valid on the layout it was worked out on
set base_def [file rootname $::env(PREVIOUS_DB)].def
set base_md5 [lindex [exec md5sum $base_def] 0]
if {$base_md5 ne $metal_base_md5} {
  error "base layout $base_def has checksum $base_md5, not $metal_base_md5"
}
open_stage_corners {SS FF}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Connections
# ============================================================================

set block [design_block]
set touched [dict create]
set cells_before [llength [$block getInsts]]

global_route -start_incremental
foreach {inst_name pin net_name} $metal_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "metal fix: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal fix: $inst_name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }

  # Spares and their tie nets are kept from repair until they are used
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched $net_name $net
  puts "metal fix: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

# Every touched net is routed again, tie nets included
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_metal.rpt
route_changes $build/reports/metal_drc.rpt $route_iterations

if {[llength [$block getInsts]] != $cells_before} {
  error "metal fix changed the cell count from $cells_before to [llength [$block getInsts]]"
}
set rerouted [open $build/reports/metal_nets.rpt w]
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $rerouted $name
}
close $rerouted
puts "metal fix: [dict size $touched] nets rerouted"

# ============================================================================
# Timing and files
# ============================================================================

report_routed final
report_tile_pins final

# Paths through the pins that the fix rewired, except the spares' own
set paths $build/reports/metal_paths.rpt
file delete $paths
foreach {inst_name pin net_name} $metal_connections {
  if {[string match spare_* $inst_name]} { continue }
  set through [get_pins $inst_name/$pin]
  report_checks -path_delay max -corner SS -through $through -digits 1 -fields {slew cap fanout} >> $paths
  report_checks -path_delay min -corner FF -through $through -digits 1 >> $paths
}

save_stage final
write_verilog $build/final.v
write_sdc $build/final.sdc
