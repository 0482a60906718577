# ============================================================================
# fix.tcl : cluster slew and port clock fixes after the ECO
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
set ::clock_tree_built 1
open_stage_corners {SS FF}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

eco_parasitics {SS FF} fix_before
report_corners fix_before
report_eco_ports fix_before
set before [cell_masters]

global_route -start_incremental

# ============================================================================
# Port register clocks
# ============================================================================
# The tree builder pads the always-on branch to the arrival of the gated
# branches and can overshoot at a port register. Sign-off found rd_valid_q's
# clock 35.1 ps after the mean of the port registers, against 33.3 allowed.
# Such a register's clock pin moves from its leaf to the net that drives the
# leaf buffer, which brings it one buffer earlier and leaves the other sinks
# of the leaf as they were.
set early_clock_pins {u_ch_if.rd_valid_q*/CLK}

set block [design_block]
set early_before [dict create]
foreach pin [get_pins $early_clock_pins] {
  set name   [get_full_name $pin]
  set before_ps [get_property $pin arrival_max_rise]
  set iterm  [$block findITerm $name]
  set leaf   [$iterm getNet]
  set buffer [lindex [get_cells -of_objects [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == output"]] 0]
  set above  [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]]
  $iterm disconnect
  $iterm connect $above
  foreach net [list $leaf $above] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock of $name: from [$leaf getName] to [$above getName]"
  dict set early_before $name $before_ps
}

# ============================================================================
# Slew and hold
# ============================================================================
# The ECO's last setup repair can leave a net whose routed slew the sign-off
# extraction reads above the limit, so design repair runs once more on the
# extracted wires. Hold repair runs only if a hold path has fallen under the
# margin, because with none under it the repair still pads several hundred
# narrow endpoints, at a cost in setup.
repair_design_ports_free scan_en -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
set worst_hold [worst_slack -min]
puts [format "worst hold before repair: %.1f ps" $worst_hold]
if {$worst_hold < $eco_hold_margin_ps} {
  repair_timing -hold -hold_margin $eco_hold_margin_ps
}
set moved [legalize_changed $before]
global_route -end_incremental
puts "fix: $moved cells new or resized"

route_changes $build/reports/fix.drc.rpt $route_iterations
eco_parasitics {SS FF} fix_after
report_corners fix_after
report_eco_ports fix_after
dict for {name before_ps} $early_before {
  puts [format "clock of %s: %.1f ps at SS, %.1f ps before" $name [get_property [get_pins $name] arrival_max_rise] $before_ps]
}

global_connect
check_placement -verbose
save_stage fix
